Run 05: density against a moving netlist
========================================

The clock-gate change of RTL bfb24b1 added 680 cells to 81,671. With the flow unchanged,
density 0.35 then placed far worse than on RTL 5735e84, although the outline, the fences
and the settings were the same:

   Total  2864494  1177320  41.10%  7 / 5 / 7447
   Tightest area (1311.0, 966.0) (1338.6, 993.6) um: 103% of what detailed routing can fill

and the scheduler's request registers, fed by the configuration decoder's term registers
across the band, fell to 0.454 ns of slack.

Cause
-----

The hot gcells lie in the middle of the band, where the flow table meets the banks'
completions and the scheduler meets the configuration decoder's term registers and the
crossbar. At 0.35 the placer packs these units tightly, and small changes in the netlist
move the congestion by half and the slack by 0.7 ns. Between 5735e84 and bfb24b1 the
better of the two densities changed sides for slack, but 0.30 gave less congestion on both.

Fix
---

The target density is now 0.30. The picture in ``placement.png`` is of that run.

=====================  ===========  ===========  ===========  ===========
RTL                    5735e84      5735e84      bfb24b1      bfb24b1
Density                0.35         0.30         0.35         0.30
=====================  ===========  ===========  ===========  ===========
WNS (ns)               1.198        0.872        0.454        0.700
Overflow (tracks)      2613         1488         7447         4247
Tightest gcells        98%          97%          103%         98%
Cell area (um2)        1,007,935    1,011,880    1,005,617    1,010,767
=====================  ===========  ===========  ===========  ===========

Worst paths by unit at 0.30 on bfb24b1:

==============================  ==========  ========================================================
Unit                            Slack (ns)  Worst path
==============================  ==========  ========================================================
``u_flow_table``                0.700       bank ``comp_ts_q`` to ``run_length_q``
``u_read_scheduler``            0.718       ``u_config_decoder`` term register to ``request_q``
``g_output[*].u_mixer``         0.791       ``u_output_sequencer/mix_gain_q`` to ``product_q``
==============================  ==========  ========================================================

The slack of these three paths depends on where the placer puts whole units, so a
registered copy of the term fields at the scheduler and of the completions at the flow
table would take most of the spread out of them.

Not checked
-----------

Only one seed of the placer was run for each point. No clock tree, routing or fast corner.
