Dargaville-XC specification
===========================

Dargaville-XC is the IF sample cross-connect of the gateway switch chip. It takes timestamped bursts of complex samples from the channelizer on eight ingress ports, keeps each flow in a ring spread over eight SRAM banks, and plays samples out on eight egress ports when they fall due. Routing, splitting, rate change and a mix of two flows are chosen per output by configuration. The block is built in sky130 with sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, and runs at 75 MHz.

This document is the plan of record. The ports, register map, packet formats and every outcome that a user of the block can observe are in the interface specification (Dargaville-XC interface). The floorplan, clock tree and power grid are derived in the physical plan (Dargaville-XC floorplan and clocking).

Data flow
---------

.. code-block:: text

   ig_* --> aligners --> write rotation --> ring banks (port 0 writes)
                 \                               |
                  +--> flow table --> read scheduler --> ring banks (port 1 reads)
                                                         |
             eg_* <-- framers <-- mixers <-- read-ahead buffers <-- read crossbar

Units
-----

======================== ======= ==================================================================
Unit                     Count   Function
======================== ======= ==================================================================
ingress aligner          8       parse bursts, number samples, hold up to six pending writes
write rotation           1       give port p bank (p + slot) mod 8 in each cycle, write register per bank
flow table               1       run state of the 16 flows, read permission
ring bank                8       SRAM wrapper, port 0 writes, port 1 reads, capture register at dout1
read scheduler           1       fetch state of 16 terms, bank selection, two-cycle frame, grants
read crossbar            1       8x8, 32 bits, one word per output per cycle
read-ahead buffer        8       READ_AHEAD_DEPTH entries per output, half for each term
output sequencer         8       due ticks, term timestamps and repeat phase at playout
mixer                    8       two terms, 8-bit gains, round and saturate, three stages
egress framer            8       burst headers, four-entry FIFO, overrun count
configuration decoder    1       register file, packets on flow 15 of ingress port 0
time base                1       tick count, epoch synchroniser, reset synchronisers
======================== ======= ==================================================================

Time base
---------

A tick is two ``clk_core`` cycles and is one sample slot of a port. The slot counter is a 3-bit count of ``clk_core`` cycles that is 0 in the first cycle after the core reset ends. Its low bit is the phase: every tick starts in a cycle of phase 0, so ticks start on even cycles counted from the end of reset.

The tick count N is 32 bits. It advances by one at the end of every phase-1 cycle while time is valid. The station time ``now`` is the low 28 bits of N. After a core reset, time is not valid and N stays 0 until the first epoch.

An epoch takes effect at the end of a phase-1 cycle, and the tick that follows is tick 0. The same happens when the TIME_LOAD register is written, except that the tick that follows has the written count. When both take effect at one edge, N is loaded with 0. Either event is called a time restart below. A time restart:

- sets time valid and loads N (0 for an epoch, the written value for TIME_LOAD);
- empties the run of every flow and marks every flow as not started;
- toggles the write generation bit, so writes accepted before it never count as written;
- restarts every enabled output at the new N.

Header events, end events and write completions in the cycle in which a time restart takes effect are discarded.

Epoch crossing
~~~~~~~~~~~~~~

The ``clk_ref`` domain turns each ``ref_epoch`` pulse into a level that is high for two ``clk_ref`` cycles: ``epoch_delay`` takes ``ref_epoch`` and ``epoch_level`` takes ``ref_epoch | epoch_delay``, both registered on ``clk_ref``. The core samples ``epoch_level`` through a two-flop synchroniser and keeps the previous synchronised value. An epoch is seen in a cycle where the synchroniser output is 1 and the previous value is 0. It is held pending and takes effect at the end of the first phase-1 cycle at or after that cycle.

Both synchroniser flops and the previous value reset to 1. A core reset that ends while the level is high therefore sees no rising edge, and that epoch is lost. A reference reset clears only the ``clk_ref`` registers, which can only lower the level, so it never restarts time. Epochs must be at least four ``clk_ref`` cycles apart.

Ring addressing
---------------

Flow f, timestamp t is stored in bank (t + f) mod 8, row 32f + ((t >> 3) mod 32). Each bank holds 32 samples of each of the 16 flows, and a flow's ring of 256 samples spans all eight banks. All timestamp arithmetic is modulo 2^28.

Ingress
-------

