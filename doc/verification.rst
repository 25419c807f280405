Verification
============

The top-level testbench plays cases that a reference model writes. The model is a cycle-level Python model of Dargaville-XC written from the specification and the interface specification alone, and ``tests/gen_cases.py`` builds each case's stimulus, runs the model on it and writes the stimulus and the expected results into ``tests/cases/NAME/``. The testbench drives the stimulus into the RTL and checks every egress sample, answer and burst boundary against the expected records.

Reference model
---------------

``model/dargaville_xc.py`` uses the standard library only. It steps ``clk_core`` cycle by cycle and follows the unit split of the specification, so that each unit's state can be compared with the RTL when a run fails.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What the model predicts
   * - Resets and time base
     - Both reset synchronisers, the epoch stretcher on the bench's ``clk_ref`` edges, the two-flop synchroniser with its reset value of 1, pending epochs and time loads, the tick count and every time restart (the cycle in which tick N0 starts).
   * - Ingress
     - Acceptance and ``ig_ready`` per port and cycle, burst parsing, malformed beats, whether each burst belongs to its flow's run, the six-entry pending store with its write lead for writes of the run and the drop of a flow's writes at a new run, and the write rotation.
   * - Flow table
     - Header and end events a cycle after acceptance (no end event from a burst that belongs to no run), the highest port winning, new runs (among them a header at next_ts before the run's last burst sent its end event), completions of writes of a run counted from three cycles after the write is sent and discarded for two cycles after a new run, the 32-bit written mask, high water moving at most two a cycle, and run length.
   * - Ring
     - Every SRAM write and read with its flow, timestamp and generation, so that a read of another run or lap is seen as stale.
   * - Scheduler
     - The fetch state of the 16 terms, requests, two grants per bank, drops with their late or expired count, the colouring of each frame (bank, cycle of the frame, output, term, flow, timestamp), and the drop of a read that a new run of its flow overtakes, counted as late.
   * - Playout
     - Read-ahead buffer entries from their arrival cycle, taken from the fourth tick after a start, tags, repeat use, the output sequencer's starts and stops (a start while a stopped output's unplayed last sample waits among them), burst boundaries and the mixer.
   * - Configuration
     - Packet parsing, execution in the cycle after the last beat, every register, refusals, answers and dropped packets.
   * - Egress
     - Due ticks and values only. The framer is kept at its nominal timing to predict cut bursts and overruns while ``eg_ready`` is low.

The model refuses a stimulus whose outcome the specification leaves open, with the reason, rather than guessing (see the last section). It also records its own hazards: stale reads, a read and a write on one row, a buffer half over ``READ_AHEAD_DEPTH / 2`` entries, an entry arriving after its due cycle and a frame that uses a bank or an output twice in a cycle. The generator fails when any of these occurs in a case, and also when a beat that the testbench judges as one sample a tick waits more than a cycle for ``ig_ready``, since the testbench fails on it.

Case files
----------

Both files of a case are lists of 32-bit words, three to a record, in the format the testbench reads. Stimulus records are sorted by cycle. An epoch record is placed at the core cycle in which reference edge k - 1 falls, since the testbench raises ``ref_epoch`` just after that edge. Every expected file ends with a window over the last 20 cycles, because samples due then may still be in the egress pipeline when the run stops.

The cases are generated and checked with:

.. code-block:: text

   python3 tests/gen_cases.py            # writes tests/cases
   python3 tests/gen_cases.py --check    # fails if the committed files differ
   python3 -m pytest tests/test_model.py

Model checks
------------

