Run 30: the record of the repaired RTL's layout
===============================================

Run 30 renews ``runs/signoff.csv`` for the repaired RTL ahead of the release run, and runs
the own clock, hold-buffer and ECO bounds checks on the same build. Every layout below was
built on 8 threads, every sign-off run with ``-j 6`` or ``-j 7``.

A cell and a net of the same name
---------------------------------

The first record run of the frozen design, on the layout of commit 29d0232 (that of run 29's
column E), failed two checks::

   ERROR power        0 of 1 items passed, 183 s
           error run: yosys exited with 1: .../layout/final.v:362278: ERROR: Cannot add cell
           `\reset_east_data' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 456 s
           fail ss_100C_1v60: 1 of 114604 loaded nets have no or partial parasitics
           (unrouted or open?): reset_east_data

The placement repair named each copy of the reset synchroniser's bypass mux after the net
that it drives (``reset_west_data``, ``reset_east_data``). The power check's netlist reader
refuses a cell and a net of one name, and the extraction's name map gave that net no
parasitics. A scan of the frozen design's routed netlist for cells and nets of one name
found these two and no other. The slack check
of run 29 had passed on the same layout. Commit ad84b5a names the cells ``reset_west_mux``
and ``reset_east_mux``. The layout rebuilt from the placement repair on gives the same
figures as run 29's column E in the flow's own timing: routed setup +0.808 ns and hold
+0.072 ns, ECO setup +0.159 ns and hold +0.113 ns, the ECO's latest ``clk_core`` sink
3.463 ns with 0.397 ns of skew, no tree split and no pad. The build took 6.4 minutes from
the placement repair to the ECO's GDS.

The record
----------

On that layout the sign-off command ran with ``--record --only placement,power,electrical,
parasitics,slack,clocks,constrained,exceptions,routing,size,bench,goals`` (and ``frozen`` on
the ECO design), the two designs partly side by side. Every check passed, in 18 and 19 minutes::

   dargaville_xc       SIGNOFF PARTIAL: 12 passed; record: 20 figures written
   dargaville_xc_eco   SIGNOFF PARTIAL: 13 passed; record: 21 figures written

Commit fb1d4c6 holds the file that they wrote.

=========================================  ===============  ===============  ===============
Figure                                     Release 1.2      Frozen, run 30   ECO, run 30
                                           (frozen, ECO)
=========================================  ===============  ===============  ===============
Power on the workload (mW)                 192.6, 196.6     192.1            196.1
Worst setup, all modes and corners (ns)    0.974, 0.622     0.697            0.468
Setup, func, ss (ns)                       0.974, 0.622     0.859            0.468
Setup and recovery, shift, ss (ns)         1.126, 1.101     1.357, 0.697     0.951, 0.471
Worst hold, ff (ns)                        0.060, 0.064     0.065            0.099
Cells synthesized                          81,285           88,096           88,096
Standard-cell area (um2, own check)        1,071,296        1,134,626        1,135,819
Wire length (m)                            9.20             9.48             9.48
Timed endpoints, excepted                  79,244, 12,382   77,301, 11,908   77,301, 11,908
ECO's changed cells (sign-off)             0.05%                             0.39%
Clock pin slew, tt (ps)                    120.0            120.5            128.0
Port register skew, clk_core, ss (ns)      not listed       0.177            0.180
=========================================  ===============  ===============  ===============

The frozen design's worst setup figure is now the recovery of the reset pins from
``rst_core_n`` in shift mode, where ``test_mode`` bypasses the synchroniser and the
constraints give the reset 10 ns to its pins: 0.697 ns, the repair's reset chain of run 29.
In functional mode the worst frozen path runs from the time base's slot counter to a ring
bank's write data (0.859 ns). The ECO design's worst is functional, from port 7's flow to
port 0's entry valid (0.468 ns), with its shift recovery at 0.471 ns. Worst hold on the
frozen design is ``scan_in[3]`` to a ring bank's scan input (0.065 ns at ff).

Own checks on the same build
----------------------------

The clock checks read each design's slow-corner SPEF from its record run above::

   PASS insertion: 3.259 ns to 14973 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.386 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 240 cells, 1231 um2, 0.11% of 1134626 um2 of standard cells, limit 8%

The frozen layout on the updated kit (``make kit-frozen-clock``)::

   PASS insertion: 3.383 ns to 14973 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.397 ns, limit 0.60, aim 0.45 (met)
   PASS clock pin slew: 128.0 ps at g_bank[6].u_ring_bank/capture_q[29]$_DFF_P_/CLK over 14973 pins, limit 150, aim 145 (met)

The ECO design, and its bounds against the frozen layout::

   PASS insertion: 3.383 ns to 14973 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.397 ns, limit 0.60, aim 0.45 (met)
   PASS hold buffers: 528 cells, 2349 um2, 0.21% of 1135819 um2 of standard cells, limit 8%
   PASS changes: 0.30% of the frozen layout's standard cells changed besides banned cells, limit 8%

The ECO's latest sink reads 3.383 ns on the sign-off extraction, against 3.463 ns in the
ECO's own timing (run 29), so it leaves 117 ps to the 3.5 ns limit and misses the 3.2 ns
aim by 183 ps. The frozen design misses the aim by 59 ps, where release 1.2 met it by 8 ps.

The layout pictures in ``runs/`` were drawn again from this build (``make pictures``): the
clock's routed wires are 40 trunk and 2,394 tree nets.

Liberty views one corner a session
----------------------------------

The sign-off command's notes on closing now warn that a block's timing views written with
several corners loaded give the fast view the slow clock-to-output. The project's views
were already written so: ``make handoff`` runs the view writer once for each corner with only
that corner's Liberty and SPEF, and the Liberty view check compares each view with the flat
design timed in a session of its own at that corner. Nothing was changed for it.

Not run here
------------

The rest of the sign-off (lock, function, structure, crossings, equivalence, grid, antenna,
IR, DRC, LVS, corners, SDC and the rebuilt views), the scan shift and unknown-output runs, the
view checks, the IR analysis fed at the strap ends and the power table were left to the
release run (run 31).
