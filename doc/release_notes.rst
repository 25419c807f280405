Dargaville-XC release notes
===========================

Release 1.5
-----------

Release 1.5 is commit a304cec. One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean
checkout of it gave SIGNOFF PASS for ``dargaville_xc`` (30 passed, 69.1 min,
29.7 GiB) and ``dargaville_xc_eco`` (31 passed, 67.8 min, 32.8 GiB), and every
own check passed, in 2 h 17 min (run 33). The testbench and its SRAM model are those of
release 1.4, unchanged.

Release 1.5 repairs one fault of release 1.4's RTL: a port stopped taking beats for good
when another port's writes of the same flow carried high water past its pending writes.
Another port's header at the flow's next timestamp, before high water reached it, continued
the run, so two ports' bursts wrote it at once; and a burst outside every run moved high
water through its completions. The pending writes that high water passed by 96 or more read
as far ahead on their low eight bits, were held with nothing to release them, and filled the
store. The outline, the pins, the SRAM places, the power grid, the clock trunk's plan and the
flow's stages are those of release 1.4. The RTL, the netlists, SPEF, Liberty views, SDCs and
GDS of both designs change, and so do the abstracts' antenna figures.

What changed
~~~~~~~~~~~~

- Each flow keeps an ended bit, set by an end event and cleared by a header event. A header
  continues the run only at the flow's next timestamp with the bit set, so a header while a
  burst of the run is open, on any port, or after a burst that a header cut short starts a
  new run. Every timestamp of a run is written by one write, and the pending writes of a run
  always lie above high water. The earlier test of a header at or below high water goes,
  since the ended bit covers it. A header repeated after a cut burst, on the same port, now
  always starts a new run; release 1.4 continued the run when nothing of the cut burst had
  been counted yet.
- Each write carries whether it belongs to its flow's run, and the ring banks send a
  completion only for such a write, so a burst outside every run never moves high water.
- The specification (sections Ingress and Flow table), the interface specification (section
  Where requests meet) and the reference model state these rules.
- Bench cases: three phases after the runs case. second_port_run and orphan_high_water play
  the two overlaps (a second port's header of the flow two cycles after the first port's, and
  one in the same cycle from a lower port), and fail on release 1.4's RTL; cut_resend cuts a
  burst of flow 14 and sends it again from its header's timestamp, for a mutant of the ended
  bit that no case caught. The random case keeps its stimulus and seed; its expected file
  follows the new rules. The write path bench models the ended bit and the completions of
  writes of a run, checks each offer's own bit and plays both overlaps.

Figures beside releases 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ============  ============  ============
Figure                                            1.3           1.4           1.5
================================================  ============  ============  ============
Power, frozen and ECO (mW)                        192.1, 196.1  194.6, 198.5  193.4, 197.4
Clock power, frozen and ECO (mW)                  32.5, 33.6    33.6, 34.7    32.2, 33.3
Latest clock sink, frozen, ss (ns)                3.259         3.296         3.164
Skew, frozen (ns)                                 0.386         0.432         0.447
Latest clock sink, frozen tree, updated kit (ns)  3.383         3.413         3.271
Clock pin slew, same, tt (ps)                     128.0         126.0         129.3
Latest clock sink, ECO design (ns)                3.383         3.413         3.271
Skew, ECO design (ns)                             0.397         0.433         0.451
Worst setup, func, ss, frozen and ECO (ns)        0.859, 0.468  0.557, 0.361  0.803, 0.484
Setup proper, shift, ss, frozen and ECO (ns)      1.357, 0.951  1.804, 1.444  1.721, 1.354
Worst recovery, shift, ss, frozen and ECO (ns)    0.697, 0.471  0.883, 0.577  1.503, 1.112
Worst hold, ff, frozen and ECO (ns)               0.065, 0.099  0.102, 0.104  0.097, 0.101
ECO's changed cells besides banned ones           0.30%         0.47%         0.13%
Hold buffers, share of cell area                  0.11%         0.37%         0.14%
Cells synthesized                                 88,096        87,312        86,906
Starting utilization                              45.00%        44.93%        44.92%
================================================  ============  ============  ============