``tests/test_model.py`` holds 15 checks that run in about 10 seconds. Each check is also given a bad input and must fail on it, as listed.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Check
     - Result
     - Bad input that fails it
   * - Sustained workload
     - All 16 slots of every frame busy in the window, no drop, at depths 4, 8 and 16.
     - the clustered load
   * - Clustered load
     - Counted late samples only, no stale data, every due tick played. Reads per tick are 4 at depth 4 and 8 at depth 8.
     - one played sample altered
   * - Clustered load at depth 16
     - Full frames and no drop, because the window of 12 ticks spreads the terms' leads over all eight banks.
     -
   * - Frame case of the first review (R2)
     - Six reads a tick, both cycles of the three banks used.
     - a greedy slot filler
   * - Shared reads (S1)
     - Colouring never fails, six reads a tick, no late sample.
     - one of the flows left out
   * - Frame rules
     - One read per bank and per output in each cycle, two per bank in a tick, over four loads.
     - hand-made clashing frames
   * - Pending writes (R10)
     - A burst boundary on port 0 fills the store to five and no beat waits.
     - a store of four
   * - Every case
     - Each played sample is the mix of the data accepted in its own epoch, or zero where a drop was counted.
     - one played sample altered
   * - Workload at every depth
     - Samples and answers are the same at depths 4, 8 and 16, and the window's READ_COUNT is 8 per cycle.
     -
   * - Mixer
     - Saturation both ways, -0.5 rounds to 0, 0.5 rounds to 1.
     - truncating and wrapping mixers
   * - Case check
     - ``--check`` compares every file of every case.
     - a changed word
   * - Reach of the cases
     - Every flow on every port at timestamps with bits 10 to 27 set, except flow 15 on port 0 (a configuration packet) and flow 14 on port 7. Every field bit of every output's CTRL, DELAY, TERM0 and TERM1 read back as 0 and as 1.
     - the cases without config and random

We also mutated the model by hand (rounding constant, colouring, three grants per bank, no new run on a differing header, repeat phase ignored) and saw the checks fail on each.

Cases
-----

