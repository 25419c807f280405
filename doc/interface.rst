Dargaville-XC interface
=======================

This is what the channelizer, the modem interface and the control software see of Dargaville-XC. It is complete enough to verify the block from its ports. Cycle numbers count ``clk_core`` rising edges, and "tick" is two cycles as in the specification.

Ports
-----

============== ===== ====== ====== ===========================================================
Port           Dir   Width  Edge   Function
============== ===== ====== ====== ===========================================================
ig_valid       in    8      west   beat offered, one bit per port
ig_ready       out   8      west   beat taken when valid and ready are both high
ig_first       in    8      west   beat is a header
ig_last        in    8      west   beat is the last sample of its burst
ig_data        in    256    west   port p is bits 32p+31 to 32p
eg_valid       out   8      east   beat offered
eg_ready       in    8      east   beat taken when valid and ready are both high
eg_first       out   8      east   beat is a header
eg_last        out   8      east   beat is the last of its burst
eg_data        out   256    east   port p is bits 32p+31 to 32p
clk_core       in    1      south  75 MHz core clock
clk_ref        in    1      south  10 MHz station reference, asynchronous to clk_core
ref_epoch      in    1      south  epoch pulse, synchronous to clk_ref
rst_core_n     in    1      south  core reset, asserted low, asynchronous assert
rst_ref_n      in    1      south  reference reset, asserted low, asynchronous assert
scan_en        in    1      south  scan shift enable, also the clock gates' test enable
test_mode      in    1      south  test mode, bypasses the reset synchronisers
scan_in        in    9      south  scan chain inputs, chains 0 to 7 on clk_core, chain 8 on clk_ref
scan_out       out   9      south  scan chain outputs
============== ===== ====== ====== ===========================================================

Ingress and egress inputs are timed against ``clk_core``, ``ref_epoch`` against ``clk_ref``. In functional mode ``scan_en`` and ``test_mode`` are held low.

Bursts
------

A burst is one header beat and at least one sample beat, with ``first`` set on the header and ``last`` on the final sample.

====== ===================================================================
Beat   Contents
====== ===================================================================
header flow ID in bits 31:28, timestamp of the first sample in bits 27:0
sample I in bits 31:16 and Q in bits 15:0, both signed
====== ===================================================================

The samples of a burst have consecutive timestamps. A full-rate flow carries one sample a tick. A port may offer a beat in every cycle, and ``ig_ready`` only falls when its six pending writes are full, which one full-rate flow never causes. A write of its flow's current run more than 32 timestamps past what the run has written waits in the port, so a flow sent faster than a sample a tick can fill the pending writes, for example just after it moved from a port whose writes still wait. Every such write is sent once the run's earlier samples are written, and no write waits in a port for good.

Malformed ingress beats are dropped and counted in the port's MALFORMED register:

- a sample beat outside a burst;
- a header with ``last`` set (a burst without samples);
- a header inside a burst, which also ends the open burst there (the new header is taken);
- a header with ``last`` inside a burst, which ends the open burst and counts once.

An egress header carries the output number in bits 31:28 and the due tick of the burst's first sample in bits 27:0. A configuration answer is a burst of two beats on egress port 0 whose header has flow ID 15.

Configuration packets
---------------------

A configuration packet is a burst of flow 15 on ingress port 0.

======= ==================================================================================
Beat    Contents
======= ==================================================================================
header  bits 31:28 = 15, bits 15:0 = tag, bits 27:16 ignored
command bit 31 = 1 for a write, 0 for a read; bits 11:0 = register address, bits 30:12 ignored
data    write data (writes only)
======= ==================================================================================

A read is two beats and a write three, with ``last`` on the final beat. A packet of any other length is malformed. A packet cut short by a new header has no last beat, so it is dropped without an answer, and the new packet is taken. The decoder answers every packet that it takes:

======= ================================================================
Beat    Contents
======= ================================================================
header  bits 31:28 = 15, bits 27:24 = status, bits 15:0 = tag
data    the register's value after the command (0 for status 1 or 3)
======= ================================================================

========= ==========================================================
Status    Meaning
========= ==========================================================
0         done
1         no register at this address
2         refused: the register is read-only or its output is running
3         malformed packet
========= ==========================================================

The decoder takes one packet at a time. A command executes in the cycle after the last beat of its packet is accepted, and the answer then waits until egress port 0 can take it. A packet whose header arrives while an answer waits, including the cycle in which the answer leaves, is dropped whole and counted in CFG_DROPPED, and ``ig_ready[0]`` is never held low for it. A header taken in the cycle in which the packet before it executes is dropped, so packets need one idle cycle between them.

Register map
------------

Addresses are word addresses. Counters saturate at their maximum, and a write of any value to a counter clears it. Every register resets to 0 except ID.

