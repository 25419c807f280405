Run 26: release 1.2
===================

Commit 98ff790 was cloned into an empty folder beside the project's other checkouts, with an
empty build folder, and one make call ran the whole release::

   make -j4 signoff SIGNOFF_ARGS=--release

It rebuilt both designs from the RTL, ran the sign-off command on each with the release bars
and then every own check, the view checks, the IR analysis fed at the strap ends and the
power table, and wrote the manifest. The make call ended with exit code 0 after
3 h 45 min. The testbench, its SRAM model and the bench cases were those of the locked copies
(``lock`` passed on both designs). A CI run (``.ci/run`` in a clean clone with an empty HOME)
passed in 15.1 min on commit bf2e1db, which differs from 98ff790 only in ``runs/signoff.csv``.

================  ==========  =============  ========================================
Half              Wall time   Peak memory    Verdict
================  ==========  =============  ========================================
frozen            112.7 min   28.8 GiB       SIGNOFF PASS dargaville_xc, 31 passed
ECO               112.8 min   33.5 GiB       SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  =============  ========================================

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  slack        45 of 45 items passed, 1036 s
   PASS  clocks       16 of 16 items passed, 1709 s
   PASS  lvs          10 of 10 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 4842 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         2 of 2 items passed, 5 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  frozen       7 of 7 items passed, 1036 s
   PASS  slack        45 of 45 items passed, 1140 s
   PASS  clocks       16 of 16 items passed, 1933 s
   PASS  lvs          10 of 10 items passed, 2910 s
   PASS  drc          3 of 3 items passed, 4746 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 32 passed; not applicable: levels, faults

The views built in this run equal the committed ones (``rebuilt``), and every recorded figure
lies within 2% of ``runs/signoff.csv``, which run 25 wrote from the same layout.

Own checks
----------

Frozen design, every own check passed: insertion 3.192 ns (aim 3.2 ns met) and skew 0.433 ns
on the sign-off extraction, starting utilization 44.57%, hold buffers 0.14%, nine scan chains
with 15,265 flops, no unknown control output, equivalence over 1,366 compare points, the
abstract true to the DEF, the Liberty views within 8.0 ps (ss), 4.6 ps (tt) and 4.5 ps (ff) of
the flat design, each SDC equal to the block's constraints at every corner and mode, the trial
route clean, the GDS written twice to the same bytes, and every net of the hand-off SPEF equal
to sign-off's::

   PASS utilization: 44.57% at the start, target 45% within 0.5 points; 45.76% after placement
   PASS insertion: 3.192 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (met)
   PASS skew: 0.433 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 323 cells, 1510 um2, 0.14% of 1071296 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS equivalence: 1366 compare points, 585373 cells without logic left out
   PASS spef: 103555 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.3 s

Fed at the strap ends alone, the frozen design drops 0.400% (vccd1) and 0.401% (vssd1),
against 0.411% and 0.410% in release 1.1, with 16.7 mW less power. The power table of this
run's frozen design equals run 25's line for line.

ECO design, every own check passed: insertion 3.315 ns (the 3.2 ns aim missed) and skew
0.416 ns on the sign-off extraction, hold buffers 0.14%, the same scan chains, no unknown
control output, equivalence over 1,366 compare points, ECO changes 0.04% (34 cells added, 1
resized, 7 moved, no banned cell), the frozen tree on the updated kit at 3.315 ns with
0.459 ns of skew and 120.0 ps of clock pin slew at tt, the Liberty views within 8.8 ps of the
flat design, and the same abstract, SDC, SPEF, trial route and GDS checks as the frozen
design. Fed at the strap ends alone it drops 0.402% and 0.404%, against 0.414% and 0.413% in release
1.1::

   PASS utilization: 44.57% at the start, target 45% within 0.5 points; 45.76% after placement
   PASS insertion: 3.315 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.416 ns, limit 0.60, aim 0.45 (met)
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS hold buffers: 323 cells, 1510 um2, 0.14% of 1071555 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS equivalence: 1366 compare points, 585367 cells without logic left out
   PASS changes: 0.04% of the frozen layout's standard cells changed besides banned cells, limit 8%
   PASS spef: 103589 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.4 s

Views against release 1.1
-------------------------

Every view of both designs differs from release 1.1's, because the RTL's new gates and the
sized trees changed the netlists and layouts. The abstracts equal 1.1's but for their antenna
lines. The manifest's sums are those of this run's views.