Every case configures its outputs with packets and then starts time, with an epoch or, in the late and random cases, with a time load to a count whose timestamps carry bits 10 to 27. Timestamps follow the station time, except where a case tests lateness. The last eleven cases are phases appended to another run after a core reset, and their cycles, from that reset to the next reset or the end of the run, are counted in that run. The 12 runs together are 33,843 cycles and take about 3 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 12 8 56 24

   * - Case
     - Cycles
     - What it exercises
     - Review cases
   * - workload
     - 3,179
     - Eight full-rate flows (flow 8 + p on port p), each read by two outputs at period 1 with ratio-1 terms and residues covering each bank twice. Bursts of 9 and 31 samples on ingress, and bursts of 1,101 to 1,707 samples on outputs 1 to 7. The window opens with a clear of READ_COUNT (tag 0xB0B0) and closes with its read (tag 0xB0B1), followed by the 32 LATE and EXPIRED counters (tags 0xC000 + 4o + k).
     - R1, R10, R12
   * - clustered
     - 2,710
     - All 16 residues equal at delay 232, then a time load to tick 0 and the late counts read in the quiet spell before the first fetch. After a core reset, the frame case of the first review on outputs 0 to 2, then the shared-read case on outputs 3 to 5.
     - R1, R2, S1
   * - ratios
     - 1,809
     - Every ratio and period, flows of 1, 2, 4 and 8 ticks per sample, one flow split to four outputs, two-flow mixes, saturation both ways, a disabled term, burst lengths 2 to 16.
     -
   * - config
     - 3,974
     - Every register before the epoch, CTRL, DELAY, TERM0 and TERM1 of every output written and read back with two complementary patterns (period codes 1 and 2, unused bits set in the first), unknown addresses, refused writes (read-only, period code 3, ratio codes 5 and 7, running output), unused bits, malformed packets of each length, four back-to-back packets while output 0 is inside a burst of 64 (three dropped and counted), answers between bursts of two, a gain change, a stop and restart, a time load.
     - R7, S5
   * - runs
     - 3,778
     - A gap of 24 (flow 9), a rewind of 40 and its return (flow 11), flow 15 moving from port 3 to port 4, gaps of 1 to 15 samples, each malformed beat, the burst boundary of R10 on port 0, and an epoch after which one flow starts late.
     - R4, R10, S2
   * - wrap
     - 3,333
     - A time load to 2^28 - 300 with flows 0 to 7 crossing the timestamp wrap on all eight ports and repeat-2 and repeat-4 terms crossing 2^28 samples, then a load to 2^28 + 3940 and output 5 started at tick 2^28 + 4000 with a repeat-4 term at timestamp 2^26 + 1000.
     - R5, R6, S4
   * - stall
     - 2,492
     - ``eg_ready`` low on ports 1 to 7 mid-burst and at burst boundaries, short stalls that fit in the framer and long ones that cut bursts and drop whole bursts, then OVERRUN read.
     -
   * - core_reset
     - 2,223
     - A core reset in mid-traffic while a new epoch level is high (lost, time not valid after), beats offered in the first cycle after each reset, a time load whose header is taken in that cycle, and resets released in 20 cycles around a stretched level.
     - R3, R9, S6
   * - ref_reset
     - 1,611
     - A reference reset alone in mid-traffic (time runs on), an epoch at the first reference edge that counts after it, a reference reset during a level already seen (the epoch stands), and an epoch during a reference reset (lost).
     - R3
   * - epoch
     - 1,501
     - An epoch while flows are in mid-burst, flows following the new station time from their next header, a flow that stops before the epoch and is never played again, an output enabled between the epochs.
     - R4, R8, S3
   * - late
     - 1,632
     - Bursts written 11 to 13 ticks late against a delay of 20, a forward jump, a flow that starts late, and the exact late and expired counts, on flows 8 to 15 from a time load to 0x0FFFFC00.
     - R11
   * - random
     - 5,601
     - Bank contention in six phases separated by core resets. Output o reads flows o and o + 8 at one sample in two ticks (ratio 1 at period 2, repeat 2 at period 1 or skip 2 at period 4) with delays of 13 + 2o or 12 + 2o, so that the requests of a tick meet on one bank and the odd delays bring last calls among first requests. Writes come in bursts of 2 to 7 with up to 12 ticks of jitter, close enough to their reads that the jitter chooses the requesting terms. The delay parity follows one bit of o, then its complement. In the first phase every flow moves over all eight ports (flow 15 never on port 0), and gains change and a stray beat arrives on port 0. All phases run from a time load to 0x1FFFF800. Each port's round of flows runs on its own timing, so around a move a flow's bursts on its old and new port overlap: in seed 12, the first seed whose case the specification fully decides, 68 samples belong to no run.
     -
   * - restart_stop, in config
     - 346
     - Outputs 7 and 6 are started, stopped before their first fetch window opens and enabled again before the stopped run's first sample falls due. Output 7's start comes in the tick in which the stopped run would enter its window, and output 6's comes five ticks before that sample, after the entry has passed. Every sample of the new starts is played from the flow.
     -
   * - full_rate, in stall
     - 694
     - One full-rate flow on each of ports 1 to 6 in bursts of 1 to 12 samples, whose headers take either the spare cycle before the first sample or the first cycle of its tick, which moves the sample to the second cycle. Flows 7 and 15 alternate in one-sample bursts on port 7, so two writes wait for each bank and the port's store holds five writes while it carries one sample a tick. Only port 7's beats are paced as the testbench counts them, so ``ig_ready`` is checked there.
     -
   * - rewind_pending, in late
     - 238
     - A burst of six samples in consecutive cycles on flow 5 followed at once by a header that rewinds to its fifth sample, and a burst of five on flow 9 followed by a repeated header. Writes of the first bursts that still wait when the new run starts are dropped, so the timestamps that the new run does not write play as zero.
     -
   * - gap_read, in late
     - 284
     - Output 3 fetches flow 6 six ticks ahead, and in the tick that fetches timestamp 20 a header 256 ahead starts a new run on a port that writes the same bank and row in the next cycle. The two reads in flight are dropped and counted, and LATE0 is read back.
     -
   * - port_move, in wrap
     - 410
     - Flow 7's sample 24 waits on port 2 behind four one-sample bursts of other flows in the same bank, while port 3 continues the run with 30 samples in consecutive cycles and 30 a tick apart. Every completion falls inside the flow table's mask, and every sample plays.
     -
   * - shared_flow, in runs
     - 495
     - Two ports carry one flow at once. Port 5 starts a new run of flow 6 three cycles into a burst of 14 on port 6, 128 above it, and ports 2 and 4 send headers of flow 10 in one cycle, port 2's burst 100 above port 4's. Port 6's and port 2's later samples belong to no run and reach the ring, port 2's end leaves flow 10's next timestamp alone, so port 4's next header, where port 2's burst ended, starts a new run. Ports 6, 2 and 4 then carry flows 3, 12 and 10, which outputs 5, 6 and 7 play 30 ticks after they are written, and their LATE0 and EXPIRED0 read back as 0. On release 1.3's RTL the run fails: port 2 waits for ``ig_ready`` and ports 2, 4 and 6 stop taking beats.
     -
   * - second_port_run, in runs
     - 630
     - Port 4 sends a header of flow 6 and 20 samples, one every 16 cycles; port 6 sends a header of flow 6 at the same timestamp two cycles later and 200 samples, one a cycle. Port 6's header comes at next_ts while port 4's burst of the run is open, so it starts a new run and the rest of port 4's burst belongs to no run. Port 4 then carries flow 3, which output 5 plays 25 ticks after it is sent, and LATE0 and EXPIRED0 of output 5 are read while it plays. On release 1.4's RTL the run fails: port 6's header continued the run, its writes carried high water far past port 4's pending writes, which were then held for good, and output 5 plays zeros (``egress port 5: sample due at tick 239 is 00000000``).
     -
   * - orphan_high_water, in runs
     - 630
     - The same, with port 0's header of flow 6 in the same cycle as port 4's, so only port 4's takes effect and port 0's 200 samples belong to no run; their completions no longer move flow 6's high water. On release 1.4's RTL the run fails in the same way.
     -
   * - cut_resend, in runs
     - 330
     - Flow 14 on port 2 at a sample a tick, output 6 playing it 20 ticks after it is written. A burst from timestamp 40 is cut after six samples by a header of flow 14 at 40, the flow's next timestamp, and sent again from 40. The cut burst sent no end event, so the resent header starts a new run, and samples 0 to 39, read after it, play as zero.
     -
   * - fast_move, in epoch
     - 378
     - Flow 9's sample 24 waits on port 2 behind five one-sample bursts of other flows in its bank while port 3 continues the run with 60 samples in consecutive cycles, faster than a sample a tick. Port 3's writes more than 32 past high water are held (six times) and its store fills until sample 24 is written, and every sample plays. Without the hold, the run fails.
     -
   * - late_write, in ref_reset
     - 578
     - Flow 11's sample 24 waits on port 1 as in port_move while port 2 sends timestamp 24 again with new data, and flow 12 does the same on ports 5 and 6 with an epoch between the two writes. The new run's sample plays in both.
     -

