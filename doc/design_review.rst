Design review
=============

The plan was reviewed twice by engineers who had no part in it and worked from the requirements and the plan alone. A third review read what had landed after the first sign-off (the README, runs 10 to 14, the constraints, the flow, the floorplan notes, the sign-off configurations and the pictures) without running anything. Each finding below was shown by a concrete case. The plan was then fixed, and each row names the fix and the test or run that covers it. Runs named ``+test=NAME`` are runs of the top-level testbench, and model checks are in the reference model's own tests.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Outputs with clustered bank phases need leads of 3 to 10 ticks, which depths 4 and 8 cannot hold.
     - The sustained workload is defined as phase-balanced, with the residues (f - delay) mod 8 covering each bank twice. Clustered cases exceed a bank's capacity and give counted late samples at depths 4 and 8.
     - model check at depths 4, 8 and 16; ``+test=workload`` at the chosen depth and rebuilt at 4 and 16; ``+test=clustered``
   * - R2
     - serious
     - Filling slots greedily in due order leaves a bank idle although a full frame exists.
     - Reads are chosen first, at most two per bank and one per term, and then coloured into the two cycles of the frame.
     - model check; ``+test=clustered``
   * - R3
     - serious
     - A reset of one domain alone fakes an epoch through a toggle.
     - The epoch is a level held for two reference cycles, only its rising edge counts, and the edge detector resets to 1.
     - ``+test=core_reset``, ``+test=ref_reset``
   * - R4
     - serious
     - A gap, rewind or epoch exposes rows that are still being read or hold an older lap.
     - A header that does not continue the flow starts an empty run, and high water advances over contiguous completions only.
     - ``+test=runs``, ``+test=epoch``
   * - R5
     - serious
     - A run start goes stale when timestamps wrap.
     - The run is a length below high water, saturating at 240, compared modulo 2^28.
     - ``+test=wrap``
   * - R6
     - serious
     - Repeat ratios break when the output counter wraps.
     - Each term keeps its own flow timestamp and repeat phase.
     - ``+test=wrap``
   * - R7
     - serious
     - Back-to-back configuration answers break the latency bound or stall ingress port 0.
     - One packet at a time, answers of two beats between bursts, and a packet that arrives while an answer waits is dropped and counted.
     - ``+test=config``
   * - R8
     - minor
     - Fetched data survives an epoch and plays as new.
     - A time restart flushes buffers and fetch states, and reads in flight carry a generation bit.
     - ``+test=epoch``
   * - R9
     - minor
     - A core reset loses the time base.
     - Time stays invalid and outputs silent until the next epoch.
     - ``+test=core_reset``
   * - R10
     - minor
     - Four pending writes are one too few at a burst boundary.
     - Five pending writes per port.
     - ``+test=workload`` (ingress never waits)
   * - R11
     - minor
     - A sample written just before it falls due was not called late.
     - Late means not fetched three ticks before due, for any cause.
     - ``+test=late``
   * - R12
     - minor
     - The workload as first worded needed 16 flows.
     - Eight flows, each read by two outputs.
     - ``+test=workload``
   * - R13
     - minor
     - Utilization left out the taps.
     - The core is sized from cells, taps and SRAMs.
     - floorplan check in CI
   * - R14
     - minor
     - Not all SRAM pins face the centre band.
     - The column gaps keep their tracks for one write bus, one read address and a few controls each.
     - first global route (overflow in the gaps)
   * - R15
     - minor
     - Clock insertion to the farthest SRAM is tight.
     - A designed trunk from the south pin was measured at the first tree and was slower than the tree builder's. The trees behind the clock gates set the delay, so each gate is copied per group of six registers (run 10).
     - insertion and skew script on the routed design (3.469 ns)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Three outputs mixing flows 0 and 1, 1 and 2, and 2 and 0 at equal delays share each read between two outputs, so every pair of reads meets at an output and a frame of two cycles cannot hold them.
     - Reads are never shared between terms. Each term reads its own copy, so the grants always form a graph of degree two or less, which colours into two cycles.
     - model check (shared-read case); ``+test=clustered``
   * - S2
     - serious
     - After a lost burst, a header 1 to 15 samples ahead of high water kept the old run, and high water never passed the missing sample.
     - The flow table keeps the expected next timestamp, and any header that differs from it starts a new run at its own timestamp.
     - ``+test=runs``
   * - S3
     - serious
     - After an epoch, rows written before it were readable and played as new samples.
     - A time restart empties every run and marks every flow not started, and writes of the old generation never count.
     - ``+test=epoch``
   * - S4
     - serious
     - A term enabled after the tick count wraps has no recoverable flow timestamp.
     - Outputs start from a 32-bit tick count, and each term loads its timestamp and repeat phase from the first sample index.
     - ``+test=wrap``
   * - S5
     - serious
     - Two-beat answers on a port 0 whose bursts have no idle beat add delay that never drains.
     - Bursts of at least two samples, and an answer only when port 0's FIFO is empty and output 0 is between bursts.
     - ``+test=config``
   * - S6
     - minor
     - An epoch during a core reset restarted time late when the reset ended inside the stretched level.
     - Both synchroniser flops reset to 1, like the edge detector's previous value.
     - ``+test=core_reset``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - minor
     - The frozen and the ECO sign-off configurations each held their own copy of the modes, the SRAM macro and its pins, the crossings and the inserted ports, so a later edit to one would judge the two designs differently.
     - The common part stands in one file that both configurations include with the locked limits. Each configuration keeps only its files and, for the ECO, the updated kit, the ``[frozen]`` table and its goal.
     - ``signoff run --only lock,design`` on both configurations; release run 16
   * - T2
     - minor
     - The IR figure of 0.054% feeds every met5 strap along its whole length, since the straps are the block's supply pins. The chip feeds the straps from its own grid, so the figure does not tell the chip how much of its drop budget the block leaves.
     - A second configuration of each design feeds each met5 strap at its two ends alone. The straps run east to west, so the ends lie on the west and east edges, not the north and south. The drop is 0.405% and 0.403% (frozen) and 0.412% and 0.410% (ECO), which leaves 2.59% of each rail to the chip, and the floorplan notes (section Power grid) give it beside the sign-off figure. The grid needs no change.
     - run 15; ``make ir-edges`` and ``make ir-edges-eco`` in release run 16
   * - T3
     - minor
     - The frozen tree meets the 3.5 ns insertion limit by 31 ps, and the kit update alone moved it by 0.19 ns. The records do not say where the 3.469 ns go, so a next tree has no first step.
     - The floorplan notes (section Where the insertion delay goes) split the latest sink's path at ss: 0.42 ns in the port and root, 0.14 ns of trunk wire, 2.88 ns in the tree's levels, no gate copy, and 0.03 ns of leaf wire. The cells pay for the wire's capacitance, which the kit update raised, and a next tree would first give each upper branch its own driver. The signed-off tree is unchanged.
     - run 15; ``make clock-table`` in release run 16
   * - T4
     - minor
     - The README judged the cell count against about 38,000, an estimate that the first synthesis had already replaced (86,694 cells at depth 8).
     - The plan is corrected to about 82,000 from the first synthesis, and the specification (section Sizes) and the README show the corrected plan beside the first estimate, with the size check's bar of 1.5 times the 76,000 cells of the sign-off limits.
     - run 00; sign-off size check (81,663 cells) in release run 16