The 1.5 figures come from run 33. Worse than release 1.4, and listed as misses: both skews
(the ECO design's misses the 0.45 ns aim by 1 ps), the clock pin slew on the updated kit,
the worst hold of both designs (by 5 and 3 ps), shift setup proper (by 83 and 90 ps), and the
frozen Liberty view at ss (within 11.9 ps of the flat design, against 11.5 ps).

Open items
~~~~~~~~~~

- The 3.2 ns insertion aim is met on the frozen design (3.164 ns) and missed on the ECO
  design (3.271 ns); the ECO design's skew (0.451 ns) misses the 0.45 ns aim by 1 ps.
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed by 8.4 and 2.4 mW.
- Worst setup is 0.803 ns (frozen) and 0.484 ns (ECO), on the path from the time base's slot
  counter to a ring bank's write register.
- Two ports carrying one flow at once remain unsupported; a read that a new run of its flow
  overtakes is dropped even when no write of the new run reaches its row; two held writes of
  other flows can hold back a third on the same port until one is released; a flow sent
  faster than a sample a tick can still lower ``ig_ready``; mutant 91 (an arbiter comparison
  bit) survives and is not traced, and survivor 22 cannot show at its port.
- Release 1.0's other open items stand: SRAM timing, power and IR from a typical-only view,
  DRC with the SRAMs as black boxes and no density rules, the equivalence check's clock
  gate and pulse assumptions, and Liberty views for functional mode only.

Release 1.4
-----------

Release 1.4 is commit 9921cd7. One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean
checkout of it gave SIGNOFF PASS for ``dargaville_xc`` (30 passed, 64.3 min,
29.9 GiB) and ``dargaville_xc_eco`` (31 passed, 62.9 min, 33.7 GiB), and every
own check passed, in 2 h 7 min (run 32). The testbench and its SRAM model are those of
release 1.3, unchanged.

Release 1.4 repairs one fault of release 1.3's RTL: a port stopped taking beats for good
after another port started a new run of a flow whose burst it had open. Its later writes of
that flow were judged against a run they did not belong to, were held with nothing to
release them, filled the pending store and kept ``ig_ready`` low, so every flow on the port
stopped. The outline, the pins, the SRAM places, the power grid, the clock trunk's plan and
the flow's stages are those of release 1.3. The RTL, the netlists, SPEF, Liberty views,
SDCs and GDS of both designs change, and so do the abstracts' antenna figures.

What changed
~~~~~~~~~~~~

- A burst belongs to its flow's run from the cycle in which its header event takes effect
  until another port starts a new run of the flow. A burst whose header event a higher
  port's event of the same flow beats belongs to no run. Only writes of the run are held by
  the write lead, and the end of a burst that belongs to no run sends no end event, so it
  never moves the flow's next timestamp. The flow table tells each port whether its event
  took effect, and each pending write records whether it belongs to the run. Only two ports
  carrying one flow at once bring a burst outside every run about, and no write waits in a
  store for good. The specification (sections Ingress and Flow table), the interface
  specification (section Where requests meet) and the reference model state these rules.
- Bench cases: a phase ``shared_flow`` after the runs case plays the two overlaps (a new run
  on another port three cycles into a burst, and two headers of one flow in one cycle), and
  fails on release 1.3's RTL; a phase ``fast_move`` after the epoch case holds writes of a
  run that moved to a faster port, since no other case holds a write now. The random case
  takes seed 12, which release 1.3's model could not decide, and fails on release 1.3's RTL.
  The write path bench models run ownership and fails when any store is not empty after
  1,000 idle cycles.
- Routed ECO stage of the frozen flow: a net whose nearest load lies over 1,200 um from its
  driver and whose slowest load sees over 0.9 ns at the slow corner on the router's
  extraction gets a buffer halfway to its loads. Three nets get one; the worst of them had
  broken the slow corner's transition limit at sign-off (1.6 ns against 1.5 ns).

Figures beside releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ============  ============  ============
Figure                                            1.2           1.3           1.4
================================================  ============  ============  ============
Power, frozen and ECO (mW)                        192.6, 196.6  192.1, 196.1  194.6, 198.5
Clock power, frozen and ECO (mW)                  33.7, 35.0    32.5, 33.6    33.6, 34.7
Latest clock sink, frozen, ss (ns)                3.192         3.259         3.296
Skew, frozen (ns)                                 0.433         0.386         0.432
Latest clock sink, frozen tree, updated kit (ns)  3.315         3.383         3.413
Clock pin slew, same, tt (ps)                     120.0         128.0         126.0
Latest clock sink, ECO design (ns)                3.315         3.383         3.413
Skew, ECO design (ns)                             0.416         0.397         0.433
Worst setup, func, ss, frozen and ECO (ns)        0.974, 0.622  0.859, 0.468  0.557, 0.361
Worst recovery, shift, ss, frozen and ECO (ns)    not listed    0.697, 0.471  0.883, 0.577
Worst hold, ff, frozen and ECO (ns)               0.060, 0.064  0.065, 0.099  0.102, 0.104
ECO's changed cells besides banned ones           0.04%         0.30%         0.47%
Hold buffers, share of cell area                  0.14%         0.11%         0.37%
Cells synthesized                                 81,285        88,096        87,312
Starting utilization                              44.57%        45.00%        44.93%
================================================  ============  ============  ============

The 1.4 figures come from run 32.

Open items
~~~~~~~~~~

- The 3.2 ns insertion aim is missed on both designs: 3.296 ns on the frozen design, whose
  latest sink lies behind ten levels of the east tap's tree, and 3.413 ns on the ECO design.
- Worst setup fell to 0.557 ns (frozen) and 0.361 ns (ECO), on the path from the time base's
  slot counter to a ring bank's write data register; the reset pins' recovery in shift mode,
  still buffered as a chain, follows at 0.883 and 0.577 ns.
- The ECO changes 0.47% of the standard cells (release 1.3: 0.30%), most of them 327
  resized cells; the frozen design's hold buffers grew to 0.37% of cell area (release 1.3:
  0.11%).
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed by 9.6 and 3.5 mW.
- The hand-off SDCs lie 3.4 ps below sign-off's own timing on the frozen design's functional
  setup at ss (release 1.3: 6.3 ps above); not traced.