The cases are generated at READ_AHEAD_DEPTH 4, the depth that the first synthesis count chose (see the runs record). The late samples of the clustered and random cases depend on the depth, so those cases hold only at that depth. The 12 cases passed on the RTL at depth 4, and the workload also passed with the top rebuilt at depths 8 and 16. Each of those three workload runs printed ``bank_read_busy_pct 100``, ``egress_underruns 0`` and ``due_latency_max_cycles 8``.

Four-state runs
---------------

Every run of the bench also runs in the four-state simulator from an unknown start (``make bench-4state``, which calls ``tools/bench_4state.sh``). The SRAM comes from its model in ``tb/models`` and the clock gate from the kit's own cell model, whose latch starts unknown. The bench's checks then also catch unknown values: an unknown ``ig_ready`` or ``eg_valid`` out of reset, and unknown bits in a beat taken at egress, fail the run.

All 12 runs pass. The script was seen to fail on the late case with one bit of one expected sample changed.

Unit testbenches
----------------

Four testbenches in ``tests/unit/`` check parts of the design on their own, in cases that the top-level cases leave out. Each is its own top over the RTL and compares the units' ports with a behavioural reference inside the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Testbench
     - Units
     - What it checks
   * - ``xc_control_tb``
     - time base, configuration decoder
     - Epoch edges (a level held through reset is no epoch), the restart cycle, time loads executed in either phase, an epoch that wins over a time load in the same cycle, every register rule with its refusals, unknown addresses and unused bits, counting, a clear that wins over a pulse in its cycle, saturation, malformed, cut and dropped packets, and the registers after a reset. About 70,000 cycles.
   * - ``xc_write_path_tb``
     - ingress aligners, write rotation, ring banks with the SRAM model, flow table
     - ``ig_ready``, events, malformed pulses, configuration beats, write offers, SRAM contents and the flow table's state with its new runs of the cycle and of the five before, in every cycle against a cycle model. The model keeps six pending writes per port. A burst takes its flow's run when its header event takes effect, none when a higher port's event of the flow beats it, and loses the run when another port starts a new run of the flow; a burst without a run sends no end event, and its writes send no completion, which the bench checks on the offer's own bit. A write of the run more than 32 timestamps past its started flow's high water is held, and the port then sends the next oldest write for its bank unless that one is held too. Completions up to 32 past high water enter the written mask, and high water and the run length advance by at most two a cycle. A header at next_ts continues the run only once the run's last burst has sent its end event, so one while a burst of the run is open, or after a burst that a header cut short, starts a new run, like any header that does not continue its run. A new run drops the flow's pending writes on every port and discards its completions in that cycle and the two after it, and the run length saturates at 208. The bench keeps these five limits (store depth, write lead, step, run limit and discard window) as its own constants rather than taking them from the package. The traffic has steady runs that saturate the run length, full-rate and sparse phases with shared flows, cut bursts and malformed beats, all ports on two flows, and timestamp wraps. In two directed cases a run's first sample waits on port 1 behind five older writes for its bank while port 2 writes the next 35, so the written mask fills and the last four writes are held. In a third, the first sample waits behind six, port 2 writes the next 32, and a sample of flow 13 for the bank of the last, which is held, goes in its place. A fourth plays the two overlaps of the shared_flow phase: a new run of flow 6 on port 5 three cycles into a burst on port 6, and headers of flow 10 on ports 2 and 4 in one cycle followed by port 4's header where port 2's burst ended. A fifth plays the two overlaps of the second_port_run and orphan_high_water phases: port 4 sends 20 samples of flow 6 one every 16 cycles while port 6, with its header two cycles after port 4's, or port 0, with its header in the same cycle, sends 200 of flow 6 one a cycle, and port 4 then sends a burst of flow 3. A sixth cuts a burst of flow 7 after 100 samples and sends it again from next_ts. After the four overlaps and after three of the random phases, the bench stops its traffic and time restarts and fails if a port holds a queued beat for 1,000 cycles or if any pending store, in its model or in the design, is not empty after 1,000 idle cycles. A core reset in mid-traffic followed by time restarts ends the run. About 36,000 cycles.
   * - ``xc_read_path_tb``
     - time base, read crossbar, read-ahead buffers (depth 8), output sequencers, mixers, egress framers
     - Start values, every egress beat and its latency, answers on output 0 and overrun counts under random stalls on outputs 4 to 7, against a behavioural scheduler that grants the reads and supplies their data. Every crossbar arrival and cancel pulse is also checked in every cycle. From the stops and starts onward, the bench drives the flow table's new-run history with a new run of a random flow in 3% of cycles. A read whose flow has a new run in history entries 0 to 3, or in entry 4 when the grant is in the second frame cycle, must not arrive, is played as zero and gives its term a cancel pulse in the second cycle of the next tick (three cycles after a grant in the first frame cycle, two after one in the second). It covers every ratio and period, samples never fetched (played as zeros), stops and starts, time restarts in mid-traffic and near the 32-bit wrap, two restarts one tick apart, and a restart that cuts output 0. About 9,200 cycles.
   * - ``xc_sched_arbiter_tb``
     - scheduler arbiter and frame colouring
     - The grants and the colouring of 200,000 random frames against a reference, with uniform, clustered and ring patterns of banks.

