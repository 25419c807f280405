Run 19: a designed clock trunk
==============================

Release 1.0.1's tree reached its latest ``clk_core`` sink at 3.469 ns, 31 ps inside the
limit, and 3.661 ns on the updated kit. Its upper nets were 0.9 to 1.4 mm long with two or
more branches on one clkinv_16, which spent 0.92 ns of cell delay on wire load. This run
draws the upper tree in the flow and leaves the tree builder the trees below its taps. The
RTL, the synthesized netlist, the outline, the pins, the SRAM places and the grid are those
of release 1.0.1.

Attempts
--------

Each attempt was taken through routing and the kit-update ECO and timed on the routed
database at ss with the late derate. Attempts 1 and 2 were judged on the layout tool's own
extraction. Attempt 3 was also extracted as the sign-off command extracts (run 20 shows why
the two differ), and so was release 1.0.1's layout for the baseline.

==========================  ================================  ==========================================  ===================
Attempt                     Installed kit: latest, skew (ns)  Updated kit, before the ECO: latest, skew   Result
==========================  ================================  ==========================================  ===================
1.0.1, tool's extraction    3.377, 0.308                      3.557, 0.338                                baseline
1: H trunk, trees below     3.288, 0.617                      3.410, 0.623                                skew over the limit
2: taps balanced at place   3.332, 0.452                      3.472, 0.485                                later than 1
3: taps balanced at route   3.274, 0.389                      3.398, 0.406                                kept
1.0.1, sign-off extraction  3.469, 0.326                      3.661, 0.381                                baseline
3, sign-off extraction      3.198, 0.365                      3.312, 0.368                                kept
==========================  ================================  ==========================================  ===================

1. An H of clkinv_16 from the pin to sixteen taps, each branch with its own inverter and no
   net over 0.54 mm, routed on met3 and met4 with twice the width and spacing. The tree
   builder built one tree on each tap's net from clkinv_16 alone. The trunk reached the taps'
   nets at 1.92 ns. The trees below took 0.76 to 1.43 ns by the builder's own estimate, the
   sparse middle columns least, and the skew rose to 0.617 ns, over the 0.6 ns limit.
2. Each tap took the delay that brought its latest sink nearest to the latest tap's: its
   driver at full or half size, with or without a clkbuf_16 behind it, judged on the
   placement's estimate. Skew fell to 0.452 ns, but the padded sparse taps came out up to
   0.29 ns later than that estimate once routed, twice the rise of the dense taps, because
   their trees' long nets are short in it, and the latest sink moved later.
3. The same balance judged at global route, with the delay each choice adds measured on the
   placement's estimate and 30 ps of margin, and leaf clusters of 32 sinks in place of 24.
   Nine taps took the half-size driver and two the buffer.

Ideas judged at the tree on the placement's estimate and dropped before routing:

==============================================================  ===========  =========
Idea                                                            Latest (ns)  Skew (ns)
==============================================================  ===========  =========
Release 1.0.1's tree                                            3.298        0.214
Tree builder alone with clkbuf_16 and clkinv_16, 0.45 mm apart  4.072        0.235
clkinv_16 at the root, a tap inverter, cells of size 8 and 16   3.387        0.839
clkbuf_16 at the root, trees from clkbuf_16 and clkinv_16       3.192        0.758
Attempt 1: trees from clkinv_16 alone                           3.142        0.689
32 taps, each sink on its nearest tap                           3.669        1.727
16 taps with equal numbers of sinks                             3.301        0.734
==============================================================  ===========  =========

The clkinv_16 at the root loaded the port's driving cell with 0.046 pF and took 0.27 ns of
port delay against 0.08 ns with a clkbuf_16. The 32 taps gave trees with up to 0.6 ns of
skew inside one tap, by the builder's own estimate. Dealing the sinks out evenly widened
the sparse taps' regions, and the dense taps' trees did not get faster.

Result
------

Attempt 3 is release 1.1's tree. It improves insertion on both kits and meets every limit
and the skew aim on both designs. Own checks on this build (``make clock``, ``clock-table``,
``equiv``, ``scan-shift``, ``hold-buffers``, ``utilization``, ``xcheck``, ``eco-bounds``), with
the hand-off SPEFs, which equal the sign-off run's extraction (run 20):

===========================================  =============  ===========  ============
Figure                                       Release 1.0.1  Release 1.1  Aim or limit
===========================================  =============  ===========  ============
Latest sink, frozen, ss                      3.469 ns       3.198 ns     3.2 ns aim
Skew, frozen                                 0.326 ns       0.365 ns     0.45 ns aim
Latest sink, frozen tree on the updated kit  3.661 ns       3.312 ns     3.5 ns aim
Clock pin slew at tt, same                   153.8 ps       136.3 ps     145 ps aim
Latest sink, ECO design                      3.396 ns       3.312 ns     3.2 ns aim
Skew, ECO design                             0.507 ns       0.368 ns     0.45 ns aim
Clock cells added by the ECO                 about 750      0
ECO's changed cells besides banned ones      0.75%          0.01%        8% limit
Hold buffers, share of cell area             0.14%          0.09%        1% aim
Equivalence with the RTL                     955 points     955 points
Scan chains and flops                        9, 15,265      9, 15,265
===========================================  =============  ===========  ============

The sign-off command's placement, routing, power, parasitics, slack, electrical, clocks and
constrained checks passed on both designs (``--only``, figures recorded into
``runs/signoff.csv``); its other checks were left to the release run:

================================  ============  ============  ============  ============
Sign-off figure                   1.0.1 frozen  1.1 frozen    1.0.1 ECO     1.1 ECO
================================  ============  ============  ============  ============
Worst setup, func at ss (ns)      +1.006        +1.190        +0.469        +0.699
Worst hold at ff (ns)             +0.083        +0.067        +0.051        +0.072
Total power (mW)                  199.9         209.3         210.5         213.3
Clock power (mW)                  27.7          36.7          35.4          38.0
Cell area (um2)                   1,080,008     1,105,983     1,089,658     1,106,028
Wire length (m)                   9.379         9.439         9.395         9.439
================================  ============  ============  ============  ============

The frozen design's power is 4.7% above release 1.0's, against an aim of 2%. The trees below
the taps are built from 1,143 clkinv_16, whose inputs add about 46 pF to the clock nets
(about 11 mW at 75 MHz and 1.8 V), where release 1.0's tree ended in 401 buf_12 with small
inputs.

The figures on the updated kit come from ``make kit-frozen-clock``, which extracts the frozen
layout with the updated kit's rules as sign-off extracts and times it with the updated
Liberty. Its clock pin slew is the largest of both edges over all register and SRAM clock
pins at tt. It failed on release 1.0.1's layout, whose bank 0 ``clk0`` sees 153.8 ps (run 13
gave 148.9 ps over the register pins alone), and passed on release 1.1's.

The trunk costs three met3 or met4 tracks a wire. Global route overflow into the held-back
share was 183 gcell edges (release 1.0.1: 172) in the same places around the read scheduler,
none over the full capacity (``runs/congestion.png``). The clock's routed wires are in
``runs/clock.png``.

Failed or unchecked: the ECO design misses the 3.2 ns aim by 112 ps, and the frozen design
misses the power aim by 2.7 points. The first build of
attempt 3 named a pad buffer and its net alike, which the sign-off command's netlist reader
refused; the net was renamed and the layout did not change.
