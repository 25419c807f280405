Run 11: full sign-off from a clean checkout
===========================================

Commit 98e7ba9 (RTL as at 5709c1e, the clock gate copies of run 10) was cloned into an empty
folder with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` ran there from
synthesis to GDS and through the whole sign-off run. Synthesis and the flow to GDS took about
eight minutes, and the sign-off run 99 minutes, most of it in DRC. The flow's figures
equalled those of the build in run 10 to the last digit.

Sign-off
--------

Every check passed but one::

   PASS  mutants      2 of 2 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  electrical   19 of 19 items passed, 1348 s
   PASS  slack        45 of 45 items passed, 1367 s
   PASS  ir           2 of 2 items passed, 1689 s
   PASS  clocks       16 of 16 items passed, 2057 s
   PASS  lvs          10 of 10 items passed, 3110 s
   PASS  drc          3 of 3 items passed, 5466 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dargaville_xc:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dargaville_xc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check wrote its figures and then refused the pending row that had listed it,
since nothing failed under that row any more. The row was taken out and the figures were
committed (a697d82). Because ``make signoff`` stops at a failed sign-off run, the project's
own checks were run on the same build by hand, with the same make targets.

=====================================  ====================  ================
Figure                                 Run 11                Limit
=====================================  ====================  ================
Setup slack, func, slow corner (ns)    1.006                 0
Setup slack, shift, slow corner (ns)   1.080                 0
Hold slack, func and shift, fast (ns)  0.083                 0
Clock arrival, mean at ss (ns)         3.128
Clock skew, sign-off (ns)              0.311                 0.6
Clock pin slew, typical corner (ps)    141.0                 150
Port register skew, ss (ns)            0.177                 0.5
Static IR drop, vccd1 and vssd1        0.054%, 0.055%        3%
Power (mW)                             199.9
Utilization, routed                    46.90%
DRC markers, LVS                       0, clean
Mutants caught, all and control        90% and 100%          85% and 70%
Coverage, lines and branches           99.7% and 99.2%      90%
=====================================  ====================  ================

IR drop is taken with the supplies at the block's 52 met5 pin shapes of each net and 6 mW
in each SRAM, and timing through the SRAMs uses their typical-only view, so both are
estimates. DRC treats the SRAMs as black boxes and did not check density.

Own checks
----------

``make checks PLACED_DB=build/flow/6_1_eco.odb CLOCK_DB=build/flow/6_1_eco.odb
CLOCK_SPEF=build/signoff/dargaville_xc/parasitics/ss_100C_1v60.spef
HOLD_BEFORE=build/flow/4_1_cts.def HOLD_AFTER=build/flow/6_1_eco.def`` on the same build::

   PASS equivalence: 955 compare points, 587064 cells without logic left out
   PASS utilization: 44.94% at the start, target 45% within 0.5 points; 46.24% after placement
   PASS insertion: 3.469 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.326 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 330 cells, 1480 um2, 0.14% of 1080008 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle

The equivalence check now compares the routed netlist with the RTL register by register,
with copies of a clock gate taken to power up as the gate does. In the earlier mode, with
registers free, the checker found no partner for the 486 gate copies and gave no answer
after 1,042 s. The faulty netlist of ``equiv-bad`` is still refused, now with
``ig_ready[0]`` named as the output that differs.

The clock check reads the sign-off run's extraction at the slow corner and adds the 5% late
derate, so its insertion figure (latest sink) lies above sign-off's mean arrival.
