Run 31: release 1.3
===================

Commit 81c79bc was cloned into an empty folder beside the project's other checkouts, with an
empty build folder, and one make call ran the whole release::

   make -j4 signoff SIGNOFF_ARGS=--release

It rebuilt both designs from the RTL (every make stage ran, from synthesis to the hand-off
views, 5 minutes for the frozen design), ran the sign-off command on each with the release
bars and then every own check, the view checks, the IR analysis fed at the strap ends and
the power table, and wrote the manifest. The make call started at 09:09:17 and ended with
exit code 0 at 10:54:58, after 1 h 46 min. The testbench and its SRAM model were those of
the locked copies (``lock`` passed on both designs).

A first release run of commit fb1d4c6, which differs from 81c79bc only in the pictures and
records of ``runs/``, gave SIGNOFF PASS on the frozen design and passed the ECO design's
sign-off checks through LVS, but the machine was shut down before its ECO half ended, so it
is not a release run; the run above replaced it whole, from an empty build. A CI run
(``.ci/run`` in a clean clone with an empty HOME) passed in 11.7 min on commit 6e96069,
which differs from 81c79bc only in the records of run 30.

================  ==========  =============  ========================================
Half              Wall time   Peak memory    Verdict
================  ==========  =============  ========================================
frozen            51.0 min    31.5 GiB       SIGNOFF PASS dargaville_xc, 31 passed
ECO               54.6 min    32.9 GiB       SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  =============  ========================================

The frozen half took 51.0 minutes where release 1.2's took 112.7: the sign-off command's DRC
took 2,149 s in place of 4,842 s. The halves' wall times and peak memories are those that
``make signoff`` wrote to ``build/reports/``.

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        45 of 45 items passed, 479 s
   PASS  clocks       16 of 16 items passed, 726 s
   PASS  lvs          10 of 10 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 2149 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 31 passed; not applicable: frozen, levels, faults

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 562 s
   PASS  slack        45 of 45 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 871 s
   PASS  lvs          10 of 10 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 2342 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 32 passed; not applicable: levels, faults

The views built in this run equal the committed ones (``rebuilt``), and every recorded figure
lies within 2% of ``runs/signoff.csv``, which run 30 wrote from the same layout.

Own checks
----------

Frozen design, every own check passed: insertion 3.259 ns (the 3.2 ns aim missed) and skew
0.386 ns on the sign-off extraction, starting utilization 45.00%, hold buffers 0.11%, nine
scan chains with 14,961 flops, no unknown control output, equivalence over 1,366 compare
points, the abstract true to the DEF, the Liberty views within 8.8 ps (ss), 3.9 ps (tt) and
2.4 ps (ff) of the flat design, each SDC equal to the block's constraints at every corner and
mode, the trial route clean, the GDS written twice to the same bytes, and every net of the
hand-off SPEF equal to sign-off's::

   PASS utilization: 45.00% at the start, target 45% within 0.5 points; 46.67% after placement
   PASS insertion: 3.259 ns to 14973 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.386 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 240 cells, 1231 um2, 0.11% of 1134626 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 14961 flops, each pattern seen at scan_out
   PASS equivalence: 1366 compare points, 583606 cells without logic left out
   PASS spef: 114604 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.2 s

The hand-off SDCs, timed with nothing but the views, gave the block's own worst figures at
every corner and mode, within 6.3 ps of the sign-off run's own timing (setup at ss in
functional mode) and within 1.3 ps elsewhere.

Fed at the strap ends alone, the frozen design drops 0.396% (vccd1, 7.13 mV) and 0.401%
(vssd1, 7.22 mV), against 0.400% and 0.401% in release 1.2. Fed along the straps, as the
sign-off command feeds them, it drops 0.054% and 0.055%.

ECO design, every own check passed: insertion 3.383 ns (the aim missed) and skew 0.397 ns,
hold buffers 0.21%, 0.30% of the standard cells changed besides banned cells (the sign-off
command counts 0.39%), no banned cell, outline, pins, grid and SRAMs as in the frozen layout,
nine scan chains with 14,961 flops, no unknown control output, equivalence over 1,366
compare points, the Liberty views within 8.9 ps (ss), 3.9 ps (tt) and 3.0 ps (ff) of the
flat design, the SDCs equal to the block's constraints, the trial route clean, equal GDS
bytes, and the hand-off SPEF equal to sign-off's on all 114,898 nets::

   PASS insertion: 3.383 ns to 14973 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.397 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 528 cells, 2349 um2, 0.21% of 1135819 um2 of standard cells, limit 8%
   PASS changes: 0.30% of the frozen layout's standard cells changed besides banned cells, limit 8%
   PASS scan shift: 9 chains, 14961 flops, each pattern seen at scan_out
   PASS equivalence: 1366 compare points, 583611 cells without logic left out
   PASS spef: 114898 nets within 2.0% in total capacitance and resistance
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.2 s

The frozen tree on the updated kit (``make kit-frozen-clock``) reaches 3.383 ns with 0.397 ns
of skew and a typical clock pin slew of 128.0 ps. The ECO design's SDCs gave setup 0.469 ns
and hold 0.099 ns in functional mode, within 1.2 ps of the sign-off run. Fed at the strap
ends alone, the ECO design drops 0.399% (vccd1, 7.18 mV) and 0.404% (vssd1, 7.27 mV); fed
along the straps, 0.054% and 0.055%. Power is 196.1 mW, of which the clock takes 33.6 mW
(frozen: 192.1 and 32.5 mW).

Figures
-------

Every figure of runs 30 and 31 that both give is the same: power, slack, clock arrivals,
hold buffers and the ECO's changes. The release notes and the README take them from this run.