- Two ports carrying one flow at once remain unsupported; a read that a new run of its flow
  overtakes is dropped even when no write of the new run reaches its row; two held writes of
  other flows can hold back a third on the same port until one is released; a flow sent
  faster than a sample a tick can still lower ``ig_ready``; mutant 91 (an arbiter comparison
  bit) survives and is not traced, and survivor 22 cannot show at its port.
- Release 1.0's other open items stand: SRAM timing, power and IR from a typical-only view,
  DRC with the SRAMs as black boxes and no density rules, the equivalence check's clock
  gate and pulse assumptions, and Liberty views for functional mode only.

Release 1.3
-----------

Release 1.3 is commit 81c79bc. One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean
checkout of it gave SIGNOFF PASS for ``dargaville_xc`` (31 passed, 51.0 min,
31.5 GiB) and ``dargaville_xc_eco`` (32 passed, 54.6 min, 32.9 GiB), and every
own check passed, in 1 h 46 min (run 31). The testbench and its SRAM model are those of
release 1.2, unchanged; the twelve bench cases keep their stimulus up to the phases that
release 1.3 appends, except the random case (below).

Release 1.3 repairs three faults of release 1.2's RTL with legal input, which lost or
misplayed samples or lowered ``ig_ready`` where the interface promises that it stays high.
The outline, the pins, the SRAM places, the power grid and the clock trunk's plan are those
of release 1.2. The RTL, the netlists, SPEF, Liberty views, SDCs and GDS of both designs
change, and so do the abstracts' antenna figures.

