Run 28: functional repairs of release 1.2
=========================================

Release 1.2 broke the interface's rules with legal input in three places: a start written
while a stopped output still had its last sample to play let the stopped run's fetch state
take part in selection under the new read generation; a full-rate flow whose headers move a
sample to the second cycle of its tick filled the five pending writes of its port; and writes,
completions and reads in flight carried no run identity, so a new run could count an older
run's write, a read could meet a new run's write on the same row, and a flow that moved port
while its last write waited stalled for good. This run covers the repairs, their checks and
the layout of the repaired RTL, which is not yet signed off.

Repairs
-------

- Output sequencer: ``running`` is low while a start is pending (commit 8aa8300).
- Ingress aligner: six pending writes (8aa8300). The store holds at most five writes of a
  full-rate flow at the start of a cycle (Dargaville-XC specification, section Ingress).
- Run isolation (8aa8300, e390ea7, d5360b4): a new run drops its flow's pending writes on every
  port and discards its completions for two more cycles; a write more than 32 past its flow's
  high water is held, and the port then tries the next oldest write for the bank; the written
  mask is 32 wide and high water moves at most two a cycle; a header at or below high water
  starts a new run; a read that a new run of its flow overtakes is dropped at the crossbar and
  counted as late; RUN_MAX is 208, 48 timestamps short of the ring, of which writes in flight
  reach 42 (specification, sections Flow table and Read path).
- Writes carry the low eight bits of their timestamp from the aligner on (d5360b4).

The first version held writes at 16 past high water with a one-oldest pick. A review of the
plan against the requirements worked five cases through the model (Dargaville-XC design
review, section Review of the run isolation repairs): two close restarts brought the read
generation back in the model, a moved flow at one sample a tick lowered ``ig_ready``, a held
write held up another flow's write for 31 cycles and lost its samples, a move in the cycle of
the old port's last beat started a new run, and a resend after a long cut burst locked its
port. The second version answers all five.

The RTL with 28-bit write timestamps synthesized to 1,005,033 um2 of cells, a starting
utilization of 45.87% against the bar of 45.5%. Gating the aligner entries (f64912c) took it
to 45.44% but made one tap's tree 0.8 ns later (gated sinks up to 4.04 ns at CTS), and was
reverted (c6b24fe). Carrying eight timestamp bits, which the hold rule makes enough, gave
940,956 um2 and 45.00% with 88,096 cells.

Bench cases
-----------

The sign-off command allows twelve bench runs, so the six new scenarios run as phases after a
core reset at the end of five existing runs, whose stimulus and expected files are unchanged up
to the reset (cc3a630). Each phase fails on release 1.2's RTL and passes on the repaired RTL:

============== ========= ====================================================================
Scenario       Run       Release 1.2's RTL
============== ========= ====================================================================
restart_stop   config    ``read-ahead half 0 overflows``, sample of tick 76 played as zero,
                         ``window entry passed``
full_rate      stall     a beat at one sample a tick waits 2 cycles for ``ig_ready[7]``
rewind_pending late      the first bursts' samples played where the new run plays zero
gap_read       late      timestamp 276's sample played as timestamp 20
port_move      wrap      45 samples played as zero after the flow moved port
late_write     ref_reset the older run's write overwrites the new run's sample, with and
                         without an epoch between them
============== ========= ====================================================================

Expected files regenerated from the corrected model, with the stimulus of these runs kept:

- clustered: reads of flows written more than 208 ticks ahead are counted as expired.
- epoch and runs: reads allowed before a header that starts a new run of their flow are
  dropped and counted as late.
- config, stall, wrap, ref_reset and late: the appended phase; the part before the reset is
  unchanged.

The random case's stimulus changed. Its generator takes the first seed from 12 on that the
model decides. Under the repaired model seed 16, the one of release 1.2, puts a configuration
packet into cycles where the specification leaves open whether it meets the answer before it,
and seed 12 delays a beat that the testbench judges at one sample a tick, which the generator
now refuses as the testbench does. Seed 20 is used.

Function checks
---------------

On commit cc3a630 plus the verification notes (RTL as at 4a6178e):

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 340 s

- Coverage: 757 of 759 lines (99.7%), 261 of 263 branches (99.2%).
- Mutants: 28 of 30 and 19 of 20 caught; survivors 19 and 26 are known, 91 (an arbiter
  comparison bit) is not traced.
- All 12 runs pass, due-to-egress latency at most 8 cycles; the workload keeps every bank slot
  busy with no underrun at READ_AHEAD_DEPTH 4, 8 and 16.
- The four unit testbenches pass (``scripts/run_bench.sh --unit``), the model's 15 checks pass
  and ``tests/gen_cases.py --check`` matches.

Layout
------

Layout runs ``make gds kit-update`` at commit 4a6178e, flow estimates at ss:

================================  ==============  ==============
Figure                            Frozen design   ECO design
================================  ==============  ==============
Setup WNS, routed (ns)            +0.048          -0.461
Hold WNS (ns)                     +0.107          +0.085
Latest clk_core sink (ns)         3.14 at CTS     3.515
Tap target at global route (ns)   3.261
Global-route overflow             156
Routing DRC                       0               0
================================  ==============  ==============

The clock tree changes of run 27 and the tree builder kept from the data paths (4a6178e) bring
the frozen tree back near release 1.2's, but the frozen design's worst paths, from the core
reset synchroniser to ``ig_ready[2]`` to ``[4]``, have 0.05 to 0.11 ns, against more than
1.0 ns in release 1.2, and on the updated kit the configuration terms' paths to the
scheduler's requests, the flow table's high water and the write rotation into the banks fail
by up to 0.461 ns. The ECO design's latest sink misses the 3.5 ns limit by 15 ps.

The sign-off command's slack check on the frozen layout (``--only slack``, every mode and
corner on its own extraction) passed with setup +0.164 ns and hold +0.095 ns::

   PASS  slack        45 of 45 items passed, 387 s
   figures: period_ns=13.333 setup_slack_ns=0.16393 hold_slack_ns=0.09459

Not run: the sign-off command beyond the function checks and that slack check, the own clock, scan, equivalence and
IR checks on the new layout, power, and the hand-off views. The repaired RTL is therefore not
signed off, and release 1.2 (commit 98ff790) stays the signed-off design.