The write and read path benches count the cases of the run isolation rules that they meet, print the counts and fail if one of them is never met. The write path bench prints, but does not require, the cycles in which both oldest writes for a bank are held, because they need two runs held up on one port in the same few cycles. Only writes of a run are held, and only the directed cases hold them, so none of seeds 1 to 10 meets such a cycle. With seed 1 the benches meet the cases this often:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Testbench
     - Case
     - Count
   * - ``xc_write_path_tb``
     - port cycles that start with a full store
     - 5,337
   * -
     - port cycles whose oldest write for the bank is held past the high water
     - 9
   * -
     - next oldest writes sent in place of a held one (directed)
     - 1
   * -
     - port cycles with both oldest writes held (printed, not required)
     - 0
   * -
     - header events beaten by a higher port's event of the same flow
     - 744
   * -
     - samples of bursts that belong to no run
     - 18,334
   * -
     - writes of no run sent from more than 32 past high water
     - 850
   * -
     - bursts of no run ended without an end event
     - 4,182
   * -
     - pending writes dropped by a new run
     - 11,743
   * -
     - completions discarded after a new run (inside the mask window)
     - 2,695 (503)
   * -
     - written masks with all 32 bits set
     - 3
   * -
     - steps of high water limited to two while more was written
     - 2,544
   * -
     - headers at next_ts at or below high water that start a run (one of them directed)
     - 141
   * -
     - headers at next_ts above high water that start a run before the run's last burst sent its end event
     - 58
   * -
     - completions of writes of no run, which the flow table does not count
     - 12,072
   * - ``xc_read_path_tb``
     - reads cancelled in the first and second frame cycles
     - 108 and 102
   * -
     - reads whose flow has a new run in history entry 4 alone, cancelled in the second frame cycle and kept in the first
     - 17 and 35

