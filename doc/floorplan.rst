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
measured areas of that day.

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
become 551.

The tree is then built by the tree builder on the two clock ports' nets alone, with these
settings:

- a clkbuf_16 at the root, and leaf clusters of at most 24 sinks;
- a slew aim of 0.22 ns at the slow corner, which gives 0.18 ns at the worst clock pin at
  the typical corner on placement estimates, near the 150 ps that sign-off allows there;
- the gate copies as sinks of the tree, balanced against the registers;
- a skew bound of 0.3 ns.

The routed tree reaches its latest sink, a register at the west edge behind ten stages, at
3.47 ns with the late derate, and its skew is 0.33 ns (run 10). That meets the limit with
31 ps to spare and misses the 3.2 ns aim. A designed trunk was tried on an earlier placement
(run 06), and the tree builder's levels below its taps made it slower than the tree builder
alone.

``clk_ref`` has four registers. The tree builder gives them one buffer, and the flow inserts
one itself if the tree builder leaves none.

Clock tree on the updated kit
-----------------------------

The kit update makes every stage of the tree slower by about the same share, and the latest
sink moves to 3.66 ns on the sign-off extraction (run 13). Wire resistance adds little to
these stages, so each stage's delay follows the capacitance on its driver, and the slowest
stages drive 0.25 to 0.35 pF with output slews up to 0.47 ns at the slow corner. The tree
is mended on the routed design, without rebuilding it:

- A tree net whose driver's slew at the slow corner is over 0.18 ns and whose subtree holds
  a sink later than 3.40 ns gets a second driver of the same cell beside the first. The
  loads on the far half of the net's longer side move to the copy, so each driver carries
  half of the wire, and the net above gains one input pin. The root and its first stage
  stay as they are. Two rounds are made, the second on the timing after the first.
- The split upper nets bring early sinks forward as well, which widens the skew. Every
  sink driver whose latest sink is more than 0.42 ns earlier than the latest sink of all
  then gets a clkbuf_4 ahead of it, in two rounds.

Both steps use only buffers and copies of tree cells, which leave the logic unchanged, and
they touch about 750 of the 101,879 standard cells.

Where the insertion delay goes
------------------------------

We split the clock path of the latest ``clk_core`` sink at the slow corner, pin by pin, with
the constraints' late derate of 5%. The frozen figures come from the sign-off extraction of
run 14 on a clean checkout of 5cdf1c3, whose build is byte-identical to the current one, and
the ECO figures from the same run's ECO half. For the frozen layout on the updated kit we
extracted run 14's frozen layout with the updated kit's rules, the way the sign-off command
extracts, and read it with the updated Liberty. ``make clock-table`` writes the same split for
any routed design.

The trunk is counted from the root up to the first stage within 0.5 mm of the sink, which
is level 6 on both latest paths. Its nets branch, so their lengths below include the
branches off the path. Every arrival is rounded to 1 ps before the parts are taken, so they
add up to the total.

======================================  ========  ============  ============
Part of the latest sink's arrival (ns)  Frozen    Frozen,       ECO,
                                                  updated kit   updated kit
======================================  ========  ============  ============
Clock port, its drive and wire          0.068     0.069         0.069
Root buffer (clkbuf_16)                 0.354     0.361         0.362
Trunk wire, pin to the far rows         0.142     0.154         0.203
Tree levels 1 to 7 and leaf, cells      2.830     2.997         2.725
Tree levels, wire below the trunk       0.049     0.051         0.016
Clock gate copies                       0         0             0
Leaf wire                               0.026     0.029         0.021
Total                                   3.469     3.661         3.396
======================================  ========  ============  ============

The frozen design's latest sink is a west ingress register (``g_port[6]``), the same on
both kits. The ECO's is a write register of bank 4 in the north-west corner. The frozen
path by stage, with the kit update's change to each stage's cell and wire delay:

=====  =========  ========  =========  =========  =========  ==========  ===========
Stage  Cell       Net (um)  Load (pF)  Cell (ns)  Wire (ns)  Cell, pin   Kit update
                                                             loads only  (ns)