Review of release 1.0
---------------------

The hand-off views of release 1.0 were read as a chip integration team takes them. The
frozen and ECO databases, and with them the netlists, SPEF, Liberty views and the GDS
content, stay as released.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - serious (not reproduced)
     - The abstract blocks met1 to met4 over the whole outline, so every signal pin lies under an obstruction on its own layer, and a chip router might find no access to it.
     - None needed. A trial top 30 um larger than the block, with the 1.0 abstract in R0 and one net from each of the 601 signal pins to a facing top pin, routed with no pin access error and no violation on both designs, since the router takes an obstruction over a pin as part of that pin. The obstructions stay as in 1.0. Access is from the block's edge on the pin's own layer only.
     - ``make trial-route`` and ``trial-route-eco`` on the 1.0 abstracts (run 17) and in release run 18; ``make trial-route-bad`` refuses an abstract whose pin is set back from the edge
   * - U2
     - serious
     - The hand-off SDCs sourced the sign-off command's SDC library by its installed path and propagated no clock, so a chip timer stops at the source line, or without it loses the port budgets' reference and times the block with ideal clocks.
     - Each SDC names the register that the block's constraints pick on the hand-off netlist and SPEF, with ``-reference_pin``, propagates the clocks and sources nothing, and gives the mean arrival at each corner in a comment. The register differs by corner, and registers equally near the mean give port figures up to 0.19 ns apart because the timer removes the pessimism of the clock path that each shares with a port register, so each mode has one SDC for each corner.
     - ``make handoff-sdc-check`` and ``handoff-eco-sdc-check`` (run 17, release run 18); ``make handoff-sdc-bad`` refuses the 1.0 SDC
   * - U3
     - open
     - The clock margins are thin. The insertion delay is 3.469 ns against 3.5 ns, the frozen tree reaches 3.661 ns with 148.9 ps of clock pin slew on the updated kit before the ECO, and the ECO design's skew of 0.507 ns misses the 0.45 ns aim.
     - Not part of this release. A next tree would first give each upper branch its own driver (Dargaville-XC floorplan and clocking, section Where the insertion delay goes).
     - runs 13, 15 and 16
   * - U4
     - minor
     - The GDS writer stamped the write time into the library and every structure header, so a second build of the same commit gave other GDS sums than the manifest's.
     - Both GDS files are written without time stamps, and the manifest says so.
     - ``make gds-repeat`` and ``gds-repeat-eco`` (run 17, release run 18); ``make gds-content`` against release 1.0's GDS

