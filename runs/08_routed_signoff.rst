Run 08: routed design and full sign-off
=======================================

The design of run 07's last row (RTL 249d1ff, 95,636 cells after placement) was routed in
detail, repaired once more on extracted wires, filled and streamed to GDS with the SRAMs
merged, then signed off in full: every group, both modes and all three corners.

Routing
-------

Detailed routing took about a minute on eight threads and ended clean::

   [INFO DRT-0199]   Number of violations = 0.

The last repair inserted hold buffers where the fast corner read up to 28 ps short on the
extracted wires.

================================  ===================  ===================
Figure                            Global route         Detailed route
================================  ===================  ===================
Setup WNS, slow corner (ns)       0.760                0.663
Hold WNS, fast corner (ns)        0.107                0.103
Overflow, held-back share         151                  -
Router violations                 -                    0
================================  ===================  ===================

These are the flow's own figures, on its extraction rules. The layout picture is
``routed.png``.

Sign-off
--------

``signoff run signoff/dargaville_xc.toml`` ran from 19:10 to 20:47 on the routed DEF and its
GDS, DRC alone for 66 minutes. Every check passed but three::

   FAIL  mutants      1 of 2 items passed, 384 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   FAIL  electrical   18 of 19 items passed, 1408 s
           fail port_buffers: 281 ports meet logic with no buffer or pad between: eg_data[113], ...
   PASS  slack        45 of 45 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  clocks       16 of 16 items passed, 2111 s
   PASS  routing      6 of 6 items passed, 2523 s
   PASS  lvs          10 of 10 items passed, 3125 s
   PASS  drc          3 of 3 items passed, 5630 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dargaville_xc: run once with --record, and commit it
   SIGNOFF FAIL dargaville_xc (not signed off): 27 passed; failed: mutants, electrical, record

=====================================  ==============  ================
Figure                                 Sign-off        Limit
=====================================  ==============  ================
Setup slack, func, slow corner (ns)    0.798           0
Hold slack, func, fast corner (ns)     0.098           0
Setup slack, shift, slow corner (ns)   1.507           0
Static IR drop, vccd1 and vssd1        0.05%, 0.06%    3%
Clock latency (sign-off's figure, ns)  3.72
Clock skew (ns)                        0.284           0.6
Clock pin slew, typical corner (ps)    144.7           150
Power (mW)                             197.5
Utilization                            46.59%
=====================================  ==============  ================

IR drop is taken with the supplies at the block's 52 met5 pin shapes of each net and 6 mW
in each SRAM.

Fix by ECO
----------

The port buffers are a miss of the layout. Repair had buffered the ports whose nets were
long, and left the others joined straight to their flops or gates. The ECO stage
(``flow/eco.tcl``) runs on the routed database: it takes out the fillers, puts a buf_4 on
every input and output port (239 and 297), legalises them beside their pins, reroutes,
repairs antennas and hold, and fills again.

==========================  ============  ============
Figure                      Routed        ECO
==========================  ============  ============
Setup WNS, slow (ns)        0.663         0.663
Hold WNS, fast (ns)         0.103         0.103
Router violations           0             0
Ports without a buffer      281           0
==========================  ============  ============

The checks that the ECO touches were run again on its database
(``--only electrical,slack,corners,clocks,routing,antenna,placement,grid,ir,power,parasitics,equiv``,
in ``build/so-eco``)::

   PASS  equiv        6 of 6 items passed, 222 s
   PASS  electrical   19 of 19 items passed, 1253 s
   PASS  slack        45 of 45 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  clocks       16 of 16 items passed, 1851 s
   PASS  routing      6 of 6 items passed, 2410 s
   SIGNOFF PARTIAL dargaville_xc (not signed off): 12 passed; not run: lock, design, bench, ...

The next full build should buffer the ports in the repair step after placement, where the
placer and the tree see them, in place of the ECO.

Own checks
----------

- Clock insertion (``make clock``, on the sign-off's slow-corner SPEF): 4.091 ns to the
  latest of 15,277 sinks (a configuration register behind a clock gate), against the limit
  of 3.5 ns; skew 0.298 ns, within 0.6 ns. Run 06 gives the cause.
- Hold buffers: 484 cells, 2,038 um2, 0.19% of the standard-cell area, against 8%.
- Utilization: 44.94% at the floorplan, 46.24% after placement.

Not checked
-----------

Paths through the SRAMs rest on their typical view with a 10% derate and are estimates, as
are power and IR drop at 6 mW per SRAM. The mutants miss belongs to the testbench and was
not worked on here. After the ECO, DRC was not run again, and LVS was still running
(``build/so-eco-lvs``) when this record was written.
