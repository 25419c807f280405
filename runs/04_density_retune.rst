Run 04: density after the slew change
=====================================

After run 03 the design has a quarter fewer cells, so the target density of 0.42 packed it
into a smaller part of the band, and the tightest gcells went to 107% of what detailed
routing can fill. We lowered the target again, on the same netlist (RTL 5735e84).

==================  ==========  ==========  ==========
Figure              0.42        0.35        0.30
==================  ==========  ==========  ==========
WNS (ns)            0.653       1.198       0.872
TNS (ns)            0.000       0.000       0.000
Overflow (tracks)   8819        2613        1488
Tightest gcells     107%        98%         97%
Cell area (um2)     1,004,356   1,007,935   1,011,880
==================  ==========  ==========  ==========

We took 0.35: it meets every gcell and gives the best slack, where 0.30 spreads the wires
further for little less congestion. Run 05 revisits the choice on the next netlist.

Worst paths by unit
-------------------

From ``build/flow/reports/place_paths_by_unit.txt`` (functional mode, slow corner, 5% OCV,
0.4 ns uncertainty, ideal clocks):

==============================  =========  ======================================================
Unit                            Slack (ns) Worst path
==============================  =========  ======================================================
``g_output[*].u_mixer``         1.198      ``u_output_sequencer/mix_gain_q`` to ``u_mixer/product_q``
``u_read_scheduler``            1.292      ``u_config_decoder`` term register to ``request_q``
``u_flow_table``                1.293      bank ``comp_flow_q`` to ``run_length_q``
``u_config_decoder``            1.416      ``beats_q`` to ``answer_data_q``
``g_output[*].u_output_seq..``  1.620      ``u_time_base/tick_count_q`` to ``lead_positive_q``
``g_port[*].u_aligner``         1.623      ``next_ts_q`` increment
==============================  =========  ======================================================

The placement target of -0.67 ns is met with 1.198 ns. The first three units hold the
paths that a clock tree and routed wires will shorten first.

Checks
------

- ``make check-floorplan``: all items pass, among them 45.0% at the floorplan, aspect
  1.601, orientations, halos, pin sides and order, and nine chains (1907 or 1908 flops on
  ``clk_core`` and 4 on ``clk_ref``), each ending at its ``scan_out``.
- ``make check-flow``: both modes' constraints match the netlist and leave no endpoint
  unconstrained; the SRAMs are legal; both supplies reach every pin.
- ``make early`` on ``3_4_detail_place.def``::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  exceptions   3 of 3 items passed, 162 s
     PASS  constrained  19 of 19 items passed, 164 s
             note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ref_n
     PASS  sdc          21 of 21 items passed, 166 s
     PASS  placement    2 of 2 items passed, 460 s
     SIGNOFF PARTIAL dargaville_xc (not signed off): 5 passed; not run: design, bench, ...

Not checked
-----------

No clock tree, hold repair, fast corner, routing or DRC. Hold slack is at the slow corner
with ideal clocks.
