Dargaville-XC floorplan and clocking
====================================

Dargaville-XC is one flat block. Its eight SRAM banks stand in two rows of four along the
north and south edges, with their read ports facing a centre band that holds the logic.
Data flows west to east through the band, from the ingress pins on the west edge to the
egress pins on the east edge. The clock, reset and test pins enter at the centre of the
south edge. This note derives the outline, the SRAM places and keep-outs, the pins, the
power grid, the scan chains and the clock trunk. The scripts in ``flow/`` compute the same
figures from the netlist at every run, and ``flow/settings.tcl`` holds the inputs.

Outline
-------

Utilization counts standard cells, tap cells and SRAMs over the core, and the specification
sets it to 45% at the floorplan with an outline 1.6 times as wide as it is high. Every flop
is counted at the size of its scan twin, because the swap follows the floorplan. Taps
stand only in the rows, so their area is a share of the core that the SRAMs leave free.

===================================  ==============  =========================================
Item                                 Area (um2)      Source
===================================  ==============  =========================================
Standard cells with scan twins       936,379         synthesis of RTL 5709c1e, 15,265 flops
SRAMs                                2,276,308       8 x 683.10 x 416.54 um
Taps                                 1.68% of rows   sky130_fd_sc_hd__tapvpwrvgnd_1 at 14 um
===================================  ==============  =========================================

With cells C, SRAMs S, tap share t and utilization u, the core area A satisfies
u A = C + S + t (A - S), so

   A = (C + S (1 - t)) / (u - t) = (936,379 + 2,276,308 x 0.9832) / 0.4332 = 7.33 mm2

and the core is sqrt(1.6 A) wide. Snapped to the site and row grid this gives a core of
3424.24 x 2140.64 um. The die adds a margin of 10.12 um at the sides and 10.88 um at the
top and bottom, one whole number of sites and rows, for a die of 3444.48 x 2162.40 um.
The core then measures 44.94% at the floorplan, with 64,844 taps.

The plan expected about 0.48 mm2 of cells and a core near 3,170 x 1,980 um. Synthesis
measures 0.84 mm2 before the scan swap (80,991 cells with the SRAMs), so the core is
larger and the gaps between SRAMs are wider than planned. The outline is fixed at RTL freeze from the
measured areas of that day. Release 1.2's RTL put more registers behind clock gates, so
fewer of them needed an enable flop or an enable multiplexer, and the outline measured
44.57% at the floorplan (81,285 cells synthesized; run 25). Release 1.3's repairs add a
pending write to each port and wider masks to the flow table, and carry eight timestamp bits
in each write, and the same outline measures 45.00% (88,096 cells synthesized; run 28),
within the check's 0.5 points of 45%.

SRAM rows
---------

The four columns of SRAMs take 4 x 683.10 = 2732.40 um of the core width. The rest is
shared between three column gaps and two end gaps in the plan's ratio of 90 to 85:

===========================  ===========  ============================================
Figure                       Value (um)   Derivation
===========================  ===========  ============================================
Column gap                   141.51       691.84 x 90 / (3 x 90 + 2 x 85)
End gap (west and east)      133.65       691.84 x 85 / (3 x 90 + 2 x 85)
Edge channel                 51.68        50 um rounded up to whole rows (19 rows)
Centre band                  1204.20      2140.64 - 2 x 416.54 - 2 x 51.68
===========================  ===========  ============================================

- Banks 0 to 3 run west to east along the south edge in R0, so that their read ports
  (``dout1``, ``addr1`` bits 0 and 1, ``clk1``) face north into the band.
- Banks 4 to 7 run west to east along the north edge in MX, so that their read ports face
  south. Bank b and bank b + 4 share a column.
- Each macro stands on the site grid in x and on the row grid at its band-side edge or
  its channel-side edge, which keeps every SRAM on the manufacturing grid and leaves no
  partial row against a macro. No row beside a macro is shorter than the 14 um that a tap
  needs, since the narrowest gap is 133 um.

