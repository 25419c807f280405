Run 21: release 1.1
===================

Commit 97ae869 was cloned into an empty folder beside the project's other checkouts, with an
empty build folder, and one make call ran the whole release::

   make -j4 signoff SIGNOFF_ARGS=--release

It rebuilt both designs from the RTL, ran the sign-off command on each with the release bars
and then every own check, the new SPEF comparison and the frozen tree on the updated kit
included, and wrote the manifest. The make call ended with exit code 0 after
3 h 53 min (``/usr/bin/time``). A CI run of the same commit (``.ci/run`` in a clean clone with
an empty HOME) passed beside it.

================  ==========  =============  ========================================
Half              Wall time   Peak memory    Verdict
================  ==========  =============  ========================================
frozen            106.6 min   29.6 GiB       SIGNOFF PASS dargaville_xc, 31 passed
ECO               126.0 min   32.2 GiB       SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  =============  ========================================

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 5 s
   PASS  slack        45 of 45 items passed, 956 s
   PASS  clocks       16 of 16 items passed, 1711 s
   PASS  lvs          10 of 10 items passed, 2597 s
   PASS  drc          3 of 3 items passed, 4717 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  frozen       7 of 7 items passed, 975 s
   PASS  slack        45 of 45 items passed, 1068 s
   PASS  clocks       16 of 16 items passed, 2024 s
   PASS  lvs          10 of 10 items passed, 2975 s
   PASS  drc          3 of 3 items passed, 5656 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 32 passed; not applicable: levels, faults

The views built in this run equal the committed ones (``rebuilt``), and every recorded figure
lies within 2% of ``runs/signoff.csv``, which run 19 wrote from the same layout.

Own checks
----------

Frozen design, every own check passed: insertion 3.198 ns (aim 3.2 ns met) and skew
0.365 ns on the sign-off extraction, hold buffers 0.09%, nine scan chains with 15,265 flops,
no unknown control output, equivalence over 955 compare points, the abstract true to the
DEF, the Liberty views within 15 ps of the flat design at every corner, each SDC equal to
the block's constraints at every corner and mode, the trial route clean, the GDS written
twice to the same bytes, and every net of the hand-off SPEF equal to sign-off's::

   PASS insertion: 3.198 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (met)
   PASS skew: 0.365 ns, limit 0.60, aim 0.45 (met)
   PASS spef: 104345 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.5 s

Fed at the strap ends alone, the frozen design drops 0.411% (vccd1) and 0.410% (vssd1),
against 0.405% and 0.403% in release 1.0.1, with 9.4 mW more power.

ECO design, every own check passed: insertion 3.312 ns (the 3.2 ns aim missed) and skew
0.368 ns, hold buffers 0.09%, the same scan chains, equivalence over 955 compare points,
ECO changes 0.01% with no clock cell added, the frozen tree on the updated kit at 3.312 ns and
136.3 ps of clock pin slew at tt, and the same view, SDC, SPEF, trial route and GDS checks as
the frozen design. Fed at the strap ends alone it drops 0.414% and 0.413%.

Views against release 1.0.1
---------------------------

Every view of both designs differs from release 1.0.1's, because the tree changed the
netlists and layouts and the SPEF now comes from OpenRCX. The abstracts equal 1.0.1's but for
their antenna lines. The manifest's sums equal those that this run wrote, and the frozen GDS
sum equals that of run 19's build. Sign-off's setup, hold, power and area equal run 19's
record within 2%: setup +1.190 ns and +0.699 ns, hold +0.067 ns and +0.072 ns, power
209.3 mW and 213.3 mW (clock 36.7 mW and 38.0 mW).
