Dargaville-XC integration notes
===============================

Dargaville-XC is the IF sample cross-connect of the gateway switch chip. It is one flat
hard block in sky130 (sky130_fd_sc_hd and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros)
that runs at 75 MHz on ``clk_core``. It sits between the channelizer, which drives its eight
ingress ports on the west edge, and the modem interface, which takes its eight egress ports
on the east edge. The clocks, resets and test pins enter at the centre of the south edge.

Two databases are handed over. The frozen design is signed off on the installed kit and the
ECO design on the kit update. They share the outline, the pins, the SRAM places and the power
grid. Run 31, the release run, signed both off with the release bars from a clean checkout
of release 1.3 (commit 81c79bc) in one ``make signoff``. Figures that name runs 12 to 21 rest
on earlier releases' layouts and hold where release 1.3 left that part unchanged (pins,
outline, port budgets).

Outline and orientation
-----------------------

================  =========================  ==========================================
Item              Value                      Note
================  =========================  ==========================================
Die               3444.48 x 2162.40 um       7.448 mm2, origin at the south-west corner
Core              3424.24 x 2140.64 um       inset 10.12 um at west and east, 10.88 um
                                             at south and north
Orientation       R0 (N)                     ingress west, egress east, clock and test
                                             pins south
SRAMs             two rows of four           banks 0 to 3 south in R0, banks 4 to 7
                                             north in MX
================  =========================  ==========================================

The block is placed in R0 so that its ingress pins face the channelizer and its egress pins
face the modem interface. It has no pin on the north edge.

Pins
----

The pin places below were read from the routed DEF of the frozen design (run 14). The ECO
design's pins are the same, as the sign-off check against the frozen layout confirms
(runs 13 and 14). Positions are pin centres in um from the die origin.

=======  ================  =======  ======================  ========  ====================
Edge     Ports             Layer    Pin shape               Pitch     Span
=======  ================  =======  ======================  ========  ====================
west     ``ig_*``, 288     met3     0.80 x 0.30 um,         3.40 um   y 520.54 to 1496.34
                                    x 0 to 0.80
east     ``eg_*``, 288     met3     0.80 x 0.30 um,         3.40 um   y 520.54 to 1496.34
                                    x 3443.68 to 3444.48
south    25, listed below  met2     0.14 x 0.49 um,         2.76 um   x 1689.35 to 1755.59
                                    y 0 to 0.49
north    none
=======  ================  =======  ======================  ========  ====================

On the west and east edges the pins are grouped by port, port 0 at the south, 36 pins a
port at five met3 tracks apart. Each port starts with ``valid``, ``first``, ``last`` and
``ready`` and goes on with its data from the top bit down, so bit 32p + b of ``ig_data``
or ``eg_data`` is at y = 534.14 + 122.40 p + 3.40 (31 - b). Both edges use the same
heights, so port p of the channelizer and port p of the modem interface line up.

====  =====================  ======================
Port  Lowest pin (valid)     Highest pin (data 32p)
====  =====================  ======================
0     520.54                 639.54
1     642.94                 761.94
2     765.34                 884.34
3     887.74                 1006.74
4     1010.14                1129.14
5     1132.54                1251.54
6     1254.94                1373.94
7     1377.34                1496.34
====  =====================  ======================

The south pins stand in the middle column gap, west to east in this order:

==============================  =====================
Pins                            x (um)
==============================  =====================
``scan_in[0]`` to ``[8]``       1689.35 to 1711.43
``scan_en``                     1714.19
``test_mode``                   1716.95
``rst_ref_n``                   1719.71
``clk_ref``                     1722.47
``clk_core``                    1725.23
``ref_epoch``                   1727.99
``rst_core_n``                  1730.75
``scan_out[0]`` to ``[8]``      1733.51 to 1755.59
==============================  =====================

Supply pins and the layers over the block
-----------------------------------------

The supply pins are the met5 straps of the grid. They run east to west over the whole core
(x 10.12 to 3434.36 um), so their ends lie at the core's west and east edges.

