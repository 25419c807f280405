Run 13: kit update by ECO
=========================

The kit update bans five small cells and raises wire capacitance by 12% on met1 to met3 and
by 8% on met4 and met5. ``eco/derive_kit.py`` writes the updated kit from the installed one
into ``build/kit_update`` (technology LEF, cell LEF and Liberty without the banned cells, the
three extraction rule files and the layer RC of the estimates), and ``eco/kit_update.tcl``
takes the routed design of run 12 onto it. The frozen flow already kept the five cells out,
so no instance had to be replaced.

Cause
-----

On the updated kit, with no change to the layout, the sign-off command passed every check
it ran (``--only logic,timing,layout,project``; ``frozen`` cannot judge a layout equal to
its start, and ``record`` had no row yet). Setup slack fell from 1.006 to 0.530 ns and the
clock pin slew at the typical corner rose from 141.0 to 148.9 ps, against 150. The project's
clock check, on the sign-off run's extraction, failed::

   clock      sinks   min (ns)   max (ns)  skew (ns)
   clk_core   15277      3.280      3.661      0.381
   latest sink   g_port\[6\].u_aligner/entry_data_q\[83\]$_DFFE_PP_/CLK
   FAIL insertion: 3.661 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)

Every stage of the tree got slower by about the same share. The latest path runs through
nine stages from the pin to a west ingress register, each 0.3 to 0.6 ns at the slow corner,
and the slowest stages drive 0.25 to 0.35 pF of wire with output slews of 0.3 to 0.47 ns.
Wire resistance adds little there, so the delay follows the load on each driver.

Trials
------

Each trial ran on the same routed design with the updated kit, rerouted what it changed and
was measured by the layout tool's own extraction at the slow corner with the late derate.
That reads about 0.1 ns below the project's clock check on the sign-off extraction.

==============================================  ========  ========  =====  ===========
Change to the tree                              Latest    Earliest  Skew   Setup (ns)
==============================================  ========  ========  =====  ===========
none                                            3.557     3.219     0.338  0.322
double spacing on the 40 upper tree nets        3.704     3.265     0.439  0.210
triple spacing on the same nets                 3.722     3.305     0.417  0.231
repair_clock_tree, slew aim 0.2 ns              3.557     3.219     0.338  0.322
38 level-7 inverters to clkinv_16               3.641     3.144     0.497  0.341
585 leaf buffers to clkbuf_16                   3.583     3.184     0.399  0.313
levels 5 and 6 split, copy at the far half      4.037     3.097     0.939  -0.039
level 6 split, copy at the far half             3.753     3.104     0.649  0.113
level 6 split in place                          3.593     3.141     0.452  0.239
levels 4 to 6 split in place                    3.464     2.932     0.533  0.312
levels 2 to 7 split in place                    3.383     2.765     0.618  0.312
levels 2 to leaves, late subtrees only          3.232     2.488     0.744  0.005
the same, then repair_clock_tree for skew       3.312     2.767     0.545  0.092
the same, then a buffer ahead of early leaves   3.232     2.685     0.547  0.193
levels 6 to leaves, late subtrees only          3.648     3.014     0.634  0.319
==============================================  ========  ========  =====  ===========

The upper tree nets already had a double-spacing rule on levels 0 to 3, and the wider
spacing raised the capacitance of the rest because the router took longer paths. Larger
cells loaded the stage above them by more than they gained. A copy of a driver placed
near the loads it takes over lengthened the net above it. A copy placed beside its
original does not: the net above gains one input pin, and each copy drives half of the
wire. Splitting the upper levels brings the early sinks forward along with the late ones,
and a buffer ahead of the sink drivers that come too early restores the skew.

Fix
---

``eco/kit_update.tcl`` now splits, in two rounds, every net of the ``clk_core`` tree below
the first two stages whose driver's slew at the slow corner is over 0.18 ns and whose
subtree holds a sink later than 3.40 ns. In two more rounds, every sink driver whose
latest sink is more than 0.42 ns earlier than the latest sink of all gets a clkbuf_4 ahead
of it. Timing repair, fill and the GDS follow.

Results
-------

``make kit-update`` then ``make signoff-eco SIGNOFF_ARGS=--record`` ran on the build of
run 12, with the ECO script as committed with this record. The ECO split 297 tree nets and
put 458 buffers ahead of early sink drivers, and timing repair then changed nothing. The layout tool's own reading
went from 3.557 to 3.354 ns for the latest sink and from 0.338 to 0.500 ns of skew, with
setup at 0.207 ns and hold at 0.069 ns.

The sign-off command passed every check on the ECO design with the updated kit::

   PASS  frozen       7 of 7 items passed, 707 s
   PASS  slack        45 of 45 items passed, 999 s
   PASS  clocks       16 of 16 items passed, 1411 s
   PASS  lvs          10 of 10 items passed, 1993 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dargaville_xc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and the project's own checks passed on the same build::

   PASS insertion: 3.396 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.507 ns, limit 0.60, aim 0.45 (missed)
   PASS hold buffers: 330 cells, 1480 um2, 0.14% of 1089658 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS srams: 8 SRAMs in place
   PASS changes: 0.75% of the frozen layout's standard cells changed besides banned cells, limit 8%

=====================================  ============  ===============  ==========
Figure                                 Frozen        ECO, updated     Limit
                                       (run 12)      kit
=====================================  ============  ===============  ==========
Setup slack, func, slow corner (ns)    1.006         0.469            0
Setup slack, shift, slow corner (ns)   1.080         0.852            0
Hold slack, fast corner (ns)           0.083         0.051            0
Clock insertion, own check (ns)        3.469         3.396            3.5
Clock skew, own check (ns)             0.326         0.507            0.6
Clock pin slew, typical (ps)           141.0         143.5            150
Port register skew, ss (ns)            0.177         0.219            0.5
Static IR drop, vccd1 and vssd1        0.054%,       0.054%,          3%
                                       0.055%        0.055%
Power (mW)                             199.9         210.5
Cell area (um2)                        1,080,008     1,089,658
Changed cells, sign-off's count        0             0.94%            8%
DRC markers, router violations, LVS    0, 0, clean   0, 0, clean
Banned cells                           0             0
=====================================  ============  ===============  ==========

The sign-off command counts 755 cells added and 14 moved against its own count of the
synthesized cells (0.94%); the project's bounds check counts them against the frozen
layout's 101,879 standard cells without taps and fill (0.75%). The insertion delay now has
104 ps to spare where the frozen design had 31, and the skew has 93 ps.

Not checked
-----------

- This run recorded the ECO's figures, so its record check compared nothing. A run of
  ``make signoff`` from a clean checkout has to compare them before the ECO counts as
  signed off.
- The design has no banned cell, so a probe tried the replacement path: four instances of
  the frozen database were swapped to clkinv_1, a2111oi_0, clkbuf_1 and dlygate4sd1_1, and
  the ECO script ran on that copy. It replaced all four (``eco_banned.txt``), and the rest of
  the ECO came out as in this run. The bounds check first counted two of them as resized
  cells, because the legaliser had moved them by one site to fit the wider replacement, and
  now counts every replacement of a banned cell as one. The probe is not part of the flow.
- Timing through the SRAMs and the IR drop rest on the SRAM's typical-only view and 6 mW
  per SRAM. DRC treats the SRAMs as black boxes and density was not run.
- The skew aim of 0.45 ns is missed on the updated kit.