Each port accepts one beat in a cycle where ``ig_valid`` and ``ig_ready`` are both high. A beat with ``ig_first`` set is a header. The samples that follow a header are numbered from its timestamp upwards, and the beat with ``ig_last`` set ends the burst. Malformed beats are dropped and counted per port (see the interface specification for the cases).

A header of flow 15 on port 0 starts a configuration packet, and its beats go to the configuration decoder instead of the ring. Flow 15 on other ports is an ordinary flow.

Each port has a pending store of six writes. ``ig_ready`` is high when the core is out of reset and the store held fewer than six writes at the start of the cycle. In each cycle the write rotation offers port p the bank (p + slot) mod 8. The port then sends the oldest pending write for that bank, if any, to the bank's write register. If that write is held (below), the port sends the next oldest write for the bank in its place, unless that one is held too. A beat accepted in cycle a can be sent from cycle a + 1.

A burst belongs to its flow's current run from the cycle in which its header event takes effect, and stops belonging to it in the cycle in which another port's header starts a new run of the flow. A burst whose header event does not take effect, because a higher port sends an event of the same flow in that cycle, belongs to no run. Each write records whether its burst belonged to the run in the cycle in which its sample was accepted. A write that belongs to no run is never held and sends no completion to the flow table, and the last sample of a burst that belongs to no run sends no end event, so such a burst never moves the flow's ``next_ts`` or ``high_water``. Only two ports carrying one flow at once bring such bursts about.

A write is held while it lies too far ahead of its run: the write belongs to its flow's current run, the flow is started and the write's timestamp t is more than 32 past the flow's ``high_water`` (WRITE_LEAD), judged on the low 8 bits as (``high_water`` + 32 - t) mod 256 >= 128. A held write stays in the store and waits for its bank to come round again. The low 8 bits judge exactly every write from 95 below to 160 above high water. Each timestamp of a run is written by one write (see Flow table), and high water passes a timestamp only once that write has completed, so the pending writes of a run always lie above its high water.

No write waits in a store for good. A run continues only at ``next_ts`` once its last burst has sent its end event, and only the run's own bursts send end events, so the bursts of a run follow one another, each from the timestamp where the one before it ended, and every timestamp of the run below a held write was accepted before it, on some port. The timestamp just above high water is never held, and a write waits behind held writes only if they were accepted before it. Following the writes that each waits for therefore leads to earlier and earlier acceptances and ends at a write that is sent when its bank comes round. A write that belongs to no run waits only for the writes before it for its bank.

A full-rate flow on a port of its own takes at most five samples in any eight cycles, since a header can move a sample to the second cycle of its tick, and each of its writes waits at most eight cycles for its bank, so its writes never fill the six entries and ``ig_ready`` stays high. Its writes not yet counted span at most six timestamps, so none of them is held.

Each aligner sends two kinds of events to the flow table: a header event (flow, timestamp) when it accepts a header, and an end event (flow, next timestamp) when it accepts the last sample of a burst. A burst that a new header cuts short sends no end event, so ``next_ts`` keeps the value of the flow's previous end event, and the flow's next header starts a new run (see Flow table). A write carries the low 8 bits of its timestamp from the aligner on, which fix its bank and row. A write sent to its bank in cycle c is reported to the flow table as a completion (flow, low 8 bits of the timestamp, write generation bit) and counts as written in the flow-table state from cycle c + 3.

Flow table
----------