=======  =======  ======  =========  ========  =================================
Net      Layer    Straps  Width      Pitch     Strap centres (y)
=======  =======  ======  =========  ========  =================================
vccd1    met5     52      3.2 um     40.8 um   51.68 to 2132.48 um
vssd1    met5     52      3.2 um     40.8 um   31.28 to 2112.08 um
=======  =======  ======  =========  ========  =================================

The straps of the two nets alternate 20.4 um apart, which leaves 17.2 um of met5 between
neighbouring straps, 29.68 um south of the first strap and 28.32 um north of the last.
The chip must connect all straps of both nets.

Over the block the chip may use met5 outside the straps, at the kit's spacing from them,
with no via down into the block. It must put nothing on met1 to met4 over the block,
because the block routes its signals and clocks there and carries met4 straps and the
SRAMs' supply rings on met4. Since the met5 straps cover the full width, the chip's met5
over the block can only run east to west, and north-south signals of the chip go round it.

Clocks
------

``clk_core`` has 14,973 sinks, its 14,957 registers and both clock pins of every SRAM.
A trunk drawn as an H takes the clock from the pin to sixteen taps in the centre band, and
the tree builder's trees below the taps, sized to their loads, hold 1,519 clock gates, copies
of the design's 202, each of which clocks at most six registers within 60 um. 5,288 of the
registers sit behind a gate. The specification allows 3.5 ns of
insertion delay and 0.6 ns of skew to every flop and SRAM clock pin, and the tree is
described in the Dargaville-XC floorplan and clocking notes, sections Clock tree and Clock
tree on the updated kit.

The port budgets below are counted from a register clocked at the block's mean arrival.
To use them as stated, balance the channelizer's and the modem interface's trees so that
the registers on their side of the ports see ``clk_core`` at the chip's latency to the
block's ``clk_core`` pin plus the block's mean insertion delay at each corner, taking the
frozen rows with the installed kit and the ECO rows with the kit update. The earliest and
latest sinks bound the block's registers.

The table gives the arrival of the rising edge at the 15,053 sinks from the ``clk_core``
pin, without derates, as the chip's timer sees the block before its own OCV. The last column
is the latest arrival with the constraints' 5% late derate, which the specification's 3.5 ns
limit is judged on. The figures come from the extraction of each design at each corner that
the hand-off SPEF holds, which equals the sign-off run's (``make clock-table``, run 33). The
SRAM clock pins take the typical view's capacitance at every corner, so their arrivals at ss
and ff are estimates.

======  ======  ========  =======  =======  =======  ================
Design  Corner  Earliest  Mean     Latest   Skew     Latest, derated
        (ns)    (ns)      (ns)     (ns)     (ns)     (ns)
======  ======  ========  =======  =======  =======  ================
frozen  ss      2.588     2.823    3.013    0.425    3.164
frozen  tt      1.478     1.637    1.749    0.271    1.836
frozen  ff      1.014     1.143    1.230    0.216    1.291
ECO     ss      2.685     2.930    3.115    0.430    3.271
ECO     tt      1.536     1.698    1.813    0.277    1.904
ECO     ff      1.052     1.185    1.273    0.220    1.336
======  ======  ========  =======  =======  =======  ================

The mean arrival is 143 ps (ss), 82 ps (tt) and 53 ps (ff) earlier than release 1.4's on the
frozen design and 154 ps, 88 ps and 57 ps earlier on the ECO design, so a chip that balanced
its neighbours' trees against an earlier release must take these figures again.

Note that the SRAM read data appears after the falling edge of ``clk_core`` and is captured
at the next rising edge, so the constraints assume a 50% duty cycle. Distortion of the duty
cycle at the pin comes straight out of that half-cycle path.

``clk_ref`` is the 10 MHz station reference (100 ns in functional mode, 50 ns in shift). It
clocks four registers, the two of the epoch stretcher and the two of the reference reset
synchroniser, behind one clkbuf_4 beside the pin. The pin's load is about 12 fF at ss, and
the four registers see the edge 0.279 ns (ss), 0.155 ns (tt) and 0.103 ns (ff) after the pin
without derates on the frozen design, and 0.283, 0.157 and 0.105 ns on the ECO design,
within 1 ps of each other (run 33). It is asynchronous to
``clk_core`` and needs no balance with it or with the neighbours. The only crossing is the epoch level, which enters ``clk_core`` through a two-flop
synchroniser. ``ref_epoch`` is timed against ``clk_ref``, so the chip launches it from a
register on the same reference clock.

