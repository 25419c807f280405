Run 24: trees below the taps sized to their loads (W1) and the new clock gates (W3)
===================================================================================

Run 22's table put the trees below the 16 taps at 33.2 mW of release 1.1's 209.3 mW: 1,119
clkinv_16 and nothing smaller, whose inputs weigh more than all register clock pins together.
Registers clocked every cycle with seldom-high enables held about 25 mW more. This record gives
the variants that were judged before the attempt was built, at the tree and at global route.

How the variants were judged
----------------------------

Each variant of the tree was built on the same placement and taken through the tree's repair
and global route. The routed-estimate figures were then read on the sign-off extraction of the
same layout: OpenRCX with the kit's rules at ss (run 20 showed that it gives sign-off's figures
exactly), the 5% late derate, the latest ``clk_core`` sink (flop, SRAM or gate clock pin), the
skew, the worst functional setup, and the clock group's power read vectorless at tt, which
tracked sign-off's clock power within 1 mW on release 1.1. None of these is a sign-off figure;
the figures of the attempt itself are in the attempt's section below.

On release 1.1's placement (W1 alone)
-------------------------------------

=================================================  ========  =========  ======  ========
Variant                                            Clock mW  Latest ns  Skew    Setup ns
=================================================  ========  =========  ======  ========
Release 1.1 as built                               36.9      3.198      0.365   1.189
Every tree cell sized down to its load (0.18 ns)   29.5      3.229      0.497   0.613
Leaves alone sized down                            31.5      3.236      0.450   1.122
Sized to one target, none before its tap's first   31.1      3.202      0.455   1.147
Each tap's cells kept inside its own window        31.9      3.230      0.521   not read
The same with a finer tap balance                  31.1      3.245      0.481   not read
Sizing at global route in place of after the tree  30.3      3.254      0.488   not read
=================================================  ========  =========  ======  ========

Offered smaller inverters beside clkinv_16, the tree builder still built its trees of
clkinv_16 alone.

Mixed lists of inverters given to the tree builder gave slower trees with higher slews; it
sizes to its largest cell regardless. Full sizing broke skew and cost 0.6 ns of setup, since
the early branches slowed less than the late ones. With the inter-tap spread left to the tap
balance, sizing within each tap's window kept the tap's own arrivals and left the inter-tap
difference to a coarse balance step, which the finer step (the tree's first cells a size
down) narrows.

With the new clock gates (W1 and W3)
------------------------------------

With the W3 registers behind gates, the release 1.1 flow sized the new gate copies to
sdlclkp_1 and gave a latest sink of 3.699 ns and 0.950 ns of skew. Size 1 is therefore barred
from the tree (the kit update bans it too), gate copies start at sdlclkp_2 and move to
sdlclkp_4 where their output slew exceeds 0.18 ns:

=================================================  =========  ======  ========  ========
Variant on the attempt's placement                 Latest ns  Skew    Setup ns  Slew tt
=================================================  =========  ======  ========  ========
Release 1.1 flow                                   3.699      0.950   not read  not read
Size 1 barred                                      3.183      0.458   not read  not read
Per-tap window, finer tap balance, slew 0.2 ns     3.187      0.422   1.114     140.9 ps
The same at slew 0.18 ns (the attempt)             3.202      0.441   not read  113.9 ps
=================================================  =========  ======  ========  ========

The slew of 0.2 ns left 4 ps below the 145 ps limit at tt on the installed kit, too little for
the kit update, which adds 8 to 12% of wire capacitance; 0.18 ns leaves 31 ps. Two ways of
separating the gated registers from the free ones failed: separate trees for the gate copies
and moving the gates two levels up the tree both gave more than 4.5 ns of insertion.

What the attempt builds
-----------------------

``flow/cts.tcl``: size 1 barred from the tree; after the tree builder, a pass from the leaves
up gives each tree cell the smallest of clkinv_4, clkinv_8 and clkinv_16 whose load keeps its
slew within 0.18 ns at ss and whose sinks stay within the arrival window that the builder gave
their tap; gate copies at sdlclkp_2 or sdlclkp_4. ``flow/global_route.tcl``: the tap balance
also tries the tree's first cells a size down. The trunk is kept as release 1.1 built it, with
no cell below clkinv_8.

The attempt's figures are those of its sign-off runs; they are in run 25.
