Run 00: first synthesis and the read-ahead depth
================================================

The first synthesis of the full RTL (slow corner, registers kept, units kept as modules for the
count) gave 86,694 cells at READ_AHEAD_DEPTH 8, against about 37,500 in the plan's unit table.
The specification sets the depth from this count, to the accepted depth (4 to 16) that comes
nearest 38,000 cells. Every depth lies above it, so the depth is 4. The same flow then gave
83,988 cells at depth 4 (RTL 5735e84):

=============================  ======  ==========  ==========
Unit                           Copies  Plan        Depth 4
=============================  ======  ==========  ==========
read scheduler                 1       5,000       18,572
flow table                     1       1,500       16,482
mixers                         8       12,000      12,661
output sequencers              8       (none)      8,975
top level (write rotation)     1       1,500       6,399
configuration decoder          1       3,500       5,628
egress framers                 8       3,000       4,632
ingress aligners               8       5,500       4,396
read crossbar                  1       1,500       2,703
ring banks                     8       300         1,722
read-ahead buffers             8       3,500       1,620
time base and synchronisers    1       200         198
total                                  37,500      83,988
=============================  ======  ==========  ==========

Cause
-----

Three units hold most of the difference. The scheduler looks up the flow table for each of
its 16 terms in the selection tick (16 lookups of 37 bits from 16 flows, about 5,400 cells)
and ranks up to 16 requests per bank by urgency and rotation (about 2,900). The flow table
takes up to eight events and eight completions in every cycle, each with a 28-bit timestamp
selected by flow. The output sequencers, which the plan's table left out, compute the start
of each output and play its samples. Depth 4 saves 1,300 buffer flops against depth 8; the
workload keeps every bank slot busy at depths 4, 8 and 16 in the testbench.

What was not done
-----------------

The count stays within 1.5 times the 76,000 cells that the sign-off limits plan. Sharing the
mixers' multipliers between I and Q would save about 5,300 cells but changes the mixer's
structure in the plan, and was not taken.