What changed
~~~~~~~~~~~~

- A start written while a stopped output still has its last sample to play starts the new
  run cleanly: ``running`` stays low while the start is pending, so the stopped run's fetch
  state no longer takes part in selection under the new read generation.
- Each ingress port holds six pending writes, where release 1.2 held five, so one full-rate
  flow whose headers move a sample to the second cycle of its tick never lowers
  ``ig_ready``.
- Writes, completions and reads in flight are kept to their run. A new run drops its flow's
  pending writes on every port and discards its completions for two more cycles; a write
  more than 32 timestamps past its flow's high water is held and the port tries the next
  oldest write for the bank; the written mask is 32 wide and high water moves at most two a
  cycle; a header at or below high water starts a new run; a read that a new run of its flow
  overtakes is dropped at the crossbar and counted as late. RUN_MAX is 208, 48 timestamps
  short of the ring, of which writes in flight reach 42. Writes carry the low eight bits of
  their timestamp. The specification (sections Ingress, Flow table and Read path), the
  interface specification and the reference model state these rules.
- Six scenarios, one for each fault, run as phases after a core reset at the end of five
  bench runs. Each fails on release 1.2's RTL and passes on release 1.3's. The random case
  takes the stimulus of seed 20 in place of seed 16, which the repaired model can no longer
  decide, and the case generator refuses a seed whose stimulus waits on a paced beat, as the
  testbench does. The expected files of clustered, epoch, runs, the random case and the five
  runs with phases changed (run 28).
- The four unit testbenches run in ``make verify`` and so in CI.
- Clock tree: every gate copy is an sdlclkp_4 that the tree builder may not resize; a tree
  cell that drives several clkinv_16 with a slow slew near its tap's latest sinks gets a copy
  for half of its loads; the tree builder no longer repairs data paths; at global route, the
  latest tap's cells are tried a size up before the balance, and a balanced tap ends 0.10 ns
  ahead of the latest (runs 27 to 29).