=====  =========  ========  =========  =========  =========  ==========  ===========
port   buf_2                0.010                 0.068      0.058       +0.001
root   clkbuf_16  585       0.116      0.354      0.015      0.270       +0.009
1      clkinv_16  375       0.107      0.203      0.010      0.107       +0.008
2      clkinv_16  1272      0.314      0.298      0.021      0.115       +0.022
3      clkinv_16  921       0.213      0.329      0.013      0.109       +0.026
4      clkinv_16  986       0.287      0.344      0.028      0.117       +0.029
5      clkinv_16  1417      0.342      0.397      0.055      0.103       +0.036
6      buf_16     796       0.283      0.536      0.034      0.297       +0.025
7      clkinv_16  926       0.290      0.343      0.015      0.168       +0.019
leaf   buf_12     372       0.104      0.380      0.026      0.244       +0.017
=====  =========  ========  =========  =========  =========  ==========  ===========

The port's buf_2 is the driving cell that the constraints set, and its delay is counted with
the port's wire. The column for pin loads comes from one run of the same path with no
parasitics read, in which the sink is reached at 1.589 ns.

- The cells take 3.18 ns and the wires' own RC delay 0.22 ns. The cells are slow because of
  the wire they drive: on pin loads alone the same path takes 1.59 ns, so the wire's
  capacitance costs 1.65 ns of cell delay.
- Levels 2 to 5 drive the upper nets of the tree, 0.9 to 1.4 mm with two or more branches
  each, and take 0.30 to 0.40 ns each where the same inverter on its pins alone takes 0.11 ns.
  Together they spend 0.92 ns on wire load.
- The root, level 6 and the leaf are buffers, which take 0.24 to 0.30 ns even on pin loads.
- From stage to stage the path covers 3.75 mm to a sink 2.55 mm from the pin. Most of the
  difference lies between level 5 and the leaf, where the path climbs to y = 1263 um, falls
  to 798 um and rises again to 984 um, around a sink at 994 um.
- No gate copy stands on the latest path, because the copies are sinks of the tree at the
  leaf level. On the latest sink behind a copy (a configuration register at 3.416 ns) the
  sdlclkp_4 takes 0.455 ns where a leaf buffer would stand.

The kit update's 0.19 ns went into the same ten stages. Of it, 0.174 ns is cell delay and
0.018 ns wire delay. The wire capacitance on the path's nine drivers rose by 10% (1.44 to
1.59 pF), and each stage slowed with its own load, so levels 2 to 5 took 0.113 ns of the
0.192 ns.

The ECO split those upper nets in place, which took the frozen design's latest sink from
3.661 to 3.022 ns on the updated kit. The latest sink is now the bank 4 write register,
which the frozen tree reached at 3.452 ns. Its path passes a buf_1 at level 6 and a
clkinv_8 at level 7, small cells that the frozen tree already had on that branch. Both drive
little wire, yet they take 0.639 and 0.406 ns, because the buf_1 leaves 0.49 ns of slew.

A next tree would change these first, in this order:

- The load on the upper levels. Each branch of levels 2 to 5 should get its own driver when
  the tree is built, as the ECO does afterwards, because those four levels spend 0.92 ns on
  wire load and took most of the kit update.
- The smallest cells. The tree should be built from cells of size 8 and larger. A buf_1
  stands on the ECO's latest path and a clkinv_2 on its latest gated path, each taking 0.42
  to 0.64 ns with 0.49 ns of slew.
- The lower levels' places. Drivers of levels 6 and 7 placed toward the sinks that they
  serve would shorten the 0.8 to 0.9 mm nets that they drive, and with them most of the
  1.2 mm that the path covers beyond the sink's distance.

The wire's RC delay is 0.22 ns of the 3.47, so a wider trunk or another layer would gain
little, and a wider wire adds the capacitance that the cells pay for. The root and the port
take 0.42 ns, of which the root's clkbuf_16 needs 0.27 ns on its pin load alone.