Each flow has a started bit, an expected next timestamp ``next_ts``, an ended bit (the run's last burst has sent its end event), the high water ``high_water`` (every timestamp up to it has been written in the current run), the run length ``run_length`` (timestamps up to and including ``high_water`` that hold the current run, saturating at 208) and a 32-bit written mask for the timestamps ``high_water`` + 1 to ``high_water`` + 32.

- A header event (f, t) starts a new run if the flow is not started, t differs from ``next_ts``, or the ended bit is clear, that is while a burst of the run is open, on any port, or after a burst that a header cut short: started is set, ``high_water`` = t - 1, ``run_length`` = 0, the mask is cleared and ``next_ts`` = t. Every pending write of flow f that was in a store at the start of the cycle is dropped, on every port. A write sent in that cycle still reaches its bank. A sample accepted in that cycle belongs to the new run on the port whose header started it, and to no run on any other port (see Ingress). Otherwise the burst continues the run and nothing else changes. Either way the ended bit is cleared. So a run never takes samples from two bursts at once, and a resend never writes a timestamp of the run again.
- An end event (f, n) sets ``next_ts`` = n and the ended bit.
- A completion (f, t), which only a write of a run sends, sets the mask bit of t if the flow is started, its write generation bit is current, and t lies in ``high_water`` + 1 to ``high_water`` + 32, judged as (t - ``high_water``) mod 256 in 1 to 32. Every write of a run is sent at most 32 past high water and is not counted before it completes, so the low 8 bits place it. ``high_water`` advances over the contiguous set bits at its bottom, by at most 2 in a cycle, and ``run_length`` grows by the same amount up to 208. Completions of a flow are discarded in the cycle in which it starts a new run and in the two cycles after it, since they come from writes sent up to that cycle.
- If several ports send events for one flow in the same cycle, only the event of the highest-numbered port takes effect.

An event takes effect at the end of the cycle after the beat was accepted. A read of (f, t) is allowed when the flow is started and (``high_water`` - t) mod 2^28 < ``run_length``.

The 48 timestamps left out of the 256-sample ring cover the writes in flight, so a read never meets a write of its run on the same row. We derive them from the write lead and the read latency:

- A read allowed in the first cycle of tick S (cycle 2S) reaches its bank with its grant in cycle 2S + 4 or 2S + 5, and the SRAM takes its row at the end of the next cycle. A write lands ahead of it only if it was sent by cycle 2S + 5.
- High water moves at most 2 at the end of each of the cycles 2S to 2S + 4, so in cycle 2S + 5 it is at most 10 above the high water that allowed the read.
- A write sent in cycle c lies at most 32 past the high water of cycle c, so a write that lands ahead of the read lies at most 42 past the high water that allowed it. The read's timestamp is at most 207 below that high water, and another timestamp on its row lies at least 256 above it, 49 past high water.

A new run is empty, its flow's older writes still in the stores are dropped, their completions are discarded, and a read that a new run overtakes is dropped at the crossbar (see Read path). A gap, a rewind, an epoch or a flow moving to another port therefore never exposes rows of an older run.

A flow that moves to another port in a cycle after its last beat on the old port continues its run and keeps every sample. Its last writes on the old port wait behind at most five older writes for their banks, one sent in each rotation of eight cycles, so they are sent within 48 cycles, counted by cycle 51, unless a held write of another flow stands ahead of them. The new port takes at most 26 of its samples at one a tick in that time, so none of its writes reaches the lead of 32 and no completion falls outside the mask. A new port that takes the flow faster than a sample a tick can reach the lead, and its held writes can then fill its store and lower ``ig_ready``.

Outputs and terms
-----------------

An output has a period P of 1, 2 or 4 ticks, a delay (16 bits, in ticks) and a burst length L of at least 2. It has two terms. A term names a flow, an 8-bit unsigned gain (128 is unity) and a ratio: 1, repeat 2, repeat 4, skip 2 or skip 4. Output sample m falls due at tick delay + m x P.

An output starts at tick N0 when time becomes valid or restarts while it is enabled, or in the tick after the one in which its enable bit is written from 0 to 1. Every start flushes the output's read-ahead buffer, resets its terms' fetch state and toggles its read generation bit, and the buffer takes arrivals only from the fourth tick after N0 (the first cycle of tick N0 + 4), so reads in flight are dropped even when two starts come close enough together to bring the generation bit back. The first sample is the smallest m0 >= 0 with delay + m0 x P >= N0 + 16, so the first fetch never falls inside the scheduler's window at the start. Each term then loads its timestamp from m0:

============= ==================== ==================
Ratio         timestamp            repeat phase
============= ==================== ==================
1             m0                   0
repeat k      floor(m0 / k)        m0 mod k
skip k        m0 x k               0
============= ==================== ==================

Timestamps are taken modulo 2^28. After the start, a ratio-1 term advances by one every output sample, a repeat-k term by one every k output samples, and a skip-k term by k every output sample, so no counter wraps out of step with the flow. A repeated sample is read once and used k times.

Read scheduler
--------------

The scheduler runs once a tick and keeps a fetch state for each of the 16 terms (term number 2o + i for term i of output o). The fetch state is the timestamp t of the next sample to fetch and the tick D at which that sample is first used. After a fetch or a drop it moves on: a ratio-1 term to t + 1 and D + P, a skip-k term to t + k and D + P, a repeat-k term to t + 1 and D + (k - r) x P, where r is the repeat phase of the first use (0 after the first sample).

In the selection tick S the fetch window is W = 4 + READ_AHEAD_DEPTH / 2 ticks. An enabled term of an enabled output requests bank (t + f) mod 8 when D - S lies in 5 to W and the flow table, as it stands in the first cycle of tick S, allows the read. Each bank grants at most two requests, taking the smallest (D - S) first and breaking ties by the smallest (term - S) mod 16. A term therefore reads at most once a tick and an output at most twice.

A candidate with D - S = 5 that is not granted is dropped. It is counted as expired if the flow is started and (``high_water`` - t) mod 2^28 lies in ``run_length`` to 2^27 - 1, that is at or below high water but outside the run. It is counted as late otherwise (not yet written, not started, or no free bank slot), and so is a granted read that its flow's new run overtakes (see Read path). The fetch state moves on in either case. Drops in a selection tick that ends with a time restart are still counted. Reads are never shared between terms. Two terms that want the same sample read it separately, which keeps every set of grants colourable into two cycles.

The granted reads of tick S form the frame of tick S + 2. Each read is given the first or second cycle of the frame so that no bank and no output is used twice in one cycle. Each output reads its term i in cycle x_o xor i. Outputs that share a bank form groups, the lowest-numbered output of each group has x_o = 0, and the others follow. A bipartite graph of degree two or less can always be coloured so. The grant for each bank is registered and reaches the bank one cycle later.

A read granted in cycle g of the frame is in the read-ahead buffer from cycle g + 5. Since D >= S + 5, every fetched sample is in the buffer by the first cycle of its due tick, and it is fetched at least three ticks before it falls due.

The scheduler counts every granted read in READ_COUNT. The sustained workload (below) keeps all 16 slots of every frame busy.

Read path
---------

The ring bank's port 1 takes the row address at a rising edge. The SRAM gives its read data after the falling edge, and the capture register at ``dout1`` takes it at the next rising edge, so half a cycle covers the access and the wire to the capture register. The crossbar takes each bank's captured word to the output that the grant named, with the term and the output's read generation bit, and the read-ahead buffer stores it in that term's half with the low 8 bits of its timestamp as a tag.

A read whose flow starts a new run in any cycle from 2S, the first cycle of its selection tick, to the cycle before its grant reaches the bank (2S + 3 for the first cycle of the frame, 2S + 4 for the second) is dropped at the crossbar, because a write of the new run can reach the same row first. Its term's LATE counter counts it in cycle 2S + 7, a phase-1 cycle, so it never meets a drop of the scheduler, which is counted in a phase-0 cycle. The bank slot stays used and READ_COUNT counts the read.

Read-ahead buffer and playout
-----------------------------

Each output has READ_AHEAD_DEPTH entries of 32 bits, half for each term, written in fetch order. An entry is held from its arrival until its last use. At the due tick D of sample m, the output sequencer reads the oldest entry of each term in the first cycle of the tick. If its tag equals the low 8 bits of the term's timestamp, it is the sample, and it is removed after its last use. Otherwise, or if the half is empty, the term contributes zero. A disabled term contributes zero and is not counted.

The window keeps arrivals within the buffer: a ratio-1 term at period 1 holds at most W - 4 = READ_AHEAD_DEPTH / 2 entries, and the other ratios and periods hold fewer.

Mixer
-----

Each output adds g0 x s0 + g1 x s1, adds 64, shifts right by 7 (arithmetic) and saturates to 16 bits, for I (bits 31:16) and Q (bits 15:0) alike. The multiply, the sum with rounding and the saturation are three pipeline stages.

Egress
------

Every output plays its samples on its own port in bursts of L samples, counted from m0. Each burst starts with a header that carries the output number in bits 31:28 and the due tick of its first sample in bits 27:0. Configuration answers share port 0 with output 0 and are sent between its bursts.

Without stalls, answers or headers, the beat of a sample due at tick D is presented in cycle 2D + 6, counting the first cycle of tick D as cycle 2D. A header ahead of it adds one cycle and an answer ahead of it two, so the latency from due to egress is at most 9 cycles, against the bound of 12. The bound holds for every sample while ``eg_ready`` has been high since its due tick, because a late or expired sample is replaced by a counted zero at its due time.

Each framer has a four-entry FIFO ahead of its output register. A sample due at tick D enters the FIFO in cycle 2D + 4, with its burst's header ahead of it when it is the first, and a burst is started only if two entries are free then. An entry whose beat moves to the output register in that cycle counts as free. While ``eg_ready`` is low, the FIFO and the output register hold five beats, and the burst is cut short as the interface specification describes. Samples due up to the tick that ends with a time restart are still played, with ``last`` where their burst ends. A burst still open after them is abandoned: no beat of it carries ``last``, and the next beat of the port is a header. A receiver takes a header inside a burst as the end of the cut burst, as the ingress ports do. An answer is sent only when the FIFO of port 0 is empty and output 0 is between bursts, so each answer delays output 0 by at most two cycles, and the delay drains before the next answer.

Configuration
-------------

Configuration packets arrive on flow 15 of ingress port 0 and are answered on egress port 0. The decoder takes one packet at a time. A command executes in the cycle after the packet's last beat is accepted, and its answer of two beats waits for the egress framer of port 0. A packet that arrives while an answer waits is dropped and counted. A read returns the register's value at the start of the execution cycle, and a clearing write wins over an increment in the same cycle. READ_COUNT counts a read in the cycle in which its grant reaches the bank. The formats and the register map are in the interface specification.

Clocks, resets and modes
------------------------

============ ============ ============ ============ ============
Mode         clk_core     clk_ref      scan_en      test_mode
============ ============ ============ ============ ============
func         13.333 ns    100 ns       0            0
shift        50 ns        50 ns        1            1
============ ============ ============ ============ ============

- The epoch level is the only signal that crosses between the clocks.
- Each domain has its own asynchronously asserted, synchronously released reset. ``rst_core_n`` alone clears every core register, the configuration and the flow table, holds ``ig_ready`` and ``eg_valid`` low, and leaves time not valid until the next epoch. The ``clk_ref`` domain keeps running. ``rst_ref_n`` alone never restarts time. An epoch during a core reset is lost.
- Full scan: scan flops are added after synthesis and stitched by location into eight chains on ``clk_core`` and one on ``clk_ref``. ``test_mode`` bypasses both reset synchronisers.
- Clock gates are sky130_fd_sc_hd__sdlclkp behind a wrapper, with the test enable on ``scan_en``. One gate is placed in front of each read-ahead buffer entry, each configuration register, each event counter, each egress framer FIFO entry, the next timestamp and the high water of each flow in the flow table, and the term timestamps and the header timestamp of each output sequencer. These registers load only on the few cycles when their enable is high. SRAMs, clock gates and synchronisers sit behind wrappers.

Sustained workload
------------------

Eight full-rate flows enter one on each ingress port, and each flow is read by two outputs. Every output runs at period 1 with two ratio-1 terms, and the residues (f - delay) mod 8 of the 16 terms cover each bank exactly twice. At tick S a ratio-1 term with fetch state D = S + W reads bank (S + W + f - delay) mod 8, so each bank gets exactly two requests every tick. All 16 slots of every frame are busy, no sample is late, and this holds at every depth from 4 to 16.

When all 16 residues are equal, each tick asks 16 reads of one bank, which gives two. At depths 4 and 8 the other terms drop their samples and count them as late, and the outputs keep playing on time. At depth 16 the window of 12 ticks lets the terms settle at eight different leads, one pair of terms for each bank, and nothing is late. The reference model shows both.

Sizes
-----

READ_AHEAD_DEPTH is 4 to 16 (8 planned) and is set from the first synthesis count to come nearest 38,000 cells. The measured count and the chosen depth are recorded in the runs record.

The first estimate of about 38,000 cells (37,500 in the unit table of the plan) is corrected to about 82,000 from the first synthesis, run 00 of the runs record. The read scheduler came out at 18,572 cells against 5,000 planned and the flow table at 16,482 against 1,500, and the output sequencers (8,975 cells) had no estimate. The read-ahead depth moves the total by a few percent: 86,694 cells at depth 8 and 83,988 at depth 4. The sign-off size check allows 1.5 times the 76,000 cells of the sign-off limits, so 114,000.

=====================================  ==========  ====================================
Size                                   Cells       Source
=====================================  ==========  ====================================
First estimate                         38,000      unit table of the plan (37,500)
Corrected plan                         82,000      first synthesis, run 00
First synthesis, depth 8               86,694      run 00
First synthesis, depth 4               83,988      run 00, RTL 5735e84
Frozen RTL, depth 4                    81,663      sign-off size check, runs 12 and 14
Size check bar                         114,000     1.5 x 76,000 of the sign-off limits
=====================================  ==========  ====================================