Port budgets
------------

Each input, the clocks included, is assumed to be driven by a sky130_fd_sc_hd__buf_2, and
each output to see 10 fF except the egress outputs, which see 20 fF, in both modes. The
input and output delays are the neighbours' share of the 13.333 ns period, with a minimum
of 0 ns.
The block's share is the rest, less the 0.4 ns setup uncertainty.

=====================  ==================================  ========  =========  ============
Interface              Ports                               Clock     Neighbour  Block, after
                                                                     (max)      uncertainty
=====================  ==================================  ========  =========  ============
ingress in             ``ig_valid``, ``ig_first``,         clk_core  5.3 ns     7.633 ns
                       ``ig_last``, ``ig_data``
ingress ready          ``ig_ready``                        clk_core  5.3 ns     7.633 ns
egress out             ``eg_valid``, ``eg_first``,         clk_core  6.0 ns     6.933 ns
                       ``eg_last``, ``eg_data``
egress ready           ``eg_ready``                        clk_core  6.0 ns     6.933 ns
epoch                  ``ref_epoch``                       clk_ref   5.3 ns     94.3 ns
scan 0 to 7            ``scan_in``, ``scan_out``           clk_core  5.3 ns     7.633 ns
scan 8                 ``scan_in[8]``, ``scan_out[8]``     clk_ref   5.3 ns     94.3 ns
shift                  all ports                           both      10.0 ns    39.6 ns
=====================  ==================================  ========  =========  ============

The scan rows hold in functional mode. In shift both clocks run at 50 ns.

The budgets assume these of the neighbours:

- The channelizer launches ``ig_*`` so that they settle at the block's pins within 5.3 ns
  of the balanced edge and not before it, and it captures ``ig_ready`` with at most 5.3 ns
  from the pin to its register, setup included.
- The modem interface, which is farther away, gets 6.0 ns for ``eg_*`` from the pin to its
  registers and drives ``eg_ready`` within 6.0 ns.
- The chip drives each input at least as strongly as a buf_2 and buffers long wires near
  the block, so that no output pin sees more than its 10 fF or 20 fF.
- A difference between the neighbours' clock arrival and the block's mean comes out of the
  port paths' slack. That slack is at least the block's worst slack in functional mode
  (setup 0.803 ns and hold 0.097 ns in the frozen design, and setup 0.484 ns and hold
  0.101 ns in the ECO design, run 33). Hold is the tighter side, so a neighbour clock that
  is early at the inputs or late at the outputs costs most.

The resets have no setup budget at the pins. Their wires inside the block are bounded at
8 ns to the synchronisers in functional mode, and at 10 ns to the registers and 50 ns to
the outputs in shift, where they bypass the synchronisers.

Resets and the epoch
--------------------

Each domain has its own reset, asserted low and asynchronously and released through a
two-flop synchroniser inside the block, so the chip needs no reset synchroniser for it.
Both clocks must run for a release to pass.

- ``rst_core_n`` alone clears every core register, the configuration and the flow table,
  holds ``ig_ready`` and ``eg_valid`` low from its assertion, and leaves time not valid
  until the next epoch. The ``clk_ref`` domain keeps running, and an epoch during a core
  reset is lost (the Dargaville-XC specification, section Clocks, resets and modes).
- ``rst_ref_n`` alone clears only the ``clk_ref`` registers, which can only lower the epoch
  level, so it never restarts time and the core keeps running (the Dargaville-XC
  specification, section Epoch crossing).
- In the first cycle after the core synchroniser releases, which is two ``clk_core``
  edges after ``rst_core_n`` rises, the first beat can be taken (the Dargaville-XC
  interface, section Where requests meet). That cycle has slot 0, so ticks start on even
  cycles counted from it (the Dargaville-XC specification, section Time base).

