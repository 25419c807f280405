Run 32: release 1.4
===================

Run 32 lays out the RTL that gives each burst the run it belongs to (commits 3caf127 to
ce796d1), renews the record and makes the release. Every layout was built on 8 threads.

The first layout: a test copy in the netlist
--------------------------------------------

The first ``make views`` after the RTL change (6.5 minutes from synthesis to both designs'
views) synthesized the aligner while a bench experiment had a test copy of it in the working
tree, one that still sends the end event of a burst outside every run. A record run of that
layout failed the sign-off command's gate-level simulation on the runs and random cases::

   FAIL  gatesim      20 of 24 items passed, 377 s
           fail synth/test=runs: ... egress port 7: sample due at tick 60 is 00000000, expected e25d87e2

which is the shared_flow phase's flow 10, the case that the end event breaks. The run was
stopped, the synthesized netlist was removed, and synthesis and every later stage ran again
on the committed RTL: the new netlist differs from the first (13,793,634 against 13,752,846
bytes). Commit 180ce6f holds the views of that layout. Since then no RTL file in the build's
checkout is changed while a build or sign-off run reads it; bench experiments run in a
separate worktree.

A long wire over the transition limit
-------------------------------------

The record run of that layout passed every check up to ``electrical``, which failed::

   FAIL  electrical   17 of 19 items passed, 500 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst u_read_crossbar/_4598_/B1 1.6 ns (at most 1.5)

The net is driven by ``rebuffer977``, a clkinv_16 that timing-driven placement left 2.7 mm
from all three of its loads in the read crossbar. The wire's own resistance and capacitance
set the slew at the loads, so a larger driver does not help. The router's extraction gives
1.19 ns there and its global-route estimate 0.78 ns, so the flow's repairs never saw it, and
``repair_design`` with a 25% slew margin on the global routes changed nothing on that net (it
resized three other cells). Commit ce959ed gives the routed ECO stage a step of its own: each
net whose nearest load lies more than 1,200 um from its driver and whose slowest load sees
more than 0.9 ns at the slow corner on the router's extraction gets a buf_8 halfway between
the driver and its loads, and is legalised and routed again. Of the nets whose nearest load
lies over 1,200 um away (more than 40), three pass the slew aim (1.189, 0.959 and 0.903 ns), and each
got its buffer. The flow's own timing then gave routed setup +0.691 ns and hold +0.112 ns
with no DRC, and the record run below passed ``electrical`` on both designs.

The record
----------

On that layout (commit f410924) the sign-off command ran with ``--record --only placement,
power,electrical,parasitics,slack,clocks,constrained,exceptions,routing,size,bench,goals``
(and ``frozen`` on the ECO design), ``-j 6``, the two designs side by side, as in run 30.
Every check passed, in 18.7 and 18.1 minutes::

   dargaville_xc       SIGNOFF PARTIAL: 12 passed; record: 20 figures written
   dargaville_xc_eco   SIGNOFF PARTIAL: 13 passed; record: 21 figures written

Commit 9921cd7 holds the file that they wrote.

=========================================  ===============  ===============  ===============
Figure                                     Release 1.3      Frozen, run 32   ECO, run 32
                                           (frozen, ECO)
=========================================  ===============  ===============  ===============
Power on the workload (mW)                 192.1, 196.1     194.6            198.5
Worst setup, all modes and corners (ns)    0.697, 0.468     0.557            0.361
Setup, func, ss (ns)                       0.859, 0.468     0.557            0.361
Setup and recovery, shift, ss (ns)         1.357, 0.697     1.804, 0.883     1.444, 0.577
                                           0.951, 0.471
Worst hold and removal, ff (ns)            0.065, 0.099     0.102            0.104
Cells synthesized                          88,096           87,312           87,312
Standard-cell area (um2, sign-off)         1,134,630,       1,145,280        1,146,590
                                           1,135,820
Wire length (m)                            9.48             9.51             9.52
Timed endpoints, excepted                  77,301, 11,908   77,713, 12,036   77,713, 12,036
ECO's changed cells (sign-off)             0.39%                             0.75%
=========================================  ===============  ===============  ===============