Review of release 1.0.1
-----------------------

Release 1.0.1 signed off with two weaknesses that a chip team would meet first: a clock with
31 ps of insertion margin, and a delivered SPEF that timed the block 0.23 to 0.26 ns worse
than sign-off. The RTL, outline, pins, SRAM places and power grid stay as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U3
     - serious
     - The latest ``clk_core`` sink arrives at 3.469 ns against the 3.5 ns limit at ss. On the updated kit the same tree reaches 3.661 ns, so the ECO has to rebuild part of it, and the ECO design's skew of 0.507 ns misses the 0.45 ns aim. The tree builder's upper nets are 0.9 to 1.4 mm long with two or more branches on one inverter.
     - A trunk drawn as an H from the clock pin to sixteen taps, each branch with its own clkinv_16 and no net over 0.54 mm, routed with twice the width and spacing on met3 and met4. The tree builder builds one inverter tree below each tap, and the taps are balanced at global route. The latest sink arrives at 3.198 ns with 0.365 ns of skew, and at 3.312 ns on the updated kit before any ECO, which then adds no clock cell. The ECO design misses the 3.2 ns aim at 3.312 ns, and the frozen design's power rises 4.7% over release 1.0's against a 2% aim, from the inputs of the trees' 1,143 clkinv_16.
     - ``make clock``, ``make clock-table`` and ``make kit-frozen-clock`` (run 19, release run 21); Dargaville-XC floorplan and clocking, sections Clock tree and Where the insertion delay goes
   * - V1
     - serious
     - Timed on the hand-off SPEF, worst functional setup at ss is 0.775 ns on the frozen design and 0.207 ns on the ECO design, 0.231 and 0.263 ns below sign-off, and a chip team cannot tell which figure holds.
     - The layout tool's own extractor gives 5.4% more wire capacitance than OpenRCX from the same layout and rules, about 0.2 fF more for each met1 to met2 via and less on met3 and met4, and no option of its own removed the difference. The hand-off SPEF is now written by OpenRCX with the kit's cut resistances, and equals the sign-off run's extraction on every net. The Liberty views are written from it, so their setup and hold arcs at the inputs move by about 0.1 ns against release 1.0.1's.
     - run 20; release run 21; ``make handoff-spef-check`` and ``handoff-eco-spef-check`` on every net at every corner; ``make spef-compare-bad`` refuses a SPEF 5% heavier on one net