``ref_epoch`` is a pulse of one ``clk_ref`` cycle. The block stretches it into a level high
for two ``clk_ref`` cycles (200 ns), and only the level's rising edge, seen after the core
synchroniser, restarts time. Epochs must be at least four ``clk_ref`` cycles apart. The
synchroniser and the edge detector reset to 1, so a level that is still high when the core
reset ends is ignored. To be sure that the first epoch after a core reset counts, pulse
``ref_epoch`` at least one ``clk_ref`` cycle after ``rst_core_n`` rises.

A start-up therefore runs as follows:

- Both resets are released with both clocks running.
- The outputs are configured with packets on flow 15 of ingress port 0. The block takes
  them and answers on egress port 0 before time is valid.
- Time is started with an epoch or with a write to TIME_LOAD. Each enabled output then
  plays its first sample no sooner than 16 ticks later.

Test
----

The block has full scan with nine chains, stitched by location after placement (the
Dargaville-XC floorplan and clocking notes, section Scan chains). Chains 0 to 7 cut the
``clk_core`` registers into strips from west to east, and each starts and ends near the
south edge. Chain 8 holds the four ``clk_ref`` registers. No chain mixes clocks or needs a
lockup latch. The lengths are those of run 33.

=====  ========  =====  ==========================
Chain  Clock     Flops  ``scan_in``, ``scan_out``
=====  ========  =====  ==========================
0      clk_core  1879   bit 0
1      clk_core  1880   bit 1
2      clk_core  1879   bit 2
3      clk_core  1880   bit 3
4      clk_core  1880   bit 4
5      clk_core  1879   bit 5
6      clk_core  1880   bit 6
7      clk_core  1880   bit 7
8      clk_ref   4      bit 8
=====  ========  =====  ==========================

- ``scan_en`` high selects the chains and opens the clock gates through their test enable.
  Each ``scan_out`` passes an AND with ``scan_en``, so it is low in functional mode.
- ``test_mode`` high bypasses both reset synchronisers, so the reset pins reach the
  registers directly. Both resets must be held high while the chains shift.
- Shift runs at 20 MHz on both clocks (50 ns), with 10 ns at each port for the tester's
  side. Setup slack in shift is 1.721 ns in the frozen design and 1.354 ns in the ECO
  design, and the reset pins' recovery from ``rst_core_n`` 1.503 ns and 1.112 ns, within
  the 10 ns that the constraints give the reset to its pins (run 33).
- A shift simulation of the routed netlist passed through all nine chains (15,041 flops)
  in both designs (run 33).

Only functional mode and shift are constrained. Capture with ``test_mode`` high and
``scan_en`` low was not timed as a separate mode, and no test patterns were generated.

Power and IR drop
-----------------

Power is taken at the typical corner (1.80 V, 25 C) in functional mode, with the activity
of the testbench's sustained workload and extracted wires. The SRAMs count at their typical
view's power with 6 mW added to each, about 10.2 mW an SRAM (81.4 mW for the eight in the
ECO design, runs 13 and 14). Both figures are estimates for that reason.

======  ==============  ==========  ===========  ===========================
Design  Kit             Power (mW)  Clock (mW)   Run
======  ==============  ==========  ===========  ===========================
frozen  installed       193.4       32.2         run 33, release 1.5
ECO     kit update      197.4       33.3         run 33, release 1.5
frozen  installed       194.6       33.6         run 32, release 1.4
ECO     kit update      198.5       34.7         run 32, release 1.4
frozen  installed       192.1       32.5         runs 30 and 31, release 1.3
ECO     kit update      196.1       33.6         runs 30 and 31, release 1.3
frozen  installed       192.6       33.7         run 25, release 1.2
ECO     kit update      196.6       35.0         run 25, release 1.2
frozen  installed       209.3       36.7         run 19, release 1.1
ECO     kit update      213.3       38.0         run 19, release 1.1
frozen  installed       199.9       27.7         run 12, releases 1.0, 1.0.1
ECO     kit update      210.5       35.4         run 13, releases 1.0, 1.0.1
======  ==============  ==========  ===========  ===========================