========= =============== ====== ==============================================================
Address   Name            Access Contents
========= =============== ====== ==============================================================
0x000     ID              R      0x44584301
0x001     STATUS          R      bit 0: time valid
0x002     TICK_COUNT      R      tick count N in the cycle the command executes
0x003     TIME_LOAD       R/W    write: restart time at this count; read: last value written
0x004     READ_COUNT      R/clr  bank reads granted (32 bits, wraps)
0x005     CFG_DROPPED     R/clr  configuration packets dropped (16 bits)
0x008+p   MALFORMED[p]    R/clr  malformed beats on ingress port p (16 bits)
0x100+16o CTRL[o]         R/W    bit 0 enable, bits 5:4 period (0: 1, 1: 2, 2: 4 ticks), bits 31:16 burst length
0x101+16o DELAY[o]        R/W    bits 15:0 delay in ticks
0x102+16o TERM0[o]        R/W    bit 0 enable, bits 7:4 flow, bits 10:8 ratio, bits 23:16 gain
0x103+16o TERM1[o]        R/W    as TERM0
0x104+16o LATE0[o]        R/clr  term 0 samples dropped as late (16 bits)
0x105+16o EXPIRED0[o]     R/clr  term 0 samples dropped as expired (16 bits)
0x106+16o LATE1[o]        R/clr  as LATE0 for term 1
0x107+16o EXPIRED1[o]     R/clr  as EXPIRED0 for term 1
0x108+16o OVERRUN[o]      R/clr  samples dropped at egress (16 bits)
========= =============== ====== ==============================================================

Ratio codes: 0 ratio 1, 1 repeat 2, 2 repeat 4, 3 skip 2, 4 skip 4. A burst length of 0 or 1 is played as 2 and reads back as written. Unused bits read as 0. Writes to ID, STATUS and TICK_COUNT are refused. A write of period code 3 or ratio codes 5 to 7 is refused and changes nothing.

Output configuration in service
-------------------------------

While an output's enable bit is set:

- a write to DELAY is refused;
- a write to TERM0 or TERM1 whose fields other than the gain equal the current ones changes the gain from the next tick on; any other such write is refused and changes nothing;
- a write to CTRL with the enable bit set is refused;
- a write to CTRL with the enable bit clear stops the output, and the other fields of the write take effect at the next start. The first sample that falls due after the tick of the write ends the current burst and carries ``last``; if a new burst would have started with it, no burst is started. The output then plays nothing until it is enabled again. Its terms fetch nothing from the selection tick after the tick of the write, so samples that fall due later are neither read nor counted.

Until its last sample has played, a stopped output takes new gains and term enable bits from the next tick, and DELAY and the other TERM fields at its next start.

A write that sets the enable bit starts the output in the next tick, as the specification describes, with a new burst. A start written before a stopped output's last sample falls due abandons that sample: the open burst ends without ``last``, and the output's next beat is the new burst's header.

Where requests meet
-------------------

=================================================== =====================================================================
Case                                                Outcome
=================================================== =====================================================================
a read and a write on one SRAM row                  never happens: a read is allowed at most 207 timestamps below high water and no write in flight lies more than 42 above it, so the two never share a row; a read that a new run of its flow overtakes is dropped and counted as late
two writes to one bank in one cycle                 never happens: the write rotation gives each bank to one port a cycle
two ports carrying one flow at once                 not supported: every header that does not continue the flow starts a new run there, and a header from another port while a burst of the flow is open starts one too, but the other port's writes still reach the ring, so a read can return a sample that either port wrote, of any timestamp; of events from two ports in one cycle, only the higher port's takes effect; a burst whose run another port has started again, or whose header event lost to a higher port's, belongs to no run: its writes reach the ring without waiting for the lead and without moving the flow's high water, its end leaves the flow's next timestamp alone, and its port goes on taking beats; a flow that moves to another port in a cycle after its last beat on the old port is read cleanly
two terms reading one sample                        each reads it separately, in separate bank slots
a configuration write to an output while it plays   as described above; gains change at the next tick, other changes need the output stopped
answers against sample bursts on egress port 0      an answer waits until output 0 is between bursts and never splits a burst; its two beats enter the FIFO in a cycle in which output 0 writes nothing and the FIFO is empty once that cycle's beat has left, and a dropped burst counts until its last sample has passed
``eg_ready`` held low                               the FIFO fills; the sample that takes its last free entry carries ``last``; later samples of that burst are dropped and counted in OVERRUN; the next burst starts at its own boundary if the FIFO then has two free entries, and is dropped and counted otherwise
``ig_ready`` low                                    the beat waits at the port; nothing is lost
a core reset alone                                  ``ig_ready`` and ``eg_valid`` fall at once; every core register, the configuration and the flow table clear; time is not valid until the next epoch; the first beat can be taken in the first cycle after the reset synchroniser releases
a reference reset alone                             the epoch level clears; time is not restarted and the core keeps running
an epoch during a core reset                        lost; an epoch level that is still high when the core reset ends is ignored
an epoch in mid-traffic                             time restarts; flows are not started until their next header; read-ahead buffers and fetch states restart; outputs start again from their first sample
a malformed burst                                   its bad beats are dropped and counted; samples of a cut burst that were taken stay valid until the flow's next header, which starts a new run, since a cut burst sends no end event
a timestamp gap, rewind or repeated header          the header that does not continue the flow starts a new run, and reads see only that run; a header continues the flow only at the next timestamp after a burst that ended with ``last``; the flow's older writes still waiting in any port are dropped, and its reads allowed before the header that have not reached their bank are dropped and counted as late
the timestamp and ring wrap                         all timestamp arithmetic is modulo 2^28, and the ring is addressed by the low 8 bits
a sample not fetched three ticks before it is due   played as zero and counted as late or expired; the output plays on time
=================================================== =====================================================================
