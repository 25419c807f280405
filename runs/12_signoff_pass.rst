Run 12: sign-off pass from a clean checkout
============================================

Commit 298340c (RTL as at 5709c1e, the flow of run 10, the recorded figures of run 11 and an
empty pending list) was cloned into an empty folder with an empty build folder, and
``make signoff`` ran there from synthesis through GDS, the sign-off command and the project's
own checks. Synthesis and the flow to GDS took about eight minutes, the sign-off command
48 minutes (DRC 24 of them) and the own checks two, 55 minutes in all on a machine with
nothing else running for most of that time.

Sign-off
--------

Every check passed, and the run figures lie within 2% of ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 308 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  slack        45 of 45 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 1062 s
   PASS  lvs          10 of 10 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2862 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``frozen`` has nothing to judge on the frozen design itself, ``rebuilt`` has no committed
view to compare, ``levels`` has no hardened block below the top, and no project fault is
listed.

=====================================  ====================  ================
Figure                                 Run 12                Limit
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
DRC markers, router violations, LVS    0, 0, clean
Mutants caught, all and control        90% and 100%          85% and 70%
Coverage, lines and branches           99.7% and 99.2%       90%
=====================================  ====================  ================

Every figure equals that of run 11, which was built from the same flow.

Own checks
----------

``make signoff`` ran them on the same build after the sign-off command::

   PASS equivalence: 955 compare points, 587064 cells without logic left out
   PASS utilization: 44.94% at the start, target 45% within 0.5 points; 46.24% after placement
   PASS insertion: 3.469 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.326 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 330 cells, 1480 um2, 0.14% of 1080008 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle

Result
------

This is the run that signs the design off: one ``make signoff`` from a clean checkout gave
SIGNOFF PASS, and the own checks passed on the same build.

Not checked, or resting on estimates
------------------------------------

- Timing through the SRAMs and the IR drop rest on the SRAM's typical-only view and on
  6 mW for each SRAM, so both are estimates.
- DRC treats the SRAMs as black boxes, and the kit's density rules were not run.
- The equivalence check takes copies of a clock gate to start as the gate does, and with
  two clocks its pulse rule is off, so glitches on clocks and resets are not checked.
- The insertion delay meets its limit by 31 ps and misses the 3.2 ns aim.