Release 1.1's clock tree ended in 1,143 clkinv_16, whose inputs added about 9 mW of clock
power on the frozen design. Release 1.2 sized the trees below the taps to their loads and
gated about 3,400 more registers in the RTL. In release 1.5 the clock (tree cells and wires)
takes 32.2 mW and the registers' clock pins and internals 38.2 mW on the frozen design,
against 33.6 and 38.1 mW in release 1.4, 32.5 and 37.9 mW in release 1.3, 33.7 and 39.1 mW
in release 1.2 and 36.7 and 51.0 mW in release 1.1 (``make power-table``, runs 22, 25, 30, 32
and 33). The clock figure stays 4.5 mW above release 1.0's: the 873 cells of the trees below
the taps take 25.8 mW, and the 1,548 gate copies, all sdlclkp_4, take 4.7 mW where release
1.1's 551 took 1.9 mW.

The specification's static drop of 3% per rail is shared between the block and the chip,
because their drops add, so the chip's grid gets what the block leaves. Sign-off feeds
each rail over the full length of its met5 straps, which are the block's supply pins. The
chip's met5 can reach a strap only at its ends, so the second model feeds each strap at its
west and east ends alone (``make ir-edges`` and ``make ir-edges-eco``). Both rest on the
power above and are estimates.

======  ==================================  =======  =======  ==================  ======
Design  Feed                                vccd1    vssd1    Left to the chip    Run
======  ==================================  =======  =======  ==================  ======
frozen  full length of each met5 strap      0.054%   0.055%   2.946%, 2.945%      33
ECO     full length of each met5 strap      0.054%   0.055%   2.946%, 2.945%      33
frozen  west and east ends of each strap    0.396%   0.402%   2.604%, 2.598%      33
ECO     west and east ends of each strap    0.398%   0.404%   2.602%, 2.596%      33
======  ==================================  =======  =======  ==================  ======

At 1.80 V the 3% is 54 mV, of which the frozen design takes 7.12 mV (vccd1) and 7.23 mV
(vssd1) when fed at the strap ends (release 1.4: 7.14 and 7.24 mV). The worst points are the SRAMs of the two middle columns, about 1.3 mm from the
nearer end. The chip must join every strap of both rails at both ends. A chip that joined
the block only along its north and south edges would reach only the outermost strap of
each rail, and a probe of that case dropped 2.5% inside the block (run 15).

Estimates and what was not checked
----------------------------------

- The SRAM has a typical-only timing view, which all corners use with twice the cells'
  derate (0.90 early, 1.10 late). Timing through the SRAMs, in the block and in the
  Liberty views below, is therefore an estimate.
- Power and IR drop rest on the SRAM power described under Power and IR drop.
- DRC treats the SRAMs as black boxes, and the kit's density rules were not run.
- The equivalence check does not look at glitches on clocks and resets.

Kit update
----------

The kit update bans five small cells and raises wire capacitance on all five metal layers. The
ECO design was taken from the frozen routed database on the updated kit. It keeps the
outline, pins, SRAM places and grid. On release 1.5's tree the ECO splits no clock net and
pads no sink driver; its repairs add 137 cells, 136 of them hold buffers, and resize 8
(run 33). Its netlist was proved equal to the RTL (run 33).

===========  ======================================  ====================  ===============
Chip's kit   Database                                Views                 Signed off
===========  ======================================  ====================  ===============
installed    frozen, ``build/flow/6_1_eco.odb``      ``make handoff``      runs 21 to 33
kit update   ECO, ``build/eco/7_1_kit_update.odb``   ``make handoff-eco``  runs 21 to 33
===========  ======================================  ====================  ===============

- Take the frozen database only with the installed kit. On the kit update its latest
  ``clk_core`` sink moves to 3.271 ns (release 1.4: 3.413 ns) with 0.451 ns of skew, within
  the limits, but it was not signed off there (run 33).
- Take the ECO database with the kit update. It was not signed off on the installed kit.
- The frozen flow's last stage, which buffers the ports, is named ``6_1_eco``. It belongs
  to the frozen design and is not the kit update.
