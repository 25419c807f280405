Run 27: clock tree depth on the six-entry RTL
=============================================

Commit e2ab328 holds six entries in each aligner's pending store and about 720 more registers
than release 1.2. With release 1.2's layout scripts the tree reached the latest register at
3.225 ns at the tree, the tap balance's target at global route was 3.341 ns (3.142 ns in
release 1.2), and the frozen tree on the updated kit came to 3.601 ns in the ECO's own timing.
That is over the ECO's 3.40 ns split threshold, and the ECO's splits then took the latest sink
to 3.956 ns, over the 3.5 ns limit. The figures below come from builds of this commit on
8 threads, with release 1.2's scripts and with the new ones. Both start from the same
placement, whose DEF is the same byte for byte.

Cause
-----

The tree builder gave trunk0110, trunk1000 and trunk1110 trees of 8 and 9 levels, where taps
of the same size had 4 to 6 in release 1.2. Below each of the three, one inverter at the root
has two children. One carries most of the sinks across the tap's whole 0.45 x 1.1 mm region
at 0.31 to 0.36 ns of slew, and the other is a chain of single-load inverters that pads a
small group to match. The padding overshoots, so the padded branch holds the latest sink.
Below trunk1110, with the output slew of each cell at ss::

   tap net trunk1110_0_net                 slew 0.115 ns
   clkbuf_0         clkinv_16  fanout 2    slew 0.101 ns
   clkbuf_1_1_0     clkinv_16  fanout 1    slew 0.064 ns
   clkbuf_3_5_0     clkinv_16  fanout 1    slew 0.068 ns
   clkbuf_4_7_0     clkinv_16  fanout 2    slew 0.107 ns
   clkbuf_5_10_0    clkinv_8   fanout 1    slew 0.085 ns
   clkbuf_6_2_0     clkinv_16  fanout 4    slew 0.247 ns
   clkbuf_7_5__f    clkinv_16  fanout 1    slew 0.085 ns
   clkbuf_leaf_43   clkinv_16  fanout 8    slew 0.091 ns
   gate copy        sdlclkp_4  fanout 2
   latest register of the tap 3.225 ns, latest below the other branch 3.203 ns

The builder had sized the gate copies itself. In trunk1110 the padded branch drives 62 copies,
48 of them sdlclkp_2 with 0.30 ns of gate delay on average, while the other branch's 156 copies
are sdlclkp_4 at 0.39 ns. Built with every copy held at sdlclkp_4, the same placement gave 4 to 6
levels below every tap and a latest register of 3.189 ns at the tree.

The ECO chose its nets to split on the timing at the start of a round, split them all at once,
and split the copies again in its second round. A copy adds an input to the net above, and the
first cells below a tap hang on a trunk inverter, which the ECO never splits. Tap nets then
carried up to 16 clkinv_16 inputs, and every tap came later:

==========  ===============  ===============  ===============
Tap         Inputs           Tap net slew     Latest sink
==========  ===============  ===============  ===============
trunk0000   5 to 10          0.585 to 0.777   3.601 to 3.802
trunk0001   6 to 16          0.489 to 0.882   3.474 to 3.836
trunk0011   3 to 10          0.532 to 1.024   3.459 to 3.957
==========  ===============  ===============  ===============

Fix
---

- ``flow/cts.tcl``: every gate and copy is an sdlclkp_4 and the tree builder may not resize
  it, so no tap needs a padded branch for a faster gate.
- ``flow/cts.tcl``: after the builder, a tree cell or tap inverter whose slew exceeds the
  0.22 ns aim and whose sinks end within 0.06 ns of its tap's latest gets a copy beside it for
  half of its loads. A copy is kept only where its sinks come 20 ps earlier and no tap on the
  same trunk net comes later. Near branches are split too, because in a build that split
  each tap's latest path alone, two branches of trunk1110 ended 1 ps apart at the tree and
  23 ps apart once routed, and the other one held the latest sink. 16 cells were split, one
  of them the tap inverter of trunk0001, whose copy is a tap of its own.
