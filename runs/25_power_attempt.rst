Run 25: release 1.2's attempt (W1, W2 and W3 together)
======================================================

The attempt puts together the sized trees of run 24 (W1), the global-route repair of run 23
(W2) and the RTL clock gates of commit 4152f7d (W3), on the release 1.1 outline, pins, SRAM
places, grid and trunk. It is the only attempt that was built to sign-off; runs 23 and 24
judged the variants at the tree and global route.

What was run
------------

On one build of the content of commit 98ff790, with 8 threads for the layout:

- The sign-off command with ``--record`` and ``--only`` every check that gives a recorded
  figure (placement, power, electrical, parasitics, slack, clocks, constrained, exceptions,
  routing, size, bench, goals, and frozen for the ECO design): all passed on both designs,
  in 31 and 32 minutes, partly side by side.
- The sign-off command with ``--only`` design, coverage, structure, crossings, equiv,
  mutants, gatesim and rtl on the frozen design: all passed.
- Own checks on the frozen design: equivalence with the RTL (1,366 compare points),
  utilization, hold buffers, scan shift, unknown outputs after reset, clock insertion and
  skew on the sign-off run's SPEF, the frozen tree on the updated kit; on the ECO design the
  ECO bounds. All passed. The ECO design's own clock, hold-buffer, scan and unknown-output
  checks, the view checks, DRC, LVS, antenna and IR were not run here; the release run
  runs them.
- A CI run in a clean clone with an empty home folder: passed in 15.1 minutes.

The first run of the scan shift check failed: "chain 2: after 1481 flops the path reaches 0
scan inputs and the chain's output 0 times". The routed setup repair had sized an inverter on
the chain to bufinv_8, which the check's trace did not know. The trace now reads bufinv cells
as inverters, and all nine chains trace and shift (1,907 or 1,908 flops each on ``clk_core``,
4 on ``clk_ref``).

Figures
-------

=========================================  ==============  ==============  ==============
Figure                                     1.0             1.1 (run 21)    1.2 attempt
=========================================  ==============  ==============  ==============
Power, frozen and ECO (mW)                 199.9, 210.5    209.3, 213.3    192.6, 196.6
Clock power, frozen and ECO (mW)           27.7, 35.4      36.7, 38.0      33.7, 35.0
Setup, func, ss, frozen and ECO (ns)       1.006, 0.469    1.190, 0.699    0.974, 0.622
Worst hold, ff, frozen and ECO (ns)        0.083, 0.051    0.067, 0.072    0.060, 0.064
Latest sink, frozen and ECO, ss (ns)       3.469, 3.396    3.198, 3.312    3.192, 3.315
Skew, frozen and ECO (ns)                  0.326, 0.507    0.365, 0.368    0.433, 0.416
Frozen tree on the updated kit (ns, ps)    3.661, 153.8    3.312, 136.3    3.315, 120.0
Skew of the same (ns)                      not measured    0.368           0.459
Hold buffers, share of cell area           0.14%           0.09%           0.14%
ECO's changed cells (sign-off, own)        0.94%, 0.75%    0.01%, 0.01%    0.05%, 0.04%
Cells synthesized                          81,663          81,663          81,285
Standard-cell area (um2)                   not listed      1,105,983       1,071,296
Starting utilization                       44.94%          44.94%          44.57%
=========================================  ==============  ==============  ==============

Power from the sign-off runs' power check, at tt on the workload. Latest sink and skew from
``make clock`` and ``make clock-table`` on the sign-off run's SPEF, at ss with the late
derate. The frozen tree on the updated kit from ``make kit-frozen-clock`` (latest sink at ss
and largest clock pin slew at tt).

Against the issue's bars: power below release 1.0's on both designs (limits 199.9 and 210.5
mW), but the aims of 185 and 195 mW are missed by 7.6 and 1.6 mW; latest sinks within 0.1 ns
of release 1.1's (3.298 and 3.412 ns) and within 3.5 ns; frozen tree on the updated kit
within 3.5 ns and 145 ps; skew within 0.45 ns on both designs (the frozen tree on the updated
kit before the ECO is at 0.459 ns, which the ECO brings to 0.416 ns); setup above +0.8 and
+0.45 ns; hold met with hold buffers at 0.14% of cell area; changed cells 0.05% against an
aim of 2%.

Power table, before and after
-----------------------------

``make power-table`` on run 21's frozen design (run 22) and on this attempt's:

====================================  ==========  ==========
Line (frozen design, mW)              1.1         1.2
====================================  ==========  ==========
Trees below the taps                  33.24       27.31
Clock gate copies                     1.85        4.82
Clock trunk                           1.66        1.55
Register clock pins and internals     51.00       39.05
Combinational logic                   36.34       34.82
Repair and port buffers at the top    14.66       14.37
Flow table                            6.33        3.33
Egress framers                        8.05        3.99
Configuration decoder                 3.35        0.57
Output sequencers                     9.92        7.47
Registers behind a clock gate         1,848       5,288
====================================  ==========  ==========

What limits the attempt
-----------------------

- The aligner entries (2,560 bits, enable high on 8.7% of cycles, 10.5 mW of clock-pin power)
  stay ungated: with the other groups gated they would take the starting utilization below
  its check's floor on the fixed outline (run 22).
- 1,297 of the 1,617 gate copies need sdlclkp_4 to keep their output slew within 0.18 ns, and
  the copies take 4.8 mW against 1.9 mW in release 1.1.
- The latest branch of each tap keeps clkinv_16, since the sizing holds each tap's latest
  arrival, and the trees below the taps still take 27.3 mW.

No second or third attempt was built.