- The chip's floorplan and the LEF abstract serve both, but the netlist, SPEF, Liberty,
  SDC and the clock balance must all come from the one database that matches the kit.

Hand-off views
--------------

``make handoff`` writes the frozen design's views to ``build/handoff/``, and
``make handoff-eco`` writes the ECO design's to ``build/handoff/eco/``, the latter with the
updated kit's Liberty and extraction rules. The repository keeps the abstract, the SDCs and
the Liberty views of both in ``views/frozen`` and ``views/eco``, and each sign-off run holds
them equal to the ones that it has just built. The netlists, GDS and SPEF stay out of the
repository, and ``views/manifest.txt`` gives their sizes and SHA-256 sums from the release run.

===========  ==================================  ============================================
View         File                                Content
===========  ==================================  ============================================
GDS          ``dargaville_xc.gds``               full layout with the cells' and SRAMs'
                                                 layouts merged in
LEF          ``dargaville_xc.lef``               abstract with the outline, the signal pins,
                                                 the met5 supply straps as pins, and
                                                 obstructions over the whole outline on li1
                                                 and met1 to met4
netlist      ``dargaville_xc.v``                 gate level with scan, without taps, fill,
                                                 decaps and diodes
SDC          ``<mode>_<corner>.sdc``             the block's constraints for each mode
                                                 (``func``, ``shift``) and corner, standing
                                                 alone
Liberty      ``dargaville_xc_<corner>.lib``      timing model in functional mode, for
                                                 ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
SPEF         ``dargaville_xc_<corner>.spef``     extracted by OpenRCX with the kit's rules
                                                 and cut resistances for the same three
                                                 corners, equal to the sign-off run's
===========  ==================================  ============================================

- Each Liberty view is written in a separate session with one corner loaded. With several
  corners loaded, a fast view would take the slow corner's clock-to-output and hide hold
  misses at the chip's level. The views are written without the clock ports' driving cell,
  so that the chip's own drivers take its place.
- The views' clock-to-output arcs are nominal, and the chip applies its 5% OCV to them as
  to its own cells. Their setup and hold arcs already hold the block's derates, so they are
  not derated again.
- Own checks hold the views to the layout at every run of ``make signoff``: the abstract's
  pins equal the DEF's by name, layer, box and edge, its met5 lies only on the grid straps,
  and its obstructions cover met1 to met4. At each corner, the Liberty view's setup and hold
  at every ``ig_*`` input and clock to output at every ``eg_*`` output, ``ig_ready`` and
  ``eg_ready`` included, lie within 15 ps of the flat routed design with the same SPEF.
  The largest difference was 11.9 ps at ss (7.9 ps at tt, 9.4 ps at ff) on the frozen
  design and 11.7 ps at ss (9.9 ps at tt, 9.8 ps at ff) on the ECO design (run 33). A trial route connects the abstract
  as the chip would, and each SDC is timed in a session that reads nothing of the block's
  but its views (both below).
- The Liberty views cover functional mode only. Shift is timed at the chip's level from the
  netlist and SPEF with the shift SDCs.

Abstract and pin access
~~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks li1 and met1 to met4 over the whole outline, with one rectangle a layer,
because the block's own wiring fills those layers up to its edges. The signal pins lie under
these obstructions on their own layer (``ig_*`` and ``eg_*`` on met3 at the west and east
edges, the south pins on met2), and each pin reaches the block's edge. The router takes an
obstruction over a pin as part of that pin, so the pins are reached from outside the block
on their own layer. They cannot be reached by a via from above, since met4 over them is
blocked too.

We route the abstract as the chip would. A trial top 30 um larger than the block on each
side holds it in R0, with one net from each of the 601 signal pins to a top pin facing it
on the same layer and track, and the router runs global and detailed routing on met1 to
met5. Both designs' abstracts routed with no pin access error and no violation, every net
wired, in 1.0 as in 1.0.1 (runs 17 and 18), so the obstructions are not cut back around
the pins. The same trial refuses an abstract whose pin is set back 1.2 um from the edge
(``make trial-route-bad``).

