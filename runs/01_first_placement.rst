Run 01: first placement of the RTL
==================================

The first RTL to synthesize whole (86,694 cells with the eight SRAMs, 16,593 flops,
READ_AHEAD_DEPTH still 8) went through the flow to detailed placement. The outline came
out at 3463.80 x 2165.12 um for 45% at the floorplan, twice the cell area that the plan
expected.

Cause
-----

The placement report timed the block with the flow's own constraints, which leave
``scan_en`` and ``test_mode`` open so that shift paths and the reset bypass take part in
repair. With ``test_mode`` open, ``rst_core_n`` reaches the ``ig_ready`` outputs through
the bypass in the reset synchroniser and the aligners' ``rst_n & ~store_full``. Its
8 ns bound, less the 5.3 ns output budget, left 2.7 ns for a path through the whole
reset tree::

   unit          slack   ends  worst path
   dargaville_xc -0.996   305  rst_core_n -> ig_ready[5]

That path does not exist in the functional mode. In the shift mode it does, and there the
bound of 10 ns less the 10 ns output budget leaves nothing::

   ig_ready[5] (output)   0.000    3.694   -3.694 (VIOLATED)

Fix
---

- The placement figures are taken with the functional constraints, as sign-off times them.
- The shift constraints bound the path from the resets to the outputs by the 50 ns shift
  cycle, so that the output keeps its 10 ns budget. The reason stands above the line.

=====================  =========  =========
Figure                 Before     After
=====================  =========  =========
WNS, func (ns)         -0.996     1.279
TNS, func (ns)         -7.489     0.000
WNS, shift (ns)        -3.694     36.306
Overflow (tracks)      7732       7492
Utilization            48.9%      48.9%
=====================  =========  =========

The worst functional paths were then the mixer's products (1.279 ns), the flow table's
run lengths from the banks' completions (1.281 ns) and the scheduler's term slack
(1.396 ns).

Not checked
-----------

Timing uses ideal clocks and placement parasitics at the slow corner only. No clock tree,
routing, hold repair or fast corner was run.
