Checks: equivalence and the own sign-off scripts
================================================

We ran the equivalence check and the block's own sign-off scripts on one build of the flow.
RTL 5709c1e went through synthesis, detailed placement, the clock tree and the repair after
the tree, with the flow scripts of b252c5c and the clock tree stages that were not yet
committed. The scripts are those of 249d1ff. The databases of that build were copied to
``build/checks/snapshot`` before the next flow run replaced them, so every figure below
comes from the same netlist. Each check ran with four threads.

==================  ===========================  =========================  =======  ======
Check (make)        Target                       Figure                     Result   Time
==================  ===========================  =========================  =======  ======
``equiv``           placed netlist equals RTL    proved, 955 compare        pass     84 s
                                                 points
``utilization``     45% at the floorplan         44.94%, 46.08% placed      pass     9 s
``clock``           insertion at most 3.5 ns     3.971 ns                   fail     13 s
``clock``           skew at most 0.6 ns          0.179 ns                   pass
``hold-buffers``    under 8% of cell area        0.03% (61 cells)           pass     11 s
``scan-shift``      every chain shifts           9 chains, 15,265 flops     pass     13 s
``xcheck``          no unknown control output    4 scan_out bits unknown    fail     7 s
==================  ===========================  =========================  =======  ======

Both misses stand in ``signoff/pending``.

Equivalence
-----------

The netlist is written from the placed database by the layout tool and compared with the
RTL by the equivalence checker (``tools/equiv.py``). ``scan_en`` is held at 0, the nine
``scan_out`` bits are taken off the reference and off a copy of the netlist, both clocks are
listed, and the pulse rule is off because there are two clocks, so glitches on clocks and
resets are not checked. The eight SRAMs are compared at their pins. Registers may start in
any state that the RTL can match. The 64,844 tap cells are the only instances that the
checker drops, and the script fails if it drops anything else.

::

   PASS equivalence: 955 compare points, 64844 tap and filler cells left out

The proof took 84 s while an eight-thread layout run was using the machine, and 40 s on an
earlier placed netlist with the machine nearly idle.

``equiv-bad`` changes the gate right behind ``ig_ready[0]`` (``a41oi_2`` to ``o41ai_2``) and
must see the check fail as not equivalent. It did, with a difference at ``ig_ready[0]``
after one clock frame, in 158 s and 180 s. Our first faulty netlist changed the first
``nand2_1`` of the file instead, which sits deep in the flow table's logic. There the
checker found no relation between the registers and gave up without an answer after
918 s. The script counts that as a failure, which is right, but it shows less and takes a
quarter of an hour, so the kept case is the gate at the port.

Utilization
-----------

Cells, taps and SRAMs over the core, from the floorplan DEF with taps and grid and from the
placed DEF.

=========  ===================  ======================  ===================  ============
DEF        Core (um)            Cells (um2)             Taps (um2)           Utilization
=========  ===================  ======================  ===================  ============
start      3424.24 x 2140.64    81,663 (936,379)        64,844 (81,133)      44.94%
placed     3424.24 x 2140.64    97,368 (1,020,140)      64,844 (81,133)      46.08%
=========  ===================  ======================  ===================  ============

The eight SRAMs add 2,276,308 um2 in both. The starting figure is judged to 45% within half
a point. The placed one is shown but not judged, since repair adds cells there by design.

Clock insertion and skew
------------------------

``scripts/clock_insertion.tcl`` reads the database after the repair that follows the tree,
the functional constraints with their 5% derates, the slow libraries and the SRAM's view.
No SPEF exists before routing, so parasitics were estimated from placement. Insertion is
the latest late arrival of the rising edge, and skew is the spread of the late arrivals over
all 15,277 sinks of ``clk_core`` (15,261 flops and both clock pins of every SRAM).

::

   clock      sinks   min (ns)   max (ns)  skew (ns)
   clk_core   15277      3.792      3.971      0.179
   clk_ref        4      0.330      0.330      0.000
   latest sink   g_bank\[5\].u_ring_bank/u_sram/clk0
   FAIL insertion: 3.971 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.179 ns, limit 0.60, aim 0.45 (met)

The flow's own latency report of the same database gives the same 3.971 ns. The tree is the
tree builder's own, without the trunk designed for 2.92 ns in the floorplan and clocking
notes (section Clock tree), and it misses the limit by 0.47 ns and the aim by 0.77 ns.
Two earlier trees of the same flow measured 3.512 and 3.887 ns. The skew meets the aim
with room. ``clk_ref`` is printed but not judged.

``clock-bad`` runs the script on the placed database, where 13,494 flops, SRAMs and clock
gates hang on the clock port's net, and the script fails it on that count.

Hold buffers
------------

Cells of the database after the repair that are not in the database of the tree, and that
either carry the repair's ``hold`` names or are delay cells, count as hold buffers.

=================================  =====
Cell                               Count
=================================  =====
sky130_fd_sc_hd__buf_1             43
sky130_fd_sc_hd__clkdlybuf4s50_1   5
sky130_fd_sc_hd__clkbuf_2          4
sky130_fd_sc_hd__dlygate4sd2_1     3
sky130_fd_sc_hd__clkbuf_4          3
sky130_fd_sc_hd__clkdlybuf4s25_1   2
sky130_fd_sc_hd__buf_2             1
=================================  =====