- Reset net: the synchronised core reset's synthesis buffers are taken out before the
  placement's repair, and its reset pins and each side's data loads (``ig_ready``, accept,
  the configuration decoder's gate enables) get nets of their own, so repair buffers each
  afresh (run 29).
- Kit-update ECO: the routed repair keeps 0.15 ns of setup in hand, and tree nets are split
  only where the frozen tree ends past 3.5 ns on the updated kit. On release 1.3 it splits and
  pads nothing.

Figures beside releases 1.2 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ============  ============  ============
Figure                                            1.1           1.2           1.3
================================================  ============  ============  ============
Power, frozen and ECO (mW)                        209.3, 213.3  192.6, 196.6  192.1, 196.1
Clock power, frozen and ECO (mW)                  36.7, 38.0    33.7, 35.0    32.5, 33.6
Latest clock sink, frozen, ss (ns)                3.198         3.192         3.259
Skew, frozen (ns)                                 0.365         0.433         0.386
Latest clock sink, frozen tree, updated kit (ns)  3.312         3.315         3.383
Clock pin slew, same, tt (ps)                     136.3         120.0         128.0
Latest clock sink, ECO design (ns)                3.312         3.315         3.383
Skew, ECO design (ns)                             0.368         0.416         0.397
Worst setup, func, ss, frozen and ECO (ns)        1.190, 0.699  0.974, 0.622  0.859, 0.468
Worst recovery, shift, ss, frozen and ECO (ns)    not listed    not listed    0.697, 0.471
Worst hold, ff, frozen and ECO (ns)               0.067, 0.072  0.060, 0.064  0.065, 0.099
ECO's changed cells besides banned ones           0.01%         0.04%         0.30%
Hold buffers, share of cell area                  0.09%         0.14%         0.11%
Cells synthesized                                 81,663        81,285        88,096
Starting utilization                              44.94%        44.57%        45.00%
================================================  ============  ============  ============

The 1.3 figures come from run 31, which repeated run 30's.

Open items
~~~~~~~~~~

- The 3.2 ns insertion aim is missed on both designs: the frozen design's latest sink, a
  read-ahead entry behind a gate copy in column 6, arrives at 3.259 ns, and the ECO design's
  at 3.383 ns, 117 ps inside the limit. On that path the gate copy takes 0.46 ns, behind
  the root, the trunk's six inverters and two levels of the tap's tree.
- The reset pins' recovery in shift mode, where the reset bypasses its synchroniser, is now
  the worst setup-side figure of both designs (0.697 and 0.471 ns): repair still buffers the
  2,556 reset pins as a chain.
- The ECO changes 0.30% of the standard cells (release 1.2: 0.04%), most of them the 288
  hold buffers that its hold repair adds on the updated kit.
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed by 7.1 and 1.1 mW.
- A read that a new run of its flow overtakes is dropped even when no write of the new run
  reaches its row; two held writes of other flows can hold back a third on the same port; a
  flow sent faster than a sample a tick can still lower ``ig_ready``; mutant 91 (an arbiter
  comparison bit) survives and is not traced.
- Release 1.0's other open items stand: SRAM timing, power and IR from a typical-only view,
  DRC with the SRAMs as black boxes and no density rules, the equivalence check's clock
  gate and pulse assumptions, and Liberty views for functional mode only.

Release 1.2
-----------

Release 1.2 is commit 98ff790. One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean
checkout of it gave SIGNOFF PASS for ``dargaville_xc`` (31 passed, 112.7 min, 28.8 GiB) and
``dargaville_xc_eco`` (32 passed, 112.8 min, 33.5 GiB), and every own check passed, in
3 h 45 min (run 26). The testbench, its SRAM model and the twelve bench cases are those of
release 1.1, unchanged.

Release 1.2 recovers power on both designs without giving back release 1.1's clock, timing
or hand-off gains. The outline, the pins, the SRAM places, the power grid and the clock
trunk are those of release 1.1. The RTL, the netlists, SPEF, Liberty views, SDCs and GDS of
both designs change; the abstracts change only in antenna figures.

What changed
~~~~~~~~~~~~

- The trees below the sixteen clock taps are sized to their loads: after the tree builder,
  each tree cell takes the smallest of clkinv_4, clkinv_8 and clkinv_16 that keeps its
  slew within 0.18 ns at ss and its tap's registers within the arrivals that the builder
  gave them. Gate copies start at sdlclkp_2, and no clock cell of size 1 is used. The tap
  balance at global route can also take a tap's first tree cells a size down. 985 tree
  cells in place of 1,119 clkinv_16 take 27.3 mW in place of 33.2 mW.
- The RTL puts clock gates in front of the configuration decoder's event counters, the
  egress framer FIFO entries, each flow's next timestamp and high water, and the output
  sequencers' term and header timestamps. 5,288 registers (34.6%) now sit behind 1,617
  copies of 202 gates, against 1,848 behind 551 copies of 65 (Dargaville-XC specification,
  section Clocks, resets and modes). The bench gives the same port traces on every run.
- The global-route setup repair aims at 1.1 ns on failing paths alone. Calibrating the
  global-route estimate to sign-off's extraction per layer was tried and dropped (run 23).
- ``make power-table`` splits a sign-off run's power by unit, by kind and by clock gate,
  and runs at the end of each design's sign-off.
- The own scan shift check reads bufinv cells as inverters; the repair had put one on a
  chain, which the check could not follow.

Figures beside releases 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ============  ============  ============
Figure                                            1.0           1.1           1.2
================================================  ============  ============  ============
Power, frozen and ECO (mW)                        199.9, 210.5  209.3, 213.3  192.6, 196.6
Clock power, frozen and ECO (mW)                  27.7, 35.4    36.7, 38.0    33.7, 35.0
Latest clock sink, frozen, ss (ns)                3.469         3.198         3.192
Skew, frozen (ns)                                 0.326         0.365         0.433
Latest clock sink, frozen tree, updated kit (ns)  3.661         3.312         3.315
Clock pin slew, same, tt (ps)                     153.8         136.3         120.0
Latest clock sink, ECO design (ns)                3.396         3.312         3.315
Skew, ECO design (ns)                             0.507         0.368         0.416
Worst setup, func, ss, frozen and ECO (ns)        1.006, 0.469  1.190, 0.699  0.974, 0.622
Worst hold, ff, frozen and ECO (ns)               0.083, 0.051  0.067, 0.072  0.060, 0.064
ECO's changed cells besides banned ones           0.75%         0.01%         0.04%
Hold buffers, share of cell area                  0.14%         0.09%         0.14%
Cells synthesized                                 81,663        81,663        81,285
================================================  ============  ============  ============

The 1.2 figures come from run 26, which repeated run 25's; 1.0's clock figures are those of
release 1.0.1's records, which kept 1.0's layout.

Open items
~~~~~~~~~~

- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed by 7.6 and 1.6 mW. The
  aligner entries, clocked every cycle with their enable high on 8.7% of cycles, hold about
  10.5 mW of clock-pin power, and gating them too would take the starting utilization below
  its check's floor on the fixed outline. Most gate copies need sdlclkp_4 (4.8 mW in all),
  and each tap's latest branch keeps clkinv_16. One attempt was built (run 25).
- Skew rose from 0.365 to 0.433 ns on the frozen design, within the 0.45 ns aim. The frozen
  tree on the updated kit, before the ECO, has 0.459 ns; the ECO brings it to 0.416 ns.
- The frozen design's setup margin fell from +1.190 to +0.974 ns, above the +0.8 ns bar.
- The ECO design's latest clock sink misses the 3.2 ns aim by 115 ps.
- Release 1.0's other open items stand: SRAM timing, power and IR from a typical-only view,
  DRC with the SRAMs as black boxes and no density rules, the equivalence check's clock
  gate and pulse assumptions, and Liberty views for functional mode only.

Release 1.1
-----------

Release 1.1 is commit 97ae869. One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean
checkout of it gave SIGNOFF PASS for ``dargaville_xc`` (31 passed, 106.6 min, 29.6 GiB) and
``dargaville_xc_eco`` (32 passed, 126.0 min, 32.2 GiB), and every own check passed, in
3 h 53 min (run 21).

Release 1.1 redesigns the upper clock tree for margin on both kits and takes the hand-off
SPEF from the extraction that the block was signed off with. The RTL, the synthesized
netlist, the outline, the pins, the SRAM places and the power grid are those of release
1.0.1. The netlists, SPEF, Liberty views, SDCs and GDS of both designs change with the tree.

What changed
~~~~~~~~~~~~

- The upper clock tree is an H drawn by the flow from the clock pin to sixteen taps in the
  centre band. Each branch has its own clkinv_16 and at most 0.54 mm of met3 or met4, with
  twice the width and spacing. The tree builder builds one tree of clkinv_16 below each tap,
  and the taps are balanced at global route by their driver's size and a buffer behind it.
- The kit-update ECO no longer touches the clock. Its steps that split late tree nets and
  pad early sink drivers remain, leave the trunk alone, and find nothing on this tree.
- The hand-off SPEF is extracted by OpenRCX with the kit's cut resistances. The layout
  tool's own extractor, which wrote the earlier releases' SPEF, gave 5.4% more wire
  capacitance and 0.23 to 0.26 ns less setup slack than the sign-off run. The Liberty
  views and the SDCs' reference registers are written from the new SPEF.
- New own checks: every net of the hand-off SPEF against the sign-off run's extraction at
  every corner (2%), and the frozen tree on the updated kit (latest sink, skew and clock pin
  slew). ``runs/clock.png`` shows the clock's routed wires.

Figures beside release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ============  ============
Figure                                            1.0.1         1.1
================================================  ============  ============
Latest clock sink, frozen, ss (ns)                3.469         3.198
Skew, frozen (ns)                                 0.326         0.365
Latest clock sink, frozen tree, updated kit (ns)  3.661         3.312
Clock pin slew, same, tt (ps)                     153.8         136.3
Latest clock sink, ECO design (ns)                3.396         3.312
Skew, ECO design (ns)                             0.507         0.368
Worst setup, func, ss, frozen and ECO (ns)        1.006, 0.469  1.190, 0.699
Worst hold, ff, frozen and ECO (ns)               0.083, 0.051  0.067, 0.072
Power, frozen and ECO (mW)                        199.9, 210.5  209.3, 213.3
Clock power, frozen and ECO (mW)                  27.7, 35.4    36.7, 38.0
ECO's changed cells besides banned ones           0.75%         0.01%
Hold buffers, share of cell area                  0.14%         0.09%
================================================  ============  ============

The 1.1 figures come from run 19, and run 21 repeated them.

Open items
~~~~~~~~~~

- The ECO design's latest clock sink misses the 3.2 ns aim by 112 ps.
- The frozen design's power is 4.7% above release 1.0's, against an aim of 2%, because the
  trees below the taps are built from clkinv_16, whose inputs add about 46 pF to the clock
  nets. A next tree would end in cells with smaller inputs.
- Release 1.0's other open items stand: SRAM timing, power and IR from a typical-only view,
  DRC with the SRAMs as black boxes and no density rules, the equivalence check's clock
  gate and pulse assumptions, and Liberty views for functional mode only.

Release 1.0.1
-------------

Release 1.0.1 is commit ca23fac. It mends the hand-off views of release 1.0 and leaves the
layout as released. The frozen and ECO databases, their netlists, SPEF and Liberty views and
the GDS content are those of release 1.0.

One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean checkout of ca23fac, with an empty
build folder, rebuilt both designs from the RTL and gave SIGNOFF PASS for ``dargaville_xc``
and ``dargaville_xc_eco`` with the release bars and an empty pending list. Every own check
passed on the same builds, the three new ones included (run 18). The whole make call took
3 h 52 min on 15 cores and 47 GB. In a fresh clone checked out at ca23fac, with an empty
``build/``, the same command repeats it.

================  ==========  ===========  ===========================================
Half              Wall time   Peak memory  Verdict
================  ==========  ===========  ===========================================
frozen            120.0 min   29.1 GiB     SIGNOFF PASS dargaville_xc, 31 passed
ECO               112.1 min   30.9 GiB     SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  ===========  ===========================================

What changed
~~~~~~~~~~~~

- The hand-off SDCs stand alone. Each mode has one SDC for each corner, which names the
  register that the block's constraints pick on the hand-off netlist and SPEF at that
  corner, propagates the clocks and sources no file. The 1.0 SDCs sourced the sign-off
  command's SDC library and left the clocks ideal.
- Both GDS files are written without time stamps, so a rebuild gives the same bytes.
- New own checks: each SDC timed with nothing but the views, against the block's own
  constraints in the same session (2 ps); a trial route of each abstract in a top 30 um
  larger than the block; each GDS written a second time and compared byte for byte.
- The abstracts are unchanged. Their obstructions cover the pins, and the trial route
  showed that the router reaches every pin from the block's edge all the same.

Manifest against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the SDCs and the GDS files differ from release 1.0's manifest. The abstracts,
netlists, Liberty views and SPEF of both designs have the sizes and SHA-256 sums of release
1.0, and KLayout's comparison found both GDS files equal to 1.0's in cells, layers and
shapes (run 18). A second write of each GDS gives the same sums.

Open items
~~~~~~~~~~

- Timed on the hand-off views, the worst functional setup slack at ss is 0.775 ns (frozen)
  and 0.207 ns (ECO), 0.231 ns and 0.263 ns below the sign-off figures. The hand-off SPEF
  gives the wires more capacitance than the sign-off command's extraction, and the cause
  was not looked into.
- Sign-off, on its own extraction, picks other reference registers than the hand-off SDCs
  name, so its port figures and those of the views differ by the register's clock path.
- The trial route reaches every pin straight from the block's edge. It has no rows, so the
  antenna of ``ig_data[176]`` was not repaired in it.
- The thin clock margins of release 1.0 stay: insertion 3.469 ns against 3.5 ns, the frozen
  tree at 3.661 ns and 148.9 ps of clock pin slew on the updated kit, and the ECO design's
  skew of 0.507 ns against the 0.45 ns aim.
- The other open items of release 1.0 stand, except the SDCs' dependence on the sign-off
  command's library, which this release removes.

Release 1.0
-----------

Release 1.0 is commit c5205f6. It holds the frozen design, signed off on the installed kit,
and the ECO design that takes the frozen routed database onto the kit update, signed off
on the updated kit at the same limits. The RTL is that of the freeze at commit 5709c1e.

One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean checkout of c5205f6, with an
empty build folder, rebuilt both designs from the RTL and gave SIGNOFF PASS for
``dargaville_xc`` and ``dargaville_xc_eco`` with the release bars and an empty pending list.
Every own check passed on the same builds (run 16). In a fresh clone checked out at
c5205f6, with an empty ``build/``, this command repeats it::

   make -j4 signoff SIGNOFF_ARGS=--release

================  ==========  ===========  ===========================================
Half              Wall time   Peak memory  Verdict
================  ==========  ===========  ===========================================
frozen            105.9 min   30.9 GiB     SIGNOFF PASS dargaville_xc, 31 passed
ECO               136.5 min   31.3 GiB     SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  ===========  ===========================================

The whole make call took 4 h 03 min on 15 cores and 47 GB, one sign-off run at a time.
Setup slack at ss is 1.006 ns (frozen) and 0.469 ns (ECO), hold slack at ff 0.083 ns and
0.051 ns, and the clock insertion delay 3.469 ns and 3.396 ns against 3.5 ns. Figures are
those of the run record, Run 16: release 1.0.

What the release holds
----------------------

- The RTL, the reference model, the testbench and its cases.
- The constraints by mode, the synthesis, scan, floorplan, power grid, placement, clock
  tree, routing and ECO scripts, and the kit derivation.
- The sign-off configurations of both designs, with one common part and the locked limits,
  and the configurations for the IR drop fed at the strap ends.
- The hand-off views that the repository keeps (``views/frozen`` and ``views/eco``: LEF
  abstract, SDC by mode, Liberty at ss, tt and ff), and ``views/manifest.txt`` with the size
  and SHA-256 sum of every view that ``make handoff`` and ``make handoff-eco`` build,
  GDS, netlists and SPEF included.
- The plan, the interface specification, the floorplan and clocking notes, the design
  review with its three rounds, the verification notes and the integration notes.

Changes since the first sign-off
--------------------------------

- The locked limits hold the outline fixed at RTL freeze (die area and aspect).
- The two sign-off configurations include one common file for modes, the SRAM macro and
  pins, the crossings and the inserted ports.
- ``make signoff`` runs the frozen and the ECO half one after the other even under
  ``make -j``, and writes the wall time and peak memory of each.
- The abstract is 0.24 MB in place of 31 MB, with met5 free outside the grid straps.
- Own checks hold the abstract to the DEF and each Liberty view to the flat design at its
  corner, and the clock table gives the arrivals at every corner.
- The IR drop with feed points at the straps' ends stands beside the sign-off figure.

Open items
----------

- The frozen design's insertion delay meets the 3.5 ns limit by 31 ps (aim 3.2 ns missed),
  and the ECO design's skew of 0.507 ns misses the 0.45 ns aim.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and
  6 mW added to each SRAM, and are estimates. DRC treats the SRAMs as black boxes, and the
  density rules were not run.
- The equivalence check takes copies of a clock gate to power up alike and does not look
  for glitches on clocks and resets.
- The Liberty views cover functional mode only. Capture with ``test_mode`` high is not a
  constrained mode, and no test patterns were generated.
- The hand-off SDCs source the sign-off command's SDC library for the mean clock arrival.
