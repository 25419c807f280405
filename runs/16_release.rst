Run 16: release 1.0
===================

Commit c5205f6 was cloned into an empty folder beside the project's other checkouts, so that
the lock check compares the locked limits, with an empty build folder. One make call ran
the whole release::

   make -j4 signoff SIGNOFF_ARGS=--release

It rebuilt the frozen design from the RTL, ran the sign-off command on it with the release
bars, the project's own checks, the hand-off views' checks, the clock table and the IR run
fed at the strap ends; then did the same for the ECO design, which it rebuilt from the
frozen routed database and the derived kit update; then wrote the manifest of every view.
``make signoff`` runs the two halves one after the other, so only one sign-off run held
memory at a time. The make call ended with exit code 0 after 4 h 03 min (``/usr/bin/time``).

================  ==========  =============  ========================================
Half              Wall time   Peak memory    Verdict
================  ==========  =============  ========================================
frozen            105.9 min   30.9 GiB       SIGNOFF PASS dargaville_xc, 31 passed
ECO               136.5 min   31.3 GiB       SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  =============  ========================================

Wall time and peak memory are those that ``make signoff`` wrote to
``build/reports/signoff_frozen.txt`` and ``build/reports/signoff_eco.txt``; memory is the
sum over the process tree, sampled every 2 s. Each half's time includes synthesis and
layout (ECO: the ECO stages), the hand-off views, the sign-off run, the own checks and the
IR run fed at the strap ends.

Frozen design
-------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 10 s
   PASS  slack        45 of 45 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  lvs          10 of 10 items passed, 2473 s
   PASS  drc          3 of 3 items passed, 4692 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 31 passed; not applicable: frozen, levels, faults

with the figures setup slack 1.006 ns, hold slack 0.083 ns, 81,663 cells synthesized,
power 199.91 mW, die 7,448,343 um2 and die aspect 1.5929, equal to the record.

Own checks on the same build::

   PASS utilization: 44.94% at the start, target 45% within 0.5 points; 46.24% after placement
   PASS insertion: 3.469 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.326 ns, limit 0.60, aim 0.45 (met)
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS hold buffers: 330 cells, 1480 um2, 0.14% of 1080008 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS equivalence: 955 compare points, 587064 cells without logic left out
   PASS abstract pins: 601 of the DEF's 601 signal pins equal in the abstract by name, direction, layer, box and edge; 0 faults
   PASS abstract grid: 104 met5 shapes on 104 straps of the DEF, obstructions on li1, met1, met2, met3, met4, nwell, pwell; 0 faults
   PASS liberty view: 2304 port figures of build/handoff/dargaville_xc_ss_100C_1v60.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/dargaville_xc_tt_025C_1v80.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/dargaville_xc_ff_n40C_1v95.lib within 15 ps of the flat design

The Liberty views' largest difference from the flat design was 9.0 ps (``eg_data[5]``,
late clock to output at ss). The clock table repeated run 15's figures to the
picosecond (ss: earliest 2.994, mean 3.128, latest 3.304 ns, skew 0.310 ns without derates;
latest 3.469 ns derated). Fed at the strap ends alone, the block dropped 0.405% on
``vccd1`` and 0.403% on ``vssd1`` (7.28 and 7.25 mV), as in run 15.

ECO design
----------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  slack        45 of 45 items passed, 1394 s
   PASS  frozen       7 of 7 items passed, 1412 s
   PASS  corners      17 of 17 items passed, 1430 s
   PASS  ir           2 of 2 items passed, 2163 s
   PASS  lvs          10 of 10 items passed, 4168 s
   PASS  drc          3 of 3 items passed, 6715 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 32 passed; not applicable: levels, faults

with the figures setup slack 0.469 ns, hold slack 0.051 ns, power 210.52 mW, die aspect
1.5929 and changed cells 0.94% by the sign-off command's count, equal to the record.

Own checks and the ECO bounds on the same build::

   PASS insertion: 3.396 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.507 ns, limit 0.60, aim 0.45 (missed)
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS hold buffers: 330 cells, 1480 um2, 0.14% of 1089658 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS equivalence: 955 compare points, 586374 cells without logic left out
   PASS pins: every pin shape and place as in the frozen layout
   PASS grid: every special net wire as in the frozen layout
   PASS srams: 8 SRAMs in place
   PASS banned: no instance of a banned cell
   PASS changes: 0.75% of the frozen layout's standard cells changed besides banned cells, limit 8%
   PASS abstract pins: 601 of the DEF's 601 signal pins equal in the abstract by name, direction, layer, box and edge; 0 faults
   PASS abstract grid: 104 met5 shapes on 104 straps of the DEF, obstructions on li1, met1, met2, met3, met4, nwell, pwell; 0 faults
   PASS liberty view: 2304 port figures of build/handoff/eco/dargaville_xc_ss_100C_1v60.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/eco/dargaville_xc_tt_025C_1v80.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/eco/dargaville_xc_ff_n40C_1v95.lib within 15 ps of the flat design

The Liberty views' largest difference was 9.1 ps (``eg_data[181]``, late clock to output
at ss). The clock table repeated run 15's (ss: earliest 2.752, mean 2.948, latest 3.235 ns,
skew 0.483 ns without derates; latest 3.396 ns derated). Fed at the strap ends alone, the
block dropped 0.412% on ``vccd1`` and 0.410% on ``vssd1`` (7.41 and 7.38 mV), as in run 15.

The two counts of changed cells differ because the sign-off command counts against the
frozen layout with its own rule and the project's check leaves out replaced banned cells;
both lie far under the 8% bound.

Time
----

The halves took longer than before: the frozen half 105.9 min against 59.2 in run 16a and
66 in run 14, the ECO half 136.5 min against 56 in run 14. Most of it is DRC (4,692 and
6,715 s against 3,178 s in run 14) and LVS (2,473 and 4,168 s against about 1,950 s), on
a machine of the same kind with the same thread counts. Nothing else ran beside the
release run. The whole make call took 4 h 03 min.

The first attempt (run 16a)
---------------------------

A first release run on a clean checkout of c0523be passed every check of both halves but
one: the frozen half's record check refused ``die_aspect``, a figure that the record did not
yet hold (29 passed, 59.2 min, 28.9 GiB). The outline goals are new in the lock, and the
record had been renewed before they came in. Commit 1671961 added ``die_aspect`` of both
designs to ``runs/signoff.csv`` from a run of ``--only placement,goals --record``, with no
other figure changed; run 16b above then compared every figure against it. A second try at
c5205f6 was cut short by a machine stop; this run is its repeat from an empty folder.

The manifest
------------

``views/manifest.txt`` is the manifest that the run wrote (``make handoff-manifest``): the
size and SHA-256 sum of every view of both designs, the GDS, netlists and SPEF among them,
which the repository does not keep. It was copied from the release checkout unchanged.

Not checked, or resting on estimates
------------------------------------

- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and
  6 mW added to each SRAM. DRC treats the SRAMs as black boxes, and density was not run.
- The equivalence check takes copies of a clock gate to start as the gate does, and with
  two clocks its pulse rule is off.
- The Liberty views' check compares with the flat design on the same SPEF that each view
  was written from, in functional mode only.