The worst setup of both designs is now functional, from the time base's slot counter to a
ring bank's write data register (0.557 ns frozen, 0.361 ns ECO); the reset pins' recovery in
shift mode follows at 0.883 and 0.577 ns. The worst hold-side figure is the removal of the
reference reset at the epoch stretcher (0.102 and 0.104 ns at ff); worst hold proper is
0.105 and 0.109 ns.

The release
-----------

Commit 9921cd7 was cloned into an empty folder with an empty build folder, and one make call
ran the whole release::

   make -j4 signoff SIGNOFF_ARGS=--release

It rebuilt both designs from the RTL, ran the sign-off command on each with the release
bars and then every own check, the view checks, the IR analysis fed at the strap ends and
the power table, and wrote the manifest. The make call started at 18:58:43 and ended with
exit code 0 at 21:05:55, after 2 h 7 min. The clone lay in a folder without the locked copies
beside it, so its ``lock`` check had nothing to compare (N/A); ``signoff lock`` passed in the
project's own checkout on the same commit. A CI run (``.ci/run`` in a clean clone of
9921cd7 with an empty HOME) passed in 11.3 min beside it.

================  ==========  =============  ========================================
Half              Wall time   Peak memory    Verdict
================  ==========  =============  ========================================
frozen            64.3 min    29.9 GiB       SIGNOFF PASS dargaville_xc, 30 passed
ECO               62.9 min    33.7 GiB       SIGNOFF PASS dargaville_xc_eco, 31 passed
================  ==========  =============  ========================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  crossings    5 of 5 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 226 s
   PASS  placement    4 of 4 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  antenna      1 of 1 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  macros       7 of 7 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 573 s
   PASS  electrical   19 of 19 items passed, 575 s
   PASS  slack        45 of 45 items passed, 590 s
   PASS  corners      12 of 12 items passed, 592 s
   PASS  power        4 of 4 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 793 s
   PASS  exceptions   3 of 3 items passed, 869 s
   PASS  clocks       16 of 16 items passed, 869 s
   PASS  constrained  19 of 19 items passed, 869 s
   PASS  sdc          21 of 21 items passed, 869 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  routing      6 of 6 items passed, 1182 s
   PASS  lvs          10 of 10 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2706 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 30 passed; not applicable: lock, frozen, levels, faults

::

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 32 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 203 s
   PASS  antenna      1 of 1 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  crossings    5 of 5 items passed, 271 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  grid         7 of 7 items passed, 506 s
   PASS  placement    4 of 4 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 547 s
   PASS  electrical   19 of 19 items passed, 547 s
   PASS  slack        45 of 45 items passed, 558 s
   PASS  macros       7 of 7 items passed, 560 s
   PASS  corners      17 of 17 items passed, 563 s
   PASS  frozen       7 of 7 items passed, 567 s
   PASS  power        4 of 4 items passed, 599 s
   PASS  constrained  19 of 19 items passed, 842 s
   PASS  clocks       16 of 16 items passed, 842 s
   PASS  exceptions   3 of 3 items passed, 842 s
   PASS  sdc          21 of 21 items passed, 842 s
   PASS  rtl          7 of 7 items passed, 886 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  routing      6 of 6 items passed, 1158 s
   PASS  lvs          10 of 10 items passed, 1516 s
   PASS  drc          3 of 3 items passed, 2590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 31 passed; not applicable: lock, levels, faults

Frozen design, every own check passed::

   PASS insertion: 3.296 ns to 15029 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.432 ns, limit 0.60, aim 0.45 (met)
   PASS utilization: 44.93% at the start, target 45% within 0.5 points; 46.60% after placement
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS hold buffers: 942 cells, 4227 um2, 0.37% of 1145283 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15017 flops, each pattern seen at scan_out
   PASS equivalence: 1366 compare points, 581201 cells without logic left out
   PASS abstract pins: 601 of the DEF's 601 signal pins equal in the abstract by name, direction, layer, box and edge; 0 faults
   PASS abstract grid: 104 met5 shapes on 104 straps of the DEF, obstructions on li1, met1, met2, met3, met4, nwell, pwell; 0 faults
   PASS liberty view: 2304 port figures of build/handoff/dargaville_xc_ss_100C_1v60.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/dargaville_xc_tt_025C_1v80.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/dargaville_xc_ff_n40C_1v95.lib within 15 ps of the flat design
   PASS handoff sdc
   PASS spef: 114630 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.3 s
   PASS gds bytes: equal SHA-256

