Run 22: where release 1.1's power goes
======================================

Release 1.1 drew 209.3 mW on the sustained workload at tt (frozen design) and 213.3 mW (ECO
design), against release 1.0's 199.9 and 210.5 mW. Before changing anything we split the sign-off
runs' power by instance (run 21's build, ``build/signoff/NAME/power/instances.tsv``) by unit and by
kind, and read the workload's activity on every clock gate and every register enable
(``activity/activity.tcl`` of the same runs). ``scripts/power_table.py`` writes the tables
(``make power-table POWER_RUN=build/signoff/NAME``). Its rows must add up to the run's own
``power_mw`` within 0.1 mW, and it stops on an instance it cannot place in a unit or a register
without clock activity. Given run 21's folder with a cut power table, it stopped with
"sum 81.392 mW against the run's 209.283 mW".

By unit
-------

A cell's switching power is that of the net it drives. The SRAM row holds the macros' Liberty
power (33.3 mW) and the 6 mW a macro that the sign-off configuration adds.

====================================  ======  ==========  ==========
Unit                                  Cells   Frozen, mW  ECO, mW
====================================  ======  ==========  ==========
SRAMs                                 8       81.39       81.40
Trees below the taps                  1,119   33.24       34.36
Ingress aligners                      4,936   16.02       16.25
Repair and port buffers at the top    13,571  14.66       15.80
Ring bank logic                       2,755   10.07       10.65
Output sequencers                     9,075   9.92        10.08
Read scheduler                        20,552  9.06        9.34
Egress framers                        4,826   8.05        8.14
Mixers                                12,592  7.28        7.39
Flow table                            19,511  6.33        6.41
Read crossbar                         2,735   3.91        4.00
Configuration decoder                 7,112   3.35        3.35
Read-ahead buffers                    1,633   2.23        2.28
Clock gate copies                     551     1.85        1.86
Clock trunk                           36      1.66        1.73
Time base and resets                  205     0.23        0.23
Hold buffers                          206     0.06        0.06
====================================  ======  ==========  ==========

By kind
-------

==========================================  ==========  ==========
Kind                                        Frozen, mW  ECO, mW
==========================================  ==========  ==========
SRAM                                        81.39       81.40
Register clock pins and internals           51.00       51.00
Clock tree cells and their wires            36.75       37.95
Combinational logic                         36.34       38.90
Register data (their outputs' nets)         3.80        4.09
==========================================  ==========  ==========

The clock kind equals sign-off's ``clock_power_mw`` (36.7 and 38.0 mW).

Clock gates and enables
-----------------------

Of 15,265 registers, 1,848 (12.1%) sit behind 551 copies of the RTL's 65 gates. The read-ahead
entries' gates pass 21.1% of clock edges, the configuration registers' 0.1 to 0.2%. A register
behind a gate takes 0.1 to 0.9 uW of clock and internal power, one clocked every cycle 3.0 to
4.3 uW whatever its enable does. The 13,417 registers clocked every cycle take 49.8 mW; 6,645 of
them have an enable pin. The groups with most, with the share of cycles their enable is high:

==================================================  =====  ======  ============
Register group                                      Bits   mW      Enable high
==================================================  =====  ======  ============
Aligner entries (data, timestamp, flow)             2,560  10.45   8.7%
Egress framer FIFO entries                          1,088  4.39    11.0%
Configuration decoder event counters                784    2.78    no enable pin
Mixer products                                      768    2.52    no enable pin
Read scheduler term timestamps                      448    1.85    42.5%
Output sequencer mix samples                        512    1.75    no enable pin
Output sequencer term timestamps                    448    1.74    12.1%
Flow table next timestamps                          448    1.66    0.9%
Flow table high water                               448    1.63    1.4%
Output sequencer header timestamps                  224    0.84    1.4%
==================================================  =====  ======  ============

What the tables decided
-----------------------

- W1. The trees below the taps are the largest block after the SRAMs: 1,119 clkinv_16 whose
  inputs (37.7 fF each, 42 pF in all) weigh more than the 15,265 register clock pins (27 pF).
- W3. Registers clocked every cycle with seldom-high enables hold about 25 mW of clock-pin power.
  Gating all of the listed groups would take about 5,000 enable cells out, which lowers the
  starting utilization by about 0.7 points below its check's 44.5% floor, since the outline is
  fixed. The event counters cost no area (they have no enable cell), and of the rest the groups
  that fit are the framer entries, the flow table's timestamps and the sequencer's term and
  header timestamps (44.57% measured at the floorplan) or the aligner entries alone (44.53%).
  We took the first set, which leaves more room to the floor for the same power.
- W2. Combinational logic is 36.3 mW and the buffers that repair and the port stage add between
  units 14.7 mW, most of it the switching of the long nets that they drive, which stays with or
  without them. The share that the flow's upsizing costs is therefore a few milliwatts at most.