They take 305 um2, 0.03% of the 1,041,022 um2 of standard cells. The other 343 buffers that
the same stage added for setup and slew are not counted. The script fails when the two
databases hold the same cells, because then no repair ran between them.

Scan shift
----------

``scripts/scan_shift.py`` traces the nine chains in the placed netlist from ``scan_in``
through buffers and SCD pins to ``scan_out``, checks them against the flow's scan report and
that every scan flop is in a chain, and then runs ``tb/scan_shift_tb.sv`` in the simulator
with the kit's cell models. With ``scan_en`` and ``test_mode`` at 1, both clocks at 50 ns
and ``clk_ref`` shifting chain 8, the bench shifts random bits for twice the longest chain
plus 64 (3,880 shifts). Every bit must reach ``scan_out`` exactly its chain's length later,
which is checked over the chain's length plus 65 shifts.

=====  ======  ========================================================================
Chain  Flops   Last flop
=====  ======  ========================================================================
0      1907    ``g_bank[0].u_ring_bank/write_data_q[22]``
1      1908    ``g_bank[0].u_ring_bank/capture_q[14]``
2      1907    ``g_bank[1].u_ring_bank/write_data_q[9]``
3      1908    ``g_bank[2].u_ring_bank/capture_q[19]``
4      1908    ``u_config_decoder/count_q[666]``
5      1907    ``g_bank[3].u_ring_bank/write_data_q[28]``
6      1908    ``g_bank[3].u_ring_bank/capture_q[9]``
7      1908    ``g_output[1].u_egress_framer/entry_q[134]``
8      4       ``u_epoch_stretch/epoch_level_q``
=====  ======  ========================================================================

Every chain passed. The faulty case ``tests/cases/bad_scan_netlist.v`` has nine chains of
two flops, one of them with its scan enable tied low. Its trace is clean, and the
simulation fails on chain 4 alone.

Unknown outputs after reset
---------------------------

``tb/xcheck_tb.sv`` starts the placed netlist from unknown state in the simulator, holds
both resets for eight ``clk_ref`` cycles with both clocks running, releases them and reads
``ig_ready``, ``eg_valid``, ``eg_first``, ``eg_last`` and ``scan_out`` at every falling edge
of ``clk_core`` for 400 cycles, with one epoch on the way.

::

   XCHECK scan_out[1] is x from cycle 0 after the release
   XCHECK scan_out[3] is x from cycle 0 after the release
   XCHECK scan_out[6] is x from cycle 0 after the release
   XCHECK scan_out[7] is x from cycle 0 after the release

Cause
~~~~~

In functional mode ``scan_out`` shows the last flop of its chain. Chains 1, 3 and 6 end on
SRAM capture registers and chain 7 on an egress FIFO entry. None has a reset, and they hold
SRAM read data or entries that were never written, so these outputs stay unknown. Chains 0,
2 and 5 also end on flops without a reset, but those load zeros from the idle write path in
the first cycle. The RTL ties ``scan_out`` low, so the gate netlist differs from it here, and
the equivalence check cannot see it because ``scan_out`` is taken off both sides.

Fix, tried on a copy
~~~~~~~~~~~~~~~~~~~~

Gating each ``scan_out`` with ``scan_en`` (one ``sky130_fd_sc_hd__and2_1`` per chain) at
stitching makes the port 0 in functional mode, as in the RTL. On a copy of the placed
netlist with that edit the check passed, and the equivalence check then proved ``scan_out``
too, without taking it off (964 compare points, 45 s). Ending each chain on a flop with a
reset would also do. The change belongs to the flow's stitching script and has not been
made there.

Faulty cases
------------

``make checks-bad`` ran every case below in 195 s, most of it the equivalence case, and each
check refused its input.

====================  =======================================================  ========================
Target                Input                                                    Failure seen
====================  =======================================================  ========================
``equiv-bad``         placed netlist, the gate behind ``ig_ready[0]`` changed  not equivalent
``utilization-bad``   ``tests/cases/bad_utilization.def``                      60.02% at the start
``clock-bad``         placed database, no clock tree                           13,494 cells on the port
``hold-buffers-bad``  ``tests/cases/bad_hold_buffers.def``                     24.05% of cell area
``scan-shift-bad``    ``tests/cases/bad_scan_netlist.v``                       chain 4, 36 wrong bits
``xcheck-bad``        ``tests/cases/bad_xcheck_netlist.v``                     ``ig_ready[0]`` unknown
====================  =======================================================  ========================

A missing database, DEF or netlist fails each script as well, and so does a DEF whose
component count differs from its header, a scan report that disagrees with the netlist or a
simulation that prints no summary.

Not run
-------

- No routed database existed, so the clock figures rest on placement estimates. The
  script's SPEF path was run once with a SPEF written from the same estimate, and gave
  the same figures. Extracted parasitics have not been read.
- The scan shift and the unknown-output runs used the placed netlist, not a routed one.
- Hold buffers were counted after the first repair only. Repairs after routing will add to
  them.
- ``clk_ref`` insertion and skew are printed, not judged.