The frozen design's hand-off SDCs, timed with nothing but the views, gave the block's own
figures at every corner and mode (0.000 ps), and lie within 3.4 ps of the sign-off run's own
timing (functional setup at ss) and within 1.6 ps elsewhere. Its Liberty views lie within
11.5 ps (ss), 8.9 ps (tt) and 9.0 ps (ff) of the flat design. Fed at the strap ends alone it
drops 0.396% (vccd1, 7.14 mV) and 0.402% (vssd1, 7.24 mV); along the straps 0.054% and
0.055%. Power is 194.6 mW, of which the clock takes 33.6 mW.

ECO design, every own check passed::

   PASS utilization: 44.93% at the start, target 45% within 0.5 points; 46.60% after placement
   PASS insertion: 3.413 ns to 15029 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.433 ns, limit 0.60, aim 0.45 (met)
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS hold buffers: 977 cells, 4363 um2, 0.38% of 1146593 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15017 flops, each pattern seen at scan_out
   PASS equivalence: 1366 compare points, 581057 cells without logic left out
   PASS changes: 0.47% of the frozen layout's standard cells changed besides banned cells, limit 8%
   PASS insertion: 3.413 ns to 15029 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.434 ns, limit 0.60, aim 0.45 (met)
   PASS clock pin slew: 126.0 ps at u_flow_table/mask_q[12]$_DFF_P_/CLK over 15029 pins, limit 150, aim 145 (met)
   PASS abstract pins: 601 of the DEF's 601 signal pins equal in the abstract by name, direction, layer, box and edge; 0 faults
   PASS abstract grid: 104 met5 shapes on 104 straps of the DEF, obstructions on li1, met1, met2, met3, met4, nwell, pwell; 0 faults
   PASS liberty view: 2304 port figures of build/handoff/eco/dargaville_xc_ss_100C_1v60.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/eco/dargaville_xc_tt_025C_1v80.lib within 15 ps of the flat design
   PASS liberty view: 2304 port figures of build/handoff/eco/dargaville_xc_ff_n40C_1v95.lib within 15 ps of the flat design
   PASS handoff sdc
   PASS spef: 114679 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.2 s
   PASS gds bytes: equal SHA-256

The frozen tree on the updated kit (``make kit-frozen-clock``) reaches 3.413 ns with 0.434 ns
of skew and a typical clock pin slew of 126.0 ps. The ECO pads two early sink drivers and
splits no tree net; against the frozen layout it adds 49 cells, 35 of them hold buffers,
resizes 327 and moves 155 (0.47%; the sign-off command counts 0.75%). The ECO design's SDCs
gave setup 0.360 ns and hold 0.104 ns in functional mode, within 1.5 ps of the sign-off run
at every corner and mode. Its Liberty views lie within 12.0 ps (ss), 10.4 ps (tt) and
10.7 ps (ff) of the flat design. Fed at the strap ends alone it drops 0.399% (vccd1,
7.18 mV) and 0.405% (vssd1, 7.29 mV); along the straps 0.054% and 0.055%. Power is
198.5 mW, of which the clock takes 34.7 mW.

Pictures
--------

The layout pictures in ``runs/`` were drawn again from this layout (``make pictures``): the
clock's routed wires are 40 trunk and 2,486 tree nets.

Bench and function
------------------

On 9921cd7 the four unit testbenches, the twelve bench runs (with the workload also at
depths 8 and 16: every bank slot busy, no underrun, 8 cycles from due tick to egress) and
their four-state runs passed, and the sign-off command's function checks gave 99.7% of lines,
99.3% of branches and 27 of 30 and 19 of 20 mutants caught (Dargaville-XC verification
notes).
