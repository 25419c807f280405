Run 10: clock gate copies
=========================

The routed design of run 08 missed the specification's insertion delay: 4.09 ns at the slow
corner against 3.5 ns. Two earlier attempts had not closed it (run 06: larger leaf clusters
and a clkbuf_16 root, then a designed H trunk). This run looked at the latest paths of the
routed tree first, and changed only the clock gates.

Cause
-----

The latest sink was a configuration register behind a clock gate. Its clock came through
the tree to the gate at 2.69 ns, and the gate and the tree behind it took 1.40 ns more::

   u_config_decoder/g_output[3].g_term[1].u_term_gate/u_cell/CLK   2.691  at 2298.6 1115.2
   clkbuf_0_u_config_decoder__00025_/A                              3.030  at 2301.4 1112.5
   clkbuf_2_1__f_u_config_decoder__00025_/A                         3.566  at 1877.3 1224.0
   clkbuf_leaf_1_u_config_decoder__00025_/A                         3.942  at 1639.0 1321.9
   u_config_decoder/g_output[3].g_term[1].term_reg_q[1]$_DFF_PP0_   4.091  at 1638.5 1316.5

Every one of the 65 gates was the same. Synthesis gives each enable one gate, but its
registers lie where their readers are: a configuration term's 16 registers spread over
1.1 mm beside the eight mixers, and a read-ahead entry's 40 over 0.5 to 0.9 mm. Behind each
gate the tree builder built a tree of two or three levels, 0.9 to 1.4 ns deep, and then
padded every free branch to match, with chains of small buffers at one spot (levels 7 to 9
of the tree at the same place, 0.15 ns each).

Fix
---

The clock tree stage (``flow/cts.tcl``) now copies each gate before the tree is built.
The gate's registers are split in halves along the longer side of their bounding box until
each group holds at most six registers within 60 um. Each group gets its own copy of the
gate, with the same enable and test enable, placed at the group's centre, and the copies are
legalised. The trees are then built on the two clock ports' nets alone, so each copy is a
sink of the tree and drives its group without more cells. The 65 gates became 551.

Each step was measured on the same placement with the project's clock check, on placement
estimates and with the 5% late derate:

==============================================  =========  ==========  ==================
Tree (same placement)                           Insertion  Skew (ns)   Clock pins over
                                                (ns)                   0.22 ns at ss
==============================================  =========  ==========  ==================
Run 08 settings                                 3.904      0.248       not counted
Tree builder's own gate copies                  3.833      0.238       not counted
Copies of at most 12 within 120 um, trees       4.929      1.273       not counted
behind every gate
The same, trees on the port nets only           3.485      0.295       761
Copies of at most 8 within 40 um                3.292      0.247       29
Copies of at most 6 within 60 um (taken)        3.294      0.202       38
==============================================  =========  ==========  ==================

- The tree builder's own copying left the gates' trees as deep as before.
- With a tree behind every copy, the builder still gave each copy a root buffer, and one of
  its buffers drove a long wire at 1.2 ns of slew.
- Groups of 12 put 0.29 ns of slew on 761 register clock pins at the slow corner, where the
  tree aims at 0.22 ns so that the typical corner stays under 150 ps. Six registers within
  60 um keep the copies at the tree's aim. The pins still over 0.22 ns are the SRAMs'
  second clock pins and the tree builder's own leaves.
- On the run 08 settings, a skew limit of 0.45 ns in place of 0.3 ns gave the same tree,
  and leaving the gates' trees out of the balancing gave 2.0 ns of skew.

Results
-------

The flow ran again from the tree to the ECO (2 minutes 41 seconds on eight threads). The
figures of the routed design come from the sign-off command's extraction at the slow corner
(``signoff run --only slack,electrical,clocks,equiv,rtl,structure,crossings``) and the
project's clock check on it::

   parasitics: build/so-clk/parasitics/ss_100C_1v60.spef
   clk_core   15277      3.144      3.469      0.326
   latest sink   g_port\[6\].u_aligner/entry_data_q\[83\]$_DFFE_PP_/CLK
   PASS insertion: 3.469 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.326 ns, limit 0.60, aim 0.45 (met)

==================================  ===============  ===============
Figure                              Run 08 (ECO)     Run 10 (ECO)
==================================  ===============  ===============
Clock gates                         65               551
Insertion, routed (ns)              4.091            3.469
Skew, routed (ns)                   0.298            0.326
Tree builder's latency (ns)         3.49 - 3.72      2.96 - 3.17
Setup WNS, flow, slow (ns)          0.663            0.894
Hold WNS, flow, fast (ns)           0.103            0.106
Global route overflow               151              172
Router violations                   0                0
==================================  ===============  ===============

The latest sink is now a free register at the west edge, 2.5 mm from the clock pin, behind
ten stages of the tree. The limit is met with 31 ps to spare, and the aim of 3.2 ns is not.
The kit update's heavier wires will take part of that margin, so the ECO must hold the tree
as it is.

Not checked here
----------------

The equivalence checks passed on the netlist with the copies (sign-off's equiv and rtl).
DRC, LVS, IR drop and power were not run in this run; the full run follows in run 11.
