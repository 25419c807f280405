Run 03: the block's slew limit
==============================

The constraints had set a slew limit of 0.5 ns on the whole block, so that the SRAMs'
address and mask pins, whose view asks 0.04 ns, had a limit that cells can meet. Against
the cells' own 1.5 ns this sent repair after every net of any length. On RTL 5735e84 the
timing-driven placer grew the cell area by 37.6%, and repair then found 1940 more slew
misses::

   [INFO GPL-1013] Total timing-driven delta area: 347649.68 (+37.55%)
   [INFO RSZ-0034] Found 1940 slew violations.
   [INFO RSZ-0038] Inserted 2692 buffers in 2523 nets.

Fix
---

The constraints now set 1.5 ns for the block, the cells' own limit, which sign-off also
holds the SRAM pins to. The flow reads a copy of the SRAM view that asks 0.5 ns at those
pins, so that their drivers are still sized for a clean edge.

======================  ===========  ===========
Figure (density 0.42)   0.5 ns       1.5 ns
======================  ===========  ===========
Cells after placement   134,237      92,937
Cell area (um2)         1,280,497    1,004,356
Utilization             49.3%        45.9%
WNS (ns)                0.508        0.653
Overflow (tracks)       3158         8819
Tightest gcells         99%          107%
======================  ===========  ===========

The smaller design packed closer at the same target density, and its congestion rose.
Run 04 takes that up.

Not checked
-----------

Slews at the SRAM pins are held to 0.5 ns in the flow, but their setup and hold come from
a view characterised up to 0.04 ns, so those checks are extrapolated and are estimates.