Every bench ties ``scan_en`` low and changes its inputs away from the rising clock edge, on the falling edge (control) or 1 ns after the rising edge (write and read path). An input that the bench's sequence changes at the edge can reach a clock gate's enable in the same step in Verilator, and the gated registers then take the new value while the ungated ones take the old. Inputs driven by the benches' own clocked processes (the write path's slot count, the read path's grants, SRAM data, output enables and answers) change through non-blocking assignments, as the design's registers do.

``make verify`` runs the four with ``scripts/run_bench.sh --unit`` before the sign-off command's bench run, so CI fails when one does. Each bench is built by Verilator with the options and the clock-gate stand-in of the top-level bench and runs with seed 1, and up to four build and run side by side. A bench passes only when it builds, ends within 600 s, prints its PASS line (``BENCH PASS``, or ``TEST PASS`` for the arbiter) and prints no line with ``FAIL`` or ``%Error``. The units' own assertions print ``%Error``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Testbench
     - Build (s)
     - Run (s)
   * - ``xc_control_tb``
     - 33
     - 0.1
   * - ``xc_write_path_tb``
     - 66
     - 0.3
   * - ``xc_read_path_tb``
     - 40
     - 0.2
   * - ``xc_sched_arbiter_tb``
     - 39
     - 2.1

The times are from a build of all four side by side after their sources changed, on a machine running a layout sign-off at the same time. The whole call took 66 s, and 3 s when nothing had to be rebuilt. A bench is rebuilt when the sum of its sources changes.

All four pass. The script was seen to fail on each of these inputs, in a copy of the repository:

- the control bench expecting another ID value (three ``ERROR`` lines and ``BENCH FAIL 3 errors``)
- the write path bench connecting a port that does not exist (the build fails on ``PINNOTFOUND``)
- the arbiter bench without its PASS line
- the read path bench with ``scan_en`` left open and ``eg_ready`` changed at the edge (``BENCH FAIL 1515 errors``)
- the write path bench with a store of five pending writes (``port 1 ready 1, store 5`` and ``BENCH FAIL 26406 errors``)
- the write path bench on an aligner that holds writes more than 16 past high water (``port 2 offer valid 0`` and ``BENCH FAIL 4459 errors``)
- the write path bench on an aligner that sends nothing when the oldest write is held (``port 2 offer valid 0`` and ``BENCH FAIL 9815 errors``)
- the write path bench on an aligner that sends the next oldest write without its own check (``port 0 offer valid 1`` and ``BENCH FAIL 9 errors``)
- the write path bench on a flow table with a 16-bit written mask (``flow 5 high water 35de6d9 run 16, expected 35de6db 18`` and ``BENCH FAIL 904 errors``)
- the write path bench on a flow table whose high water moves by up to three a cycle (``flow 5 high water 35de6cc run 3, expected 35de6cb 2`` and ``BENCH FAIL 2694 errors``)
- the write path bench on a flow table without the new run at or below high water (``new runs 0000, expected 0080`` and ``BENCH FAIL 14128 errors``), before the ended bit replaced that test
- the write path bench on a flow table without the ended bit in its new-run rule, as release 1.4 continued a run (``new runs 0000, expected 0040``), and the runs case on it (``egress port 5: sample due at tick 239 is 00000000, expected e8a90215``)
- the write path bench on ring banks that send completions for writes of no run, as release 1.4 did (``flow 6 high water 65ba84a run 1, expected 65ba849 0``), and the runs case on them (``egress port 5: sample due at tick 237 is 00000000, expected e62e615a``)
- the runs case on a flow table whose ended bit is set by every event of flow 14, the shape of a mutant that survived the sign-off command's control draw before the cut_resend phase (``egress port 6: sample due at tick 72 is b54705e4, expected 00000000``)
- the write path bench and its model holding writes that belong to no run, as release 1.3 did (``a new run on another port: port 6 still holds 6 writes after 1000 idle cycles``, the same for the header beaten by a higher port, and ``a port took no beat for 1000 cycles``)
- the write path bench and its model sending the end event of a burst that belongs to no run (``a header beaten by a higher port: port 4 still holds 6 writes after 1000 idle cycles``)
- the read path bench with its cancel window one history entry short (``cancel pulses 0080, expected 0000`` and ``BENCH FAIL 1219 errors``)
- a time limit of 0.02 s (every bench, exit 124)

