Run 29: the core reset's data loads, the tap balance and the ECO's clock steps
=============================================================================

The RTL of commit d5360b4 left the layout of commit 4a6178e with 0.048 ns of setup on the
routed design and -0.461 ns on the kit-update ECO, whose latest clk_core sink came to
3.515 ns. Every build below ran on 8 threads from the same synthesis. Setup and hold are the
flow's own figures at ss and ff, and the ECO's are its own timing on the updated kit.

Cause
-----

The worst frozen paths ran from the core reset synchroniser to ``ig_ready[2]``, ``[3]`` and
``[4]``. The synchronised reset is data as well as reset. It gates ``ig_ready`` and
``accept`` in every aligner (9 pins) and the enables of the configuration decoder's clock
gates (82 pins), and it shared one net with the 2,556 reset pins. Synthesis gave that net a
tree 11 buffers deep, and the repairs took it to 29. The aligners' gates at the west edge hung
21 and 22 buffers down a chain that climbs from the synchroniser at the south edge to
y = 1,525 um and comes back down to the port rows::

   u_core_reset_sync/sync_q/Q   3.796
   _27423_/X (mux2_4)           4.193    synchroniser bypass
   load_slew21682 ... 50973     8.994    17 buffers, buf_8 and buf_12
   rebuffer14779, 14739         9.673
   _27427_/X (o31a_4)           9.929
   ig_ready[3]                 10.240    required 10.454, slack 0.214 (route)

Every stage timed these paths, but no repair could mend them, since each one only resizes
along the chain. In the ECO the routed repair reached -0.200 ns on ``ig_ready[3]``, ended its
round at -0.418 ns after routing, and took the whole round back for too little gain. The
scheduler and flow table paths, which the updated kit had taken to -0.461 ns, were therefore
never repaired.

The ECO's latest sink follows from the tap balance at global route, which delays every tap to
the latest one. That was ``trunk0100`` at 3.289 ns, 0.048 ns after the next tap and 0.14 ns
or more after the rest. Its latest sinks sit below two inverters that the tree stage had sized
down to clkinv_4 on the placement's estimate. On the updated kit the taps grew by 0.10 to
0.29 ns, and the taps slowed with a half-size driver grew the most. ``trunk0011``, balanced to
3.209 ns, came to 3.500 ns, past the latest tap itself (3.472 ns). The ECO's splits, judged on
the placement's estimate, then made the latest sink later once their nets were routed.

Fixes
-----

- ``flow/repair.tcl``: before the placement's repair, the 202 synthesis buffers of the core
  reset are taken out. The reset pins hang on one inverter behind the bypass mux, and the data
  loads of each side on a copy of the mux, with an inverter for the loads that take the reset
  inverted. Repair then buffers each net afresh.
- ``tools/routed_repair.tcl`` and ``eco/kit_update.tcl``: the ECO's routed repair keeps
  0.15 ns of setup in hand.
- ``flow/global_route.tcl``: before the balance, each tree cell on the way to the latest
  tap's latest sink is tried one size up and kept where the tap comes earlier on the routed
  wires.
- ``flow/settings.tcl``: a balanced tap ends 0.10 ns ahead of the latest tap, not 0.03 ns.
- ``eco/kit_update.tcl``: the ECO splits tree nets only where the frozen tree ends past
  3.5 ns on the updated kit.

With the reset fix the path reads::

   u_core_reset_sync/sync_q/Q       3.601
   _27423__west_data/X (mux2_4)     4.296
   reset_west_data_inverter/Y       4.719
   rebuffer24075/Y                  5.368
   ig_ready[1]                      7.80     required 10.32, slack 2.52 (routed design)

Figures
-------

Column A is commit 4a6178e, B adds the data loads' nets and the ECO's margin (aa588a5), C the
latest-tap sizing (6225ccb), D the tap margin and the split rule (876452e), and E the reset
pins' own net (9f77e27).

=========================================  =========  =========  =========  =========  =========
Figure                                     A          B          C          D          E
=========================================  =========  =========  =========  =========  =========
Setup WNS at the tree                      0.570      0.495      0.495      0.495      0.596
Setup WNS at global route                  0.170      0.846      0.852      0.901      0.824
Setup WNS at route                         0.214      0.790      0.818      0.809      0.838
Setup WNS, routed design                   0.048      0.790      0.820      0.016      0.808
Worst ``ig_ready``, routed design          0.048      2.52       not read   not read   2.69
Hold WNS: tree, route, routed design       0.095,     0.101,     0.101,     0.101,     0.100,
                                           0.065,     0.107,     0.108,     0.073,     0.067,
                                           0.107      0.108      0.108      0.111      0.072