Review of release 1.1
---------------------

Release 1.1 bought its clock margin with power: the frozen design drew 209.3 mW on the
sustained workload at tt against release 1.0's 199.9 mW, and the ECO design 213.3 mW against
210.5 mW. The specification sets no power figure, but the chip's budget was built on release
1.0's. Run 22 split release 1.1's sign-off power by unit, by kind and by clock gate, and each
case below names the line of that table that it goes after. The outline, pins, SRAM places,
grid, the trunk of the clock tree and the locked testbench stay as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - The trees below the sixteen taps are 1,119 clkinv_16 and nothing smaller, and take 33.2 mW (run 22, trees below the taps), the largest line after the SRAMs. Their inputs weigh more than all 15,265 register clock pins together. The tree builder sizes to the largest inverter that it is given, so offering it smaller ones changed nothing.
     - After the tree builder, a pass from the registers up gives each tree cell the smallest of clkinv_4, clkinv_8 and clkinv_16 that keeps its load's slew within 0.18 ns at ss and its tap's registers within the arrival window that the builder gave them; gate copies start at sdlclkp_2 and take sdlclkp_4 where their output slew would exceed 0.18 ns; size 1 is barred from the tree. The tap balance at global route also tries the tree's first cells a size down. The trunk is kept as built, with no cell below clkinv_8. The trees below the taps now take 27.3 mW with 985 cells (627 clkinv_16, 266 clkinv_8, 92 clkinv_4). Sizing every cell down without the window gave 29.5 mW but 0.50 ns of skew and 0.6 ns less setup (run 24).
     - runs 24 and 25; ``make power-table``, ``make clock`` and ``make kit-frozen-clock`` in release run 26
   * - W3
     - serious
     - 13,417 of 15,265 registers were clocked every cycle, and about 25 mW of their clock-pin power sat in groups whose enables are high on 0.9 to 12% of the workload's cycles (run 22, clock gates and enables): the framer FIFO entries, the flow table's next timestamps and high water, the output sequencers' term and header timestamps. The event counters, which have no enable pin, were clocked every cycle as well.
     - Clock gates in the RTL, each the kit's sdlclkp with its test enable on ``scan_en``, in front of the event counters, the framer FIFO entries, each flow's next timestamp and high water, and the sequencers' term and header timestamps (Dargaville-XC specification, section Clocks, resets and modes). 5,288 registers (34.6%) now sit behind 1,617 copies of 202 gates. The aligner entries (2,560 bits, 8.7% enable) were left ungated: gating them too would have taken the starting utilization below its check's floor, since the outline is fixed. The bench, gate-level runs, mutants and coverage were repeated on the new RTL, and the twelve bench runs give the same port traces.
     - runs 22 and 25; sign-off bench, gatesim, mutants (93.3% and 100%), coverage (99.7% lines, 99.2% branches), equiv and rtl; own scan shift, equivalence and utilization checks
   * - W2
     - minor
     - Every repair after the tree is judged on the layout tool's parasitics, which read 0.2 ns less setup than sign-off on release 1.1, so the flow sized up cells on paths that sign-off finds with time to spare.
     - Calibrating the estimate per layer to sign-off's extraction made it more pessimistic, since global routes run about 16% longer than the detailed routes (run 23), so the platform values stay. The routed-estimate setup repair now aims at 1.1 ns on failing paths alone. Combinational logic stays at 34.8 mW (release 1.1: 36.3 mW), with the repair and port buffers at 14.4 mW (14.7 mW); the share that repair could still give back is small against W1 and W3.
     - run 23; runs 24 and 25
   * - W4
     - minor
     - The scan trace of the own scan shift check read only buf, inv and clock cells as pass-through. With the new repair a chain passed through a bufinv_8, and the check stopped at chain 2 after 1,481 flops although the chain was whole.
     - The scan trace and the floorplan check read bufinv cells as inverters. The check's faulty netlist is still refused.
     - ``make scan-shift`` and ``make scan-shift-bad`` in release run 26