The sign-off command's coverage and mutant figures below come from the top-level bench alone.

Mutants and coverage
--------------------

The sign-off command draws 30 mutants over all modules, of which 26 must be caught, and 20 more in control logic, of which 14 must be caught. On the present RTL and cases its draw catches 27 of 30 and 19 of 20; the survivors are 19, 22 and 26 of the first draw and 91 of the second, all listed below. Before the cut_resend phase, the ended bit of flow 14 set by every event (control mutant 97) survived as well: no case sent a header at next_ts after a burst of flow 14 without its end event. The table compares the cases of commit 5735e84 with those of release 1.2, both on release 1.2's RTL, over three seeds.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Draw
     - All, before
     - All, now
     - Control, before
     - Control, now
   * - seed 1
     - 23 of 30
     - 27 of 30
     - 16 of 20
     - 20 of 20
   * - seed 2
     - 26 of 30
     - 30 of 30
     - 18 of 20
     - 20 of 20
   * - seed 3
     - 23 of 30
     - 26 of 30
     - 15 of 20
     - 18 of 20

Most survivors before were units that no case used: flows 9, 11, 12 and 15, flows above 7 on some ports, the CTRL read-back of outputs other than 3, the framers of outputs 5 to 7 under a stall, a full pending store on some ports, and term pairs that never met on a bank. The changes to the cases answer them:

- Every flow carries continued bursts, new runs and every timestamp bit, and passes every port at high timestamps (workload, runs, wrap, late and random).
- Every output's registers are read back with both values of every bit (config).
- Outputs 1 to 7 are all stalled (stall), and outputs 1 to 7 run bursts of over 1,024 samples (workload).
- The random case puts every request of a tick on one bank and mixes last calls with first requests over every pair of outputs. On the reference model's selection ticks, 89% of the single stuck gates and inputs of the arbiter now give a third grant on a bank or change the grant of a last call, against 50% before.

These survivors remain. No port can show the first six:

- The epoch stretcher's delay register stuck at 0 leaves the epoch level high for one reference cycle instead of two. The core synchroniser samples a level of 100 ns on at least seven core edges, and a core reset that ends in the level's second reference cycle finds no rising edge either way, because the synchroniser flops and their previous value leave reset at 1. Only two epochs two reference cycles apart, which the specification forbids, would restart time twice.
- The header due register of an output loading whenever a burst has not started (the due condition inverted in its load) loads the same due tick in the cycles before the burst's first sample and keeps it after, since the burst index leaves 0 at that sample. A start can change the due tick at the earliest in the third cycle after the sample, and the framer reads the header in the fourth, when the register still holds the right value.
- The epoch synchroniser's second flop and the output sequencer's start stage without reset take their reset values from their inputs, which reset holds at 1 and 0, and every reset lasts at least two core edges.
- An output's read generation bit stuck at 1 never drops an arrival, but the read-ahead buffer takes arrivals only from the fourth tick after a start, by when every read granted before the start has landed.
- An output sequencer's abandon term stuck at 0 (survivor 22, output 4) never closes a burst that a time restart or a start cuts. Only port 0's framer reads the close, to let answers through between bursts; on outputs 1 to 7 the next burst's header starts the framer's next burst either way. The read path bench catches the same change on output 0 (``answers stopped after output 0 was cut by a restart``).
- The scheduler's window entry without its guard on ``near_q`` enters again only when the low 17 bits of the entry tick come round to the first due tick, 2^17 ticks (262,144 cycles) after a start, far beyond any run.

