Run 18: release 1.0.1
=====================

Commit ca23fac was cloned into an empty folder beside the project's other checkouts, with an
empty build folder, and one make call ran the whole release::

   make -j4 signoff SIGNOFF_ARGS=--release

It rebuilt both designs from the RTL, ran the sign-off command on each with the release bars
and then every own check, the three new ones included (the SDC check, the trial route and
the GDS repeat), and wrote the manifest. The make call ended with exit code 0 after
3 h 52 min (``/usr/bin/time``). A CI run of the same commit (``.ci/run`` in a clean clone with
an empty HOME) passed beside it in 21 minutes.

================  ==========  =============  ========================================
Half              Wall time   Peak memory    Verdict
================  ==========  =============  ========================================
frozen            120.0 min   29.1 GiB       SIGNOFF PASS dargaville_xc, 31 passed
ECO               112.1 min   30.9 GiB       SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  =============  ========================================

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  slack        45 of 45 items passed, 1474 s
   PASS  lvs          10 of 10 items passed, 2926 s
   PASS  drc          3 of 3 items passed, 5333 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  frozen       7 of 7 items passed, 1302 s
   PASS  slack        45 of 45 items passed, 1501 s
   PASS  lvs          10 of 10 items passed, 3421 s
   PASS  drc          3 of 3 items passed, 5462 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 32 passed; not applicable: levels, faults

The ``rebuilt`` check now holds ten views of each design equal to the committed ones: the
abstract, the six SDCs and the three Liberty views. Every figure equalled the record, so
setup at ss, hold at ff, power, area and outline are those of release 1.0 (setup 1.006 ns and
0.469 ns, hold 0.083 ns and 0.051 ns).

Own checks
----------

Every own check of release 1.0 passed with the same figures: insertion 3.469 ns and
3.396 ns, skew 0.326 ns and 0.507 ns, hold buffers 0.14%, nine scan chains with 15,265 flops,
no unknown control output, equivalence over 955 compare points, ECO changes 0.75%, the
abstracts true to the DEFs, and the Liberty views within 9.0 ps (frozen) and 9.1 ps (ECO) of
the flat design. The clock tables were equal to release 1.0's file for file, and fed at the
strap ends the block dropped 0.405% and 0.403% (frozen) and 0.412% and 0.410% (ECO).

The new checks::

   frozen ss_100C_1v60 func: setup 0.774919 ns (project 0.774919), hold 0.380659 ns (project 0.380659), 1152 port figures, largest difference 0.000 ps at none; against sign-off setup -231.1 ps, hold +19.2 ps
   eco ss_100C_1v60 func: setup 0.206559 ns (project 0.206559), hold 0.390495 ns (project 0.390495), 1152 port figures, largest difference 0.000 ps at none; against sign-off setup -262.6 ps, hold +21.7 ps
   PASS handoff sdc
   PASS trial route: 601 nets from the block's signal pins to the top's edge routed, no pin access error, 0 violations, 0.7 s
   PASS gds bytes: equal SHA-256

Both designs gave these lines, and the SDC check matched at all three corners in both
modes, as in run 17.

Views against release 1.0
-------------------------

================================  ===============================================
Views                             Against the release 1.0 manifest
================================  ===============================================
LEF abstracts                     same size and SHA-256
netlists                          same size and SHA-256
Liberty views, 3 corners          same size and SHA-256
SPEF, 3 corners                   same size and SHA-256
SDCs                              replaced: 6 a design in place of 2
GDS                               same size, other SHA-256; same content
================================  ===============================================

The GDS sums equal those of two other builds of the same layout in this session (run 17 and
each design's ``gds-repeat``): ``4e52bfd8...`` frozen and ``0702e26e...`` ECO. KLayout's
comparison found both GDS files equal to release 1.0's in cells, layers and shapes::

   make gds-content GDS_REFERENCE=<release 1.0 build>/handoff
   PASS gds content: same cells, layers and shapes
   PASS gds content: same cells, layers and shapes

``views/manifest.txt`` is the manifest that this run wrote, copied from the release checkout.

Time
----

The halves took 120.0 and 112.1 minutes, against 105.9 and 136.5 in run 16b. DRC took
5,333 s and 5,462 s (4,692 and 6,715 s in run 16b), and LVS 2,926 s and 3,421 s (2,473 and
4,168 s). A CI run went on beside the first 21 minutes of the frozen half. The new checks
took about four minutes a design, mostly the second GDS write.

Not checked, or resting on estimates
------------------------------------

- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and
  6 mW added to each SRAM. DRC treats the SRAMs as black boxes, and density was not run.
- The SDC check compares the hand-off SDCs with the block's own constraints on the hand-off
  SPEF. Both differ from sign-off by the extraction (setup at ss 0.231 ns and 0.263 ns
  lower), whose cause was not looked into.
- The trial route connects each pin straight across the margin. Pins reached from other
  directions, and the antenna of ``ig_data[176]`` on a chip with rows, were not tried.