Review of the run isolation repairs
-----------------------------------

Release 1.2 could play another timestamp's sample, lose samples or stall a flow for good with
legal input: a start written while a stopped output still had its last sample to play, a
full-rate flow that lowered ``ig_ready``, and writes, completions and reads in flight that
carried no run identity. The first repair dropped a flow's pending writes at a new run,
discarded completions for two more cycles, held a write more than 16 timestamps past its
flow's high water, dropped a read that a new run of its flow overtakes, and cut RUN_MAX to
208. The plan with that first repair was then reviewed against the requirements alone, with
cases worked through the reference model. The cases below are what the review found, and the
fixes are in the design as released.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 36 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An epoch restart at the end of cycle 471 and a TIME_LOAD restart at the end of cycle 475 toggle output 1's read generation bit twice. Reads of the first time line arrive after the second start with a matching bit, so the model played old timestamp 166 as sample 1190 and its read-ahead half overflowed.
     - The RTL already takes arrivals only from the fourth tick after a start. The specification now states it (section Outputs and terms), and the model follows it.
     - model tests; bench cases config (its restart_stop phase) and epoch
   * - R2
     - serious
     - A flow that moves to another port at one sample a tick while its last write waits on a congested old port: with a write lead of 16, its new port's writes were held and ``ig_ready[4]`` fell in cycles 330, 332 and 333. The same came out of the random case with the lead of 16, where the bench refused a beat at one sample a tick that waited 3 cycles.
     - The write lead is 32 with a 32-bit written mask. The old port sends its last writes within 48 cycles, in which the new port takes at most 26 samples at one a tick. High water moves at most two a cycle, so writes in flight stay within 42 of the high water that allowed a read, inside the 48 timestamps left out of the ring (section Flow table).
     - bench cases wrap (its port_move phase) and random; ``xc_write_path_tb``
   * - R3
     - serious
     - A held write of a moved flow at the head of its bank's queue on port 4 delayed another flow's write to the same bank by 31 cycles, and that flow's samples 108 to 126 played as zero.
     - The port sends the next oldest write for the offered bank when the oldest is held, unless that one is held too (section Ingress). Two held writes of different flows in front of a third stay possible and are listed in the verification notes.
     - ``xc_write_path_tb``; bench case random
   * - R4
     - minor
     - A header of a moving flow on a higher-numbered port in the same cycle as the old port's last sample wins over the end event, no longer matches the expected timestamp and starts a new run, so 20 samples were counted as expired.
     - The interface now defines a move as a header in a cycle after the old port's last beat.
     - documentation
   * - R5
     - serious
     - Outside legal input: a burst of 150 samples cut by a header, then a resend from ``next_ts``, 149 below high water. The low-eight-bit lead check read the resend's writes as far ahead, held them behind each other for good, and port 2 took no beat for the rest of the run.
     - A header continues a run only once the run's last burst has sent its end event (section Flow table), and a cut burst sends none, so a resend from ``next_ts`` after a cut starts a new run, never rewrites samples that its run has already written, and its writes are never behind high water.
     - ``xc_write_path_tb``; bench case runs (its cut_resend phase)