- ``eco/kit_update.tcl``: each split is tried alone, from the root down, and kept only where
  the latest sink below the net above comes 10 ps earlier on the placement's estimate. On
  the layout of release 1.2's scripts this gives 22 splits and 111 padded sink drivers, and
  the latest sink moves from 3.601 to 3.543 ns with 0.432 ns of skew, where the old step gave
  3.957 ns. That is still over the limit, so the ECO alone does not close that layout.

Figures
-------

"Extraction" is OpenRCX with the kit's max rules, as sign-off extracts (the frozen tree on the
updated kit is ``make kit-frozen-clock``). Setup and hold are the flow's at ss and ff.

==============================================  =====================  =====================
Figure                                          Release 1.2 scripts    This run
==============================================  =====================  =====================
Latest flop and gated register at the tree      3.188, 3.225 ns        3.077, 3.127 ns
Skew at the tree, before the tap balance        0.688 ns               0.589 ns
Levels below trunk0110, trunk1000, trunk1110    8, 8, 9                6, 6, 6
Tap target at global route                      3.341 ns               3.177 ns
Taps padded, halved, roots down                 4, 8, 8                2, 7, 1
Frozen, installed kit, extraction               3.420 ns, 0.435 ns     3.189 ns, 0.362 ns
Frozen tree on the updated kit, ECO's timing    3.601 ns, 0.459 ns     3.364 ns, 0.395 ns
Same, extraction                                3.586 ns, 0.482 ns     3.311 ns, 0.386 ns
Clock pin slew at tt on the updated kit         not measured           130.9 ps
ECO tree nets split, sink drivers padded        122, 2810              0, 0
ECO design, latest and skew                     3.957 ns, 0.559 ns     3.364 ns, 0.395 ns
Setup WNS: tree, global route, route            0.828, 1.237, 1.172    0.413, 1.232, 1.184
Setup WNS: routed design, ECO design            1.171, 0.356           1.059, 0.405
Hold WNS: tree, global route, route             0.096, 0.101, 0.060    0.100, 0.104, 0.100
Hold WNS: routed design, ECO design             0.052, 0.115           0.093, 0.105
Global route overflow into the held-back share  79                     96
Router violations, frozen and ECO               0, 0                   0, 0
Standard-cell area                              1,136,854 um2          1,134,195 um2
==============================================  =====================  =====================

The tree stage now takes 44 s against 24 s. From the floorplan to the detailed route took
2 min 34 s, and the routed ECO stage, both GDS files and the kit update 4 min 7 s.

Tried and dropped
-----------------

Each on the same placement, judged at the tree and, where it got that far, at global route:

- Removing a tap's single root inverter together with its children brought the main branches
  about 0.23 ns earlier, but the padded branch then held the latest register at 3.338 ns.
- The tap inverter moved to the centre of its sinks, a timing-blind build, or the builder's own
  pass that evens out a standing tree left the trees as they were.
- A clkbuf_16 offered as the root made the tree below trunk1111 take 1.58 to 1.70 ns, against
  1.25 to 1.33 ns, by the builder's own figure.
- Copies held at sdlclkp_2 could not keep the slew aim, and the latest register came at 3.43 ns.
- With sdlclkp_4 alone the tap target was 3.278 ns. Splits on each tap's latest path alone
  gave 3.204 ns at global route and 3.398 ns on the updated kit, 2 ps inside the threshold.
- Splitting the latest taps again at global route kept no copy.

Not checked
-----------

The sign-off command was not run. Power was not measured. The 279 copies that the builder had
left at sdlclkp_2 now take 2.5 um2 and 0.5 fF of clock pin more each. Equivalence, scan shift
and the unknown-output run were not repeated. The gates and the tree cells changed, but no
logic did. The frozen tree on the updated kit is 36 ps inside the split threshold, so a later
change to the layout can bring the ECO's splits back.
