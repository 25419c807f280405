Run 09: RTL freeze
==================

The RTL is frozen at commit 5709c1e. It has passed every bench run in two and four states,
coverage (99.7% of lines, 99.2% of branches), the mutant bars (27 of 30 and 20 of 20), gate
simulation of the synthesized and final netlists, equivalence and the RTL comparison of the
routed netlist, and a full sign-off of the routed design in which setup, hold, IR drop,
routing, DRC and LVS passed (run 08). Later RTL changes need a reason from a report, a
review or a failing test.

The outline is fixed in the flow's settings from the measured area of this RTL at 45%
starting utilization and 1.6:1:

=================  ======================
Die                3444.48 x 2162.40 um
Core               3424.24 x 2140.64 um
Cells (synthesis)  81,663, 0.94 mm2
SRAMs              8, 2.28 mm2
Utilization        44.9% at the floorplan
=================  ======================

Open at freeze
--------------

- Clock insertion delay is 4.09 ns against 3.5 ns (runs 06 and 08). The core is larger than
  the plan's because the cell area is, and the clock pin lies 3.6 mm of wire from the
  farthest SRAM clock pin.
- The full sign-off has not been rerun after the ECO that buffered the ports; the checks that
  the ECO touches were.
