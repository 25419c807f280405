Run 06: first clock trees
=========================

The first trees were built on the placement of run 05 (95,307 cells, 15,277 sinks on
``clk_core`` with the 16 SRAM clock pins, 65 clock gates) and measured at once, before
any routing. Latency is the tree builder's own figure at the slow corner, without derates.
The project's clock check adds the constraints' 5% late derate, so its figure is 1.05 times
the raw one.

First tree
----------

With the tree builder's defaults the tree was 15 levels deep::

   [INFO CTS-0901]  Latency 3793.0 - 4044.4 ps, skew 251.4 ps, largest slew at a register 166.1 ps
   [INFO CTS-0017]     Max level of the clock tree: 15.

The paths to the latest sinks show two causes:

- The builder aimed at 143 ps of slew at the registers at the slow corner, which holds the
  leaves to small clusters and adds levels.
- Registers behind clock gates are the latest. In one path the gate was reached at
  2.55 ns, and the gate and two inverter levels behind it added 1.16 ns. Every free
  branch is then padded to match, with buffers that drive 5 to 40 fF for 0.2 to 0.35 ns.

Fix
---

- The slew aim is 0.22 ns at the slow corner. The worst clock pin then measured 0.18 ns at
  the typical corner on placement estimates, so the aim cannot rise further.
- Leaf clusters hold at most 24 sinks, the root is a clkbuf_16 and every clock gate is
  sized up to sdlclkp_4.

================================  =============  =============
Figure (same placement)           Defaults       Flow settings
================================  =============  =============
Levels                            15             13
Latency, raw (ns)                 3.79 - 4.04    3.21 - 3.35
Skew, raw (ns)                    0.25           0.14
================================  =============  =============

Tried and dropped
-----------------

Each on the same placement, measured the same way:

- Three clkbuf_16 from the pin to the middle of the band, with the tree built from the
  last: the SRAM clocks came at 5.05 ns and the skew was 1.0 ns.
- Trees on the clock nets only, with the gated nets left as they are: 2.95 - 3.32 ns,
  but 1.7 ns of slew behind the gates, whose 16 to 40 registers spread over up to 0.3 pF
  of wire.
- One clkbuf_16 behind each gate: 0.65 ns of slew at the far registers.
- Leaf buffers for groups of 12 or 20 registers behind each gate: 3.42 - 4.05 ns.
- Other skew limits (0.5, 0.6 and none) gave the same tree.
- An H trunk of 19 clkbuf_16 from the pin (up the middle column gap to the centre of the
  band, out to the quarter points, then to eight taps at the centres of eight regions of
  860 x 1080 um), with the tree builder below each tap. The taps were reached at 2.81 to
  2.92 ns, seven stages of about 0.4 ns, and the builder's trees of about 1,700 sinks below
  them took 1.3 to 1.5 ns more: 4.1 to 4.4 ns in all, against 3.6 to 3.8 ns from the tree
  builder alone on the same placement.

Against the placement
---------------------

The same settings gave 3.21 - 3.35 ns on the placement of run 05, and 3.58 - 3.77 ns on
the placement of run 07, where the read scheduler and flow table are padded. The tree
builder balances every sink to the latest one, so its latency moves with the placement
by 0.4 ns.

The trunk experiment shows why the plan's 2.92 ns is out of reach in this outline. The
pin is 1,080 um below the centre of the band, which costs three stages (1.15 ns) before
any branch, and a tree that covers 15,000 sinks spread over 3.4 x 2.2 mm needs four to five
more levels below the trunk. The outline is larger than planned because synthesis gives
0.84 mm2 of cells against the 0.48 mm2 of the plan.

Not checked
-----------

Latency and slew are on placement estimates at the slow corner. The routed figures are
in run 08.