The trial has no rows, so the router cannot add antenna diodes there. On release 1.5's
abstracts its global route finds 5 (frozen) and 7 (ECO) antenna violations on the trial's
nets, and mends them by moving a stretch of each net to another layer, after which detailed
routing is clean (run 33; release 1.4's found none). The metal that a pin carries inside the
block is given in the abstract (ANTENNAPARTIALMETALAREA), up to 58.7 um2 on ``ig_data[58]``
of both designs. The chip must count that area in its own antenna check
of the net, and may need a diode near the pin.

Constraints for the chip timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints count the port budgets from the mean clock arrival at its
registers through a procedure of the sign-off command's SDC library, which a chip team does
not have. The hand-off SDCs carry the result instead. Each names, in every port delay, the
register that the block's constraints pick on the hand-off netlist and SPEF at that corner
(``-clock clk_core -reference_pin``, and likewise for ``clk_ref``), propagates both clocks and
reads no other file. A comment gives the mean arrival at every corner and the named
register's offset from it.

There is one SDC for each mode and corner. The register nearest the mean differs by corner,
and registers that lie equally near it do not give the same port figures, because the timer
removes the pessimism of the clock path that the named register shares with each port
register. On the frozen design two such registers gave port slacks up to 82 ps apart at tt,
and on the ECO design up to 191 ps at ss, so each corner takes the register that the block's
constraints pick there.

==============  ======================================================================================  =========
Design, corner  ``clk_core`` reference register                                                         Mean (ns)
==============  ======================================================================================  =========
frozen, ss      ``u_config_decoder/time_load_q[27]$_DFF_PP0_/CLK``                                      2.823
frozen, tt      ``u_read_scheduler/g_output[2].u_output/g_term[1].slack_q[2]$_DFFE_PP_/CLK``            1.637
frozen, ff      ``g_output[4].u_output_sequencer/lead_q[27]$_DFF_P_/CLK``                               1.143
ECO, ss         ``u_read_scheduler/g_output[6].u_output/g_term[1].ts_q[19]$_DFFE_PP_/CLK``              2.930
ECO, tt         ``g_output[7].u_read_ahead_buffer/g_half[1].g_entry[1].data_q[5]$_DFF_P_/CLK``          1.698
ECO, ff         ``u_read_scheduler/expired_pulse[9]$_DFF_PP0_/CLK``                                     1.185
==============  ======================================================================================  =========

``clk_ref`` counts from ``u_ref_reset_sync/sync_q$_DFF_PN0_/CLK`` in both designs at every
corner (release 1.2: ``u_ref_reset_sync/meta_q$_DFF_PN0_/CLK``; the four registers lie
within 1 ps of each other). The means are those of the hand-off SPEF, which equals the
sign-off run's extraction on every net (run 33), and the registers those of the views built
from the same layout (run 33).

A chip timer needs only the hand-off netlist, the SPEF and the SDC of one corner, the kit's
Liberty of that corner (the installed kit for the frozen design, the updated kit for the
ECO design) and the SRAM's view. With these alone, each SDC gave the same worst setup and
hold and the same slack at every ``ig_*`` and ``eg_*`` port as the block's own constraints in
the same session, at every corner and in both modes (``make handoff-sdc-check``, runs 17 to
33).

Timed so, the worst setup slack in functional mode at ss is 0.802 ns for the frozen design
and 0.482 ns for the ECO design, and the worst hold slack at ff is 0.097 ns and
0.101 ns (run 33). The functional setup at ss lies 1.8 ps (frozen) and 2.0 ps (ECO) below
the sign-off run's own figure, and every other figure within 1.4 ps of it (release 1.4: 3.4
ps on the frozen design's functional setup, which was not traced). The hand-off SPEF equals
sign-off's on every net, so the differences lie in how the two sessions time the same
parasitics, not in the views' wiring. Release 1.0.1's views gave setup
0.23 to 0.26 ns worse than sign-off because the layout tool's own extractor wrote their SPEF
(run 20). The Liberty views come from the same SPEF.