Two more are not reached by the cases:

- The arbiter's comparison bit ``ahead[183]`` stuck at 0, in the logic of output 3's grant. It survives the present draw. It has not been traced to the frames that would show it, and no case has been written for it.
- The colouring link that puts outputs 2 and 5 in the same order, stuck open for one of its two term pairings. It shows only in a frame where output 2 reads in swapped order through a link to output 0 or 1 on another bank, and output 5 has no other link to a lower output.

Coverage is 99.7% of lines (772 of 774) and 99.3% of branches (267 of 269). The lines left are the framer's close of an abandoned burst and the reset synchroniser's ``test_mode`` bypass.

Readings where the specification is open
----------------------------------------

The model takes these readings. Where a reading could differ in the RTL, the cases are built so that the outcome does not depend on it, and the model refuses any stimulus that would.

- When a time restart leaves output 0's burst open, answers are assumed to wait until the first burst after the restart has ended. Every case places its restarts at the end of every running output's burst.
- The specification lets the terms of an enabled output request, while the sequencer only stops at the output's last sample. The model stops a stopped output's fetches after the tick of the write, also works out the other reading, and refuses a case in which another output's grants or drops differ. A counter whose value depends on the reading cannot be read until it is cleared.
- A header inside a burst sends no end event for the cut burst, as the specification states, so the flow's next header starts a new run; the cut_resend phase relies on it.
- "At or below high water" is read as (high_water - t) mod 2^28 < 2^27.
- Drops in the selection tick that ends with a time restart are counted.
- A counter read returns the count at the start of its execution cycle, a clearing write wins over an increment in the same cycle, and READ_COUNT counts a read in the cycle its grant reaches the bank. Cases keep counter reads at least six cycles from any increment, except READ_COUNT inside the sustained window, where every cycle counts eight.
- Gain changes and stops of a running output execute in the second cycle of a tick.
- A header inside a configuration packet, a burst length of 0 or 1 (whose read-back value is not given) and an enable written in the tick of a time restart are not decided, and no case uses them.

What is not covered
-------------------

- Egress cycle timing beyond the due tick. The testbench measures latency itself.
- Stalls on period-1 and period-2 outputs and on port 0, and answers delayed by a stall.
- Flow 14 on port 7 at high timestamps, since the random case's rotation moves flow 14 to port 0 in the round where flow 15 would land there.
- Two ports carrying one flow at the same time, beyond the overlaps of the shared_flow, second_port_run and orphan_high_water phases and those of the random case's moves: reads of the flow that two ports write, whose values the interface specification leaves to either port.
- The tick count passing 2^32, and epochs closer than four reference cycles.
- A time load and an epoch taking effect at the same edge.
- Scan, ``test_mode`` and clock-gate test enables, which the model does not describe.
- The random case starts time with time loads and reads no LATE or EXPIRED counter, because its drops never pause long enough for a read.
- One full-rate flow alone on a port lowering ``ig_ready``: the testbench judges ``ig_ready`` only for beats offered at one sample a tick, and a single flow with its headers in the first cycle of a tick never holds more than four writes at such a beat, so the full_rate phase of the stall run observes the fault through two half-rate flows on port 7.
- A start written two ticks after a stop with reads of the stopped run still in flight: the model refuses a packet header within eight cycles of the answer before it, so two CTRL writes are at least six ticks apart and the restart_stop phase of the config run starts before the stopped run's window opens.
- Two held writes of different flows in front of a third write for the same bank on one port: the port then sends nothing for that bank until one of them is released, which the specification shows always comes, and no case drives it. The write path bench counts it, and none of its seeds 1 to 10 reaches it.
- A read that a new run of its flow overtakes is dropped even when no write of the new run reaches its row, so some samples that were fetched in time play as zero and are counted as late (reads of the runs and epoch cases).
