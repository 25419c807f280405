Run 14: frozen and ECO designs from a clean checkout
=====================================================

Commit 5cdf1c3 (RTL as at 5709c1e, the flow of run 12 and the ECO of run 13, with both
designs' figures in ``runs/signoff.csv``) was cloned twice into empty folders with empty
build folders. ``make signoff-frozen`` ran in one and ``make signoff-eco`` in the other,
which are the two halves of ``make signoff``. Each rebuilt everything it needs from
synthesis on, the ECO half its own frozen design and updated kit too. The ECO half's
database and DEF came out equal, byte for byte, to those of run 13.

Frozen design
-------------

Synthesis to GDS and the sign-off run took 66 minutes with the ECO half beside it::

   PASS  lvs          10 of 10 items passed, 1958 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dargaville_xc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed with the figures of run 12 (insertion 3.469 ns, skew 0.326 ns,
hold buffers 0.14%, all nine scan chains, no unknown control output, equivalence proved).

ECO design
----------

Run alone after two stops for memory (see below), the sign-off run and the own checks took
56 minutes, and the record check compared the run with the figures of run 13::

   PASS  frozen       7 of 7 items passed, 683 s
   PASS  lvs          10 of 10 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 3178 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dargaville_xc_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks and the ECO bounds passed with the figures of run 13::

   PASS insertion: 3.396 ns to 15277 sinks of clk_core, limit 3.5, aim 3.2 (missed)
   PASS skew: 0.507 ns, limit 0.60, aim 0.45 (missed)
   PASS hold buffers: 330 cells, 1480 um2, 0.14% of 1089658 um2 of standard cells, limit 8%
   PASS scan shift: 9 chains, 15265 flops, each pattern seen at scan_out
   PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle
   PASS srams: 8 SRAMs in place
   PASS changes: 0.75% of the frozen layout's standard cells changed besides banned cells, limit 8%

The equivalence check proved the ECO netlist equal to the RTL (955 compare points).

Result
------

Both configurations pass sign-off at the same limits, with every own check: the frozen
design on the installed kit and the ECO design on the updated kit.

Not checked, or resting on estimates
------------------------------------

- Timing through the SRAMs and the IR drop rest on the SRAM's typical-only view and 6 mW
  for each SRAM. DRC treats the SRAMs as black boxes and density was not run.
- The equivalence check takes copies of a clock gate to start as the gate does, and with
  two clocks its pulse rule is off.
- The two halves ran in two clones rather than as one ``make signoff``, and the ECO half's
  sign-off step was restarted on its own build after the stops for memory.
- Commits after 5cdf1c3 changed how the ECO bounds check counts the replacement of a banned
  cell, of which this design has none, and moved the layout tool's routed repair behind a
  procedure in ``tools/``. A rebuild after the latter gave a netlist and DEFs equal byte for
  byte to those of this run, for both designs; the sign-off command was not run on it again.

Memory
------

The ECO half's sign-off run was stopped twice by the kernel for lack of memory, while the
frozen half's run and, the first time, a CI run were going beside it. Its Python process
held 15 GB and the frozen run's 11 GB, with DRC and the timing sessions on top, on a machine
of 47 GB. The flow's build stayed, and ``make signoff-eco`` was started again in the same
folder, alone, and emptied the sign-off folder first. Two sign-off runs of this design do
not fit side by side on such a machine.