Global route overflow, held-back share     156        133        133        133        124
Router violations, frozen and ECO          0, 0       0, 0       0, 0       0, 0       0, 0
Tap target at global route                 3.261      3.289      3.257      3.257      3.221
ECO setup WNS before its repair            -0.335     0.050      0.025      -0.291     0.063
ECO setup WNS                              -0.461     0.168      0.153      -0.145     0.159
ECO hold WNS                               0.085      0.112      0.102      0.112      0.113
ECO latest sink, before the clock steps    3.515      3.524      3.500      3.489      3.463
ECO latest sink                            3.515      3.525      3.552      3.489      3.463
ECO skew                                   0.419      0.421      0.429      0.441      0.397
ECO tree splits and padded sink drivers    6, 14      7, 2       8, 137     0, 19      0, 0
=========================================  =========  =========  =========  =========  =========

In D a diode on the reset pins' chain ended 0.016 ns inside the 10 ns bound that the flow
gives the reset in shift mode (9.984 ns), and 0.145 ns past it on the ECO, while clk_core read
0.810 and 0.151 ns. In E the reset pins' worst recovery within that bound is 0.808 ns on the
routed design and 0.391 ns on the ECO, and the ECO's other groups read 0.159 ns (clk_core) and
0.756 ns (the data paths in the same bound).

The tree stage's table of E, which the latest-tap sizing and the tap margin do not change::

   clock     sinks    count  min (ns)  max (ns) skew (ns)
   clk_core  sram        16     2.511     3.002     0.491
   clk_core  flop      9669     2.485     3.114     0.630
   clk_core  gated     5288     2.535     3.121     0.586
   clk_ref   flop         4     0.296     0.296     0.000

It read 2.391 to 3.136 ns in A and 2.441 to 3.099 ns in B to D. From the tree stage to the
ECO's GDS a build takes 5.5 to 6 min, 8 min from the floorplan, and the ECO alone under a minute
before its GDS.

Tried and dropped
-----------------

On layout C, whose frozen tree read 3.500 ns on the updated kit before the ECO's clock steps:

======================================================  ==============  ==========  ==========
ECO clock step                                          Splits, pads    Latest      Skew
======================================================  ==============  ==========  ==========
Splits from 3.40 ns, as before                          8, 137          3.552       0.429
A round that leaves the latest later is taken back      0, 245          3.578       0.434
Splits from 3.50 ns                                     1, 136          3.551       0.428
No splits                                               0, 18           3.500       0.463
======================================================  ==============  ==========  ==========

Joining the splits back and routing their nets again did not restore the old wires, so the
round that was taken back ended later still. The split step has not gained on any layout of
this RTL.

Open
----

- The ECO's latest sink is 3.463 ns, inside the 3.5 ns limit but 13 ps past the 3.45 ns that
  the kit update should leave. The frozen tree on the updated kit sets it, and every tap now
  lies within 0.1 ns of the target.
- Repair still buffers the 2,556 reset pins as a chain (44 buffers in E, 29 before), so their
  arrival moves by tenths of a nanosecond from one build to the next, close to the 10 ns
  bound of shift mode. A tree built for the reset net is the next step.
- The sign-off command was not run, so the ECO's latest sink is its own timing, not the
  sign-off extraction's. Scan shift, the unknown-output run and the hold-buffer count were
  not repeated on the new netlist. E's placed netlist was proved equal to the RTL over 1,366
  compare points (58 s).

Sign-off timing
---------------

On commit c648ce0, whose layout repeats column E's figures exactly, the sign-off command's
slack check passed on both designs::

   dargaville_xc       PASS  slack  45 of 45 items passed, 370 s
                       figures: setup_slack_ns=0.69656 hold_slack_ns=0.065389
   dargaville_xc_eco   PASS  slack  45 of 45 items passed, 336 s
                       figures: setup_slack_ns=0.46813 hold_slack_ns=0.098843

On commit f11de81, whose layout differs from it only in the supply pins of the reset net's
five new cells, the own scan shift check passed (9 chains, 14,961 flops), no control output
was unknown after reset, and the routed netlist proved equal to the RTL (1,366 compare
points). The flow check of that commit's placed design found those 20 supply pins
unconnected, which c648ce0 mends, and CI then passed on it. The rest of the sign-off was not
run.