Keep-outs
---------

- A halo of 10 um around each SRAM holds no rows, so no cell is placed there. It leaves room
  to reach the met3 pins on the macros' sides and the met4 pins on their edges.
- Each column gap carries one bank's write bus, the neighbouring bank's read address and
  some controls, about 65 signals, on its vertical met2 and met4 tracks. A soft placement
  blockage over each gap, the full height of the SRAM row, keeps the placer's logic out of
  it. Repair buffers may still stand there.

Bank register fences
--------------------

SRAM read data appears after the falling edge of the clock, so only half a cycle covers
the access and the wire to the capture register. The ``dout1`` pins may also drive no more
than 27.6 fF, which is about 100 um of wire and one flop. Each bank's 32 capture registers
(those whose D pins sit on the bank's ``dout1`` nets) are therefore fenced into three rows
right in front of the read port, beyond the halo, over the span of the ``dout1`` pins
(130 to 545 um from the macro's west edge). The fence is a region with a group rather than
a placement hint, because the placer keeps a group inside its region at every step, where
a hint would be lost in the first spreading.

The write registers (the flops that drive ``din0``, ``wmask0``, ``addr0``, ``csb0`` and
``web0``) are fenced into the edge channel under their bank, from 40 um west of the macro
to 310 um along it, which covers the data and mask pins and reaches the side pins through
the column gap. Both fences are inclusive: other cells may stand in them, so that repair
buffers on these nets keep their places when the design is legalised.

Pins
----

============================  =====================  ===========================================
Ports                         Edge                   Placement
============================  =====================  ===========================================
``ig_*`` (288 pins)           west, met3             centre band less 40 um at each end, port 0
                                                     at the south, by port then valid, first,
                                                     last, ready and data
``eg_*`` (288 pins)           east, met3             the same, mirrored
clocks, resets, test, scan    south, met2            centre of the middle column gap, 2.76 um
(25 pins)                                            apart, ``clk_ref`` in the middle and
                                                     ``clk_core`` next to it on the east
============================  =====================  ===========================================

The edge pins stand at a pitch of whole met3 tracks (0.68 um), starting at the south end
of the band less 40 um. With 288 pins over 1124 um the even pitch would be 3.90 um, which
rounds down to five tracks (3.40 um), so the pins fill 979 um from the south end and leave
about 145 um free at the north end. Within a port, the data bits run from the top bit at
the south to bit 0 at the north.

Routing layers
--------------

Signals and clocks route on met1 to met4, clocks on met3 and met4. Met5 carries the power
grid and nothing else, because it belongs to the chip above the block.

Data flows west to east, so the horizontal layers (met1 and met3) bind, and met4 is the
least used. The global router holds back a share of each layer for the detailed router:

=======  =======  ================================================================
Layer    Share    Reason
=======  =======  ================================================================
met1     0.45     cell pins and rails, and the detailed router's way into them
met2     0.30     the vertical way into the pins
met3     0.05     long horizontal wires and the edge pins only
met4     0.15     long vertical wires, between the grid's straps
=======  =======  ================================================================

The read scheduler and the flow table are the densest wiring of the band. Their cells are
placed with two and one free sites at each side, which spreads them over more rows.

Antennas
--------

The SRAM LEF gives its pins no antenna values, so the router would see no gate behind them.
The flow reads a copy of the LEF with a gate area of 0.06 um2 on every input pin, and repairs
antennas after global routing with diodes at a margin of 30% below the rule.

Power grid
----------

- Rails on met1 follow the rows, 0.48 um wide.
- Met4 straps run north to south, 1.6 um wide, one pair every 55.2 um. They are cut at the
  SRAMs and their halos. A pair blocks about six of the 60 met4 tracks in each pitch,
  10% of the layer that the signals share.
- Met5 straps run east to west over the whole block, 3.2 um wide, one pair every 40.8 um.
  They cross every SRAM and drop onto its met4 supply ring (``vccd1`` and ``vssd1``), about
  ten straps of each net over each macro. The met5 straps are also the block's supply pins.
- The supply nets are ``vccd1`` and ``vssd1``, the SRAMs' own pin names.

Sign-off holds each rail at its supply along the whole of every met5 strap, because the
straps are the block's supply pins. In the chip, met5 is the top routing layer, so the
chip's grid reaches a strap at its ends, which lie at the west and east edges of the core
(x = 10.12 and 3434.36 um). We therefore also run the analysis with one feed point at each
end of every strap and no other feed, 104 points for each rail (``make ir-edges``, and
``make ir-edges-eco`` for the kit update). The specification's 3% is shared between the
block and the chip, because their drops add, and the end-fed figure is the block's share.

==========================  ======  ======  ======  ==========  =============  ======
Feed                        Design  vccd1   vssd1   Drop (mV)   Worst points   Run
==========================  ======  ======  ======  ==========  =============  ======
Whole length of each strap  frozen  0.054%  0.055%  1.0, 1.0    not recorded   12
Whole length of each strap  ECO     0.054%  0.055%  0.98, 0.99  banks 0 and 4  13
Both ends of each strap     frozen  0.405%  0.403%  7.28, 7.25  banks 2 and 5  15
Both ends of each strap     ECO     0.412%  0.410%  7.41, 7.38  banks 2 and 5  15
==========================  ======  ======  ======  ==========  =============  ======

With end feeds the worst points are the SRAMs of the two middle columns (banks 1 and 2 in
the south row, 5 and 6 in the north, within 0.02 mV of each other), about 1.3 mm from the
nearer feed. The worst standard cell sees 6.6 to 6.7 mV, in the middle column gap. A hand
estimate of the straps alone comes close. Each ``vccd1`` strap carries about 2.1 mA (111 mA
over 52 straps) along 3424 um of 3.2 um met5 at 0.0285 ohm per square, or 30.5 ohm, and a
uniform load fed at both ends drops I R / 8 = 8.1 mV at the middle.

The block therefore takes about 7.4 mV of the 54 mV and leaves 2.59% of each rail to the
chip, and the grid needs no change for this model. A chip that reached the block only along
its north and south edges would feed only the outermost strap of each rail, and the current
would then cross each SRAM row on the ten met4 straps of each rail in the gaps, so the chip
must connect the straps at their west and east ends. The figures rest on the typical corner,
the workload's activity and the SRAMs' typical view with 6 mW added to each, and are
estimates.

Scan chains
-----------

Every flop is swapped for its scan twin after the floorplan, with its SCE pin on
``scan_en``. After global placement the flops are stitched by location into nine chains.

- The ``clk_core`` flops are sorted west to east and cut into eight strips of equal count,
  one chain each. A chain runs up the west half of its strip and down the east half, in
  bins of 10 um, so that it starts and ends near the south edge.
- The ``clk_ref`` flops form chain 8.
- Falling-edge flops, if any, lead their chain, so that no chain needs a lockup latch.
- No chain ends on a synchroniser's first stage, a flop whose D comes from a port, a
  constant or another clock, because that stage would then drive a port as well as the
  next stage.
- ``scan_en`` gets a buffer tree from the repair step, under a fanout limit of 24.

Clock tree
----------

The specification allows 3.5 ns of insertion delay and 0.6 ns of skew at every flop and SRAM
clock pin, and we aim at 3.2 ns and 0.45 ns to leave room for the kit update. The ``clk_core``
pin stands at x = 1725 um on the south edge, and the farthest sink is bank 4's ``clk0`` on
the west side of the north-west SRAM, at (143, 2055) um, 3.63 mm away along x and y.

A trunk of sky130_fd_sc_hd__clkbuf_16 at the slow corner (ss, 1.60 V, 100 C), each driving
its next copy over a segment of met3 or met4 (0.18 fF and 0.16 ohm per um), settles as
follows, from the Liberty tables:

=============  ================  ==============  ===============  ================
Segment (um)   Stage delay (ns)  Output slew     Delay per mm     3.63 mm of trunk
=============  ================  ==============  ===============  ================
300            0.300             0.127           1.01             3.65
400            0.331             0.152           0.84             3.03
500            0.363             0.177           0.73             2.66
600            0.394             0.202           0.67             2.42
=============  ================  ==============  ===============  ================

With 600 um segments and two leaf levels (about 0.5 ns) the farthest sink would see 2.92 ns.

The clock gates set the insertion delay. Synthesis gives each enable one gate, but a
configuration term's 16 registers lie beside the eight mixers that read them, over 1.1 mm,
and a read-ahead entry's 40 registers over up to 0.9 mm. A tree behind one such gate is two
or three levels deep, and the tree builder then pads every free branch to match it. Before
the tree is built, the flow therefore copies each gate once for every group of at most six
of its registers within 60 um, and places each copy at its group's centre. A sdlclkp_4 drives
such a group at about the slew aim of the tree, so no buffer is needed behind it. The 65 gates
of releases 1.0 and 1.1 became 551. Release 1.2 gates more register groups in the RTL
(Dargaville-XC specification, section Clocks, resets and modes), and its 202 gates became
1,617 copies in front of 5,288 of the 15,265 registers (run 25). In release 1.3 they are
1,519 copies in front of 5,288 of the 14,961 registers (run 30).

Release 1.0 left the tree to the tree builder on the two clock ports' nets. Its upper nets
were 0.9 to 1.4 mm long with several branches on one inverter, and the latest sink arrived at
3.47 ns with the late derate (run 10), 31 ps inside the limit. Since release 1.1 the upper
tree is drawn by the flow, and the tree builder builds only the trees below it.

The trunk is an H. A clkbuf_16 stands at the clock pin, where its small input keeps the port's
own delay at 0.08 ns, and a run of two stages takes the clock 1.06 mm north through the gap
between banks 1 and 2 to the centre of the core. From there the H splits four times, each
time in two:

======  =========  ========  =====================================================
Level   Direction  Offset    Ends
======  =========  ========  =====================================================
1       x          856 um    two, a quarter of the core from each side, in two segments
2       x          428 um    four, at the centres of the core's quarters
3       y          270 um    eight, in the middle of each half of the centre band
4       x          214 um    sixteen taps, at the centres of the core's eighths
======  =========  ========  =====================================================

Every branch starts with its own clkinv_16, so a driver carries one branch and the two
inputs at its end, and no trunk net is longer than 0.54 mm. The root buffer and six
inverters to every tap keep the clock's sense. The 34 cells are placed by the script at the
points of the H, legalised, then fixed and kept from repair.

The trunk's 36 nets, each tap's net included, are routed on met3 and met4 with a non-default
rule of twice the width and twice the spacing (0.6 um each). The kit update raises
coupling capacitance by 12% on met3 and 8% on met4, and the wider spacing cuts the share of
coupling on these nets. A trunk wire takes three tracks in place of one. At most two trunk
wires run side by side (between levels 1 and 2), which costs 6 of the 1,770 met3 tracks
across the centre band, and the root run takes 3 of the 153 met4 tracks in the gap between
banks 1 and 2. Global route overflow into the held-back share was 183 gcell edges against
172 for release 1.0, in the same places around the read scheduler, and none reached the full
capacity (``runs/congestion.png``).

Each sink goes to the tap of its column of the core (428 um wide) and its half (north or
south). The tree builder then builds one tree on each tap's net with clkinv_16 alone,
leaf clusters of up to 32 sinks, a slew aim of 0.22 ns and a skew bound of 0.3 ns. The gate
copies stay as the flow places them and are sinks of these trees. The builder's trees are
built one at a time, so the sparse middle columns (270 to 390 sinks a tap) came out up to
0.5 ns earlier than the dense east (up to 1,440). The flow balances them at global route,
where the long nets of the sparse taps are seen: each tap takes whichever of four delays
brings its latest sink closest to 30 ps before the latest tap's, from its driver at full
(clkinv_16) or half size (clkinv_8), each with or without a clkbuf_16 behind it. The
placement's estimate was tried for this first, and the sparse taps came out up to 0.29 ns
later than that estimate once routed (run 19). In release 1.1, nine taps take the half-size driver and two the
buffer. Since release 1.2 a tap may also take its tree's first cells a size down, a finer step
than the driver's. In release 1.2 seven taps take the half-size driver, seven their first
cells a size down (five of them with the half-size driver too) and one the buffer, and seven
keep the full-size driver alone (run 25). Since release 1.3 the cells on the way to the latest
tap's latest sink are first tried a size up, each kept where that tap comes earlier on the
routed wires, and the others aim 0.10 ns ahead of it in place of 30 ps. In release 1.3 one
such cell went a size up (3.232 to 3.221 ns), and of the 18 taps, two of them copies of a
tap inverter, six take the half-size driver, four the buffer and nine their first cells a
size down, and five keep the full-size driver alone (run 30).

Since release 1.2 the trees below the taps are sized to their loads. The tree builder drives
every net with its largest inverter, whatever it is offered (run 24), so release 1.1's trees
were 1,119 clkinv_16, whose inputs weighed more than all register clock pins together and
took 33.2 mW on the workload (run 22). After the builder, the flow goes from the registers up
and gives each tree cell the smallest of clkinv_4, clkinv_8 and clkinv_16 whose load's slew
stays within 0.18 ns at ss and whose tap's registers stay within the window of arrivals that
the builder gave them. A lighter cell also lightens the level above it, so early branches
slow down towards their tap's latest and no tap gets later. In release 1.2 gate copies started
at sdlclkp_2 and took sdlclkp_4 where their output slew would exceed 0.18 ns. No clock cell
of size 1 is used anywhere in the tree, since the kit update bans them. The trunk keeps
release 1.1's cells (clkinv_16 and clkinv_8). Release 1.2's trees below the taps are 627
clkinv_16, 266 clkinv_8 and 92 clkinv_4, and take 27.3 mW; of the 1,617 gate copies, 1,297
are sdlclkp_4 (run 25). Release 1.3's are 653 clkinv_16, 185 clkinv_8 and 34 clkinv_4, and
take 26.3 mW (run 30).

Every gate copy is now an sdlclkp_4, and the tree builder may not resize it. Left to size the
copies, the builder gave some of them sdlclkp_2 and balanced their shorter delay with a padded
branch at the root of the tap. That put two more inverters on every path below three taps of
the six-entry RTL, whose trees grew to 8 and 9 levels (run 27).

Below some taps the builder still leaves one inverter, or the tap inverter itself, driving
four to six clkinv_16 across the tap's region with 0.3 to 0.4 ns of slew at ss. After the
builder, such a cell gets a copy beside it for half of its loads where its sinks end within
0.06 ns of the tap's latest sink, since routing can reorder branches that close. A copy also
loads the net above, so it is kept only where its sinks come at least 20 ps earlier and no
tap's latest sink comes later. A copy of a tap inverter is a tap of its own. On the six-entry
RTL 16 cells are split, one of them a tap inverter (run 27).

The routed tree reaches its latest sink at 3.259 ns with the late derate, with 0.386 ns of
skew (runs 30 and 31, on the sign-off run's extraction); release 1.2's reached 3.192 ns with
0.433 ns (run 25) and release 1.1's 3.198 ns with 0.365 ns (run 19). ``runs/clock.png`` shows the clock's routed
wires. The designed trunk of run 06 was slower than the tree builder alone. It used clkbuf_16 in
every stage, about 0.4 ns each, and ended at eight taps with about 1,700 sinks each, whose
trees took 1.3 to 1.5 ns more. Release 1.1's inverters reach the taps' nets at 1.81 ns, and
its sixteen taps' trees of clkinv_16 take 1.39 ns below them, the gate copy included.

``clk_ref`` has four registers. The tree builder leaves a clock that small without a tree,
so the flow puts one clkbuf_4 beside the pin to drive them.

Clock tree on the updated kit
-----------------------------

The kit update makes every stage of the tree slower by about the same share. Release 1.0's
tree reached 3.66 ns on the sign-off extraction (run 13), over the limit, because its
slowest stages drove 0.25 to 0.35 pF with output slews up to 0.47 ns. Release 1.1's tree
reaches 3.312 ns on the updated kit before any ECO, with 0.368 ns of skew and at most
136.3 ps of clock pin slew at the typical corner (run 19). Its trunk nets carry one branch
each, so the heavier wires add 0.11 ns to the latest sink where release 1.0's tree took
0.19 ns. Release 1.2's sized tree reaches 3.315 ns on the updated kit before any ECO, with
0.459 ns of skew and at most 120.0 ps of clock pin slew at the typical corner (run 25): the
sizing's slew aim of 0.18 ns at ss leaves room for the update's heavier wires. Release 1.3's
reaches 3.383 ns with 0.397 ns of skew and at most 128.0 ps (run 30).

The ECO keeps two steps for a tree that the update would push past the limit. Both are
judged on the ECO's own extraction and leave the trunk, whose cells are fixed, as built:

- A tree net whose driver's slew at the slow corner is over 0.18 ns and whose subtree holds
  a sink later than 3.40 ns gets a second driver of the same cell beside the first. The
  loads on the far half of the net's longer side move to the copy, so each driver carries
  half of the wire, and the net above gains one input pin. The root and its first stage
  stay as they are. Each split is tried alone, from the root down, and kept only where the
  latest sink below the net above comes at least 10 ps earlier on the placement's estimate.
  Two rounds are made, the second on the timing after the first. The trunk's cells are never
  split, so a split below a tap loads the tap inverter's net. Made all at once, as they were
  until run 27, the splits put up to 16 clkinv_16 inputs on one tap's net and moved the latest
  sink from 3.601 to 3.956 ns. The step runs only where the frozen tree ends past 3.5 ns on the
  updated kit. Routed again, the split nets moved their sinks by tens of picoseconds that the
  estimate does not see, and on the layouts of run 29 the splits made the latest sink up to
  51 ps later.
- The split upper nets bring early sinks forward as well, which widens the skew. Every
  sink driver whose latest sink is more than 0.42 ns earlier than the latest sink of all
  then gets a clkbuf_4 ahead of it, in two rounds.

On release 1.0 these steps touched about 750 of the 101,879 standard cells. On release 1.1
they found nothing to do. On release 1.2 no tree net is split, and 29 early sink drivers get a
clkbuf_4 ahead of them, which brings the skew from 0.459 to 0.416 ns and leaves the latest
sink at 3.315 ns (run 25).
On the six-entry RTL the frozen tree reaches 3.364 ns on the updated kit in the ECO's own
timing, and neither step finds anything to do (run 27). Since run 29 the split step runs only
where the frozen tree ends past 3.5 ns on the updated kit. On release 1.3 it does not run, no
sink driver is padded, and the latest sink stays at 3.383 ns on the sign-off extraction
(3.463 ns in the ECO's own timing; runs 29 and 30). On release 1.5 the split step does not
run and no sink driver is padded either: in the ECO's own timing the frozen tree reaches
3.330 ns with 0.412 ns of skew, and on the sign-off extraction 3.271 ns with 0.451 ns, 1 ps
over the skew aim (run 33).

Where the insertion delay goes
------------------------------

We split the clock path of the latest ``clk_core`` sink at the slow corner, pin by pin, with
the constraints' late derate of 5%. Release 1.3's figures come from run 30, on the sign-off
extraction of each design (OpenRCX with the kit's rules, as the sign-off command extracts);
the frozen tree on the updated kit, extracted with the updated kit's rules and timed with its
Liberty (``make kit-frozen-clock``), reaches the same 3.383 ns as the ECO design, since the
ECO leaves the tree as it is. Release 1.2's come from run 25, extracted the same way.
``make clock-table`` writes the path stage by stage for any routed design.

======================================  =========  =========  ============
Part of the latest sink's arrival (ns)  1.2        1.3        1.3 ECO,
                                        frozen     frozen     updated kit
======================================  =========  =========  ============
Clock port, its drive and wire          0.073      0.078      0.080
Root buffer (clkbuf_16) and its wire    0.368      0.368      0.377
Upper tree, cells                       1.292      1.440      1.505
Upper tree, wires                       0.134      0.155      0.161
Lower tree, cells                       1.267      0.734      0.763
Lower tree, wires                       0.058      0.027      0.027
Clock gate copy                         0          0.457      0.470
Total                                   3.192      3.259      3.383
======================================  =========  =========  ============

The upper tree is the trunk below the root: six inverters, to the driver of the tap's net.
The lower tree is the tap's tree, with the leaf wire: four levels on release 1.2's latest
path, two and a gate copy on release 1.3's. Release 1.1's split (3.198 ns) is in run 19's
record, and release 1.0's tree (3.469 ns, run 14) had no trunk of its own.

Release 1.3's latest sink is a read-ahead entry register of output 0, behind a gate copy
east of the core's centre. The ECO changes nothing on the path. The path by stage, with the kit update's change to each
stage's cell and wire delay together:

=====  ==========  ========  =========  =========  =========  ===========
Stage  Cell        Net (um)  Load (pF)  Cell (ns)  Wire (ns)  Kit update
                                                              (ns)
=====  ==========  ========  =========  =========  =========  ===========
port   buf_2       26        0.011                 0.078      +0.002
root   clkbuf_16   538       0.111      0.354      0.014      +0.009
1      clkinv_16   535       0.172      0.240      0.021      +0.010
2      clkinv_16   450       0.127      0.204      0.022      +0.012
3      clkinv_16   482       0.175      0.218      0.029      +0.013
4      clkinv_16   455       0.171      0.230      0.033      +0.015
5      clkinv_16   282       0.124      0.208      0.010      +0.007
6      clkinv_16   862       0.398      0.340      0.040      +0.014
7      clkinv_16   586       0.313      0.438      0.016      +0.016
8      clkinv_16   416       0.166      0.296      0.010      +0.013
gate   sdlclkp_4   122       0.030      0.457      0.001      +0.013
=====  ==========  ========  =========  =========  =========  ===========

- The trunk is release 1.1's. Its six inverters take 1.595 ns with their wires on this path,
  against 1.43 ns on release 1.2's latest path, which ran to another tap. The tap's net
  (stage 6) is 862 um long and carries 0.398 pF, so its slew of 0.39 ns at ss slows the next
  level to 0.438 ns.
- The gate copy, an sdlclkp_4, takes 0.457 ns at the end of the path, where the tap's tree
  has two levels above it. The earliest sink, a flow table register, arrives 0.386 ns
  earlier.
- The kit update adds 0.124 ns to the path (release 1.2: 0.123 ns), 0.071 ns of it in the
  trunk's six inverters and 0.009 ns at the root.

The 3.2 ns aim is missed by 59 ps on the installed kit and by 183 ps on the updated kit,
where release 1.2 met it by 8 ps and missed it by 115 ps. The next gains would come from the
tap nets that run 0.8 mm and more, which a tap inverter's copy could halve, from a trunk
that reaches the inner columns' taps directly, and from the root buffer, which takes
0.35 ns for 0.11 pF.
