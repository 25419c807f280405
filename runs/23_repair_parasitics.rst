Run 23: repairs on the global-route estimate against sign-off's extraction (W2)
===============================================================================

Release 1.1's flow judges every repair after the clock tree on the layout tool's parasitics:
the global-route estimate up to detailed routing, its own extractor after it. Run 20 found that
extractor 5.4% heavier in wire capacitance than sign-off's, and the estimate reads the worst
functional setup at ss 0.2 ns below sign-off on release 1.1's build. The question was whether
calibrating the flow's per-layer resistance and capacitance to sign-off's extraction would let
repair stop earlier and give back area and power.

What was run
------------

All on release 1.1's build (run 21's routed design and its sign-off SPEF at ss):

- ``scripts/calibrate_layer_rc.py`` reads the routed DEF for each net's wire length on each
  layer and its vias, and the sign-off SPEF for each net's total capacitance and resistance, and
  fits capacitance and resistance per um for met1 to met4 (least squares over nets of 2 fF and
  more, with the spread of the ratios and their medians checked before it writes a
  ``set_layer_rc`` file). It refuses a SPEF with more than 0.5% of the DEF's nets missing; that
  refusal was not tried on a faulty SPEF, as the script is a study tool and no check.
- ``scripts/estimate_against_signoff.tcl`` loads the same database, estimates parasitics from
  global routes with the platform's values and then with the fitted ones, reads the sign-off
  SPEF last, and prints for each the capacitance ratio against the SPEF over all nets and clock
  nets, the worst setup at ss and the latest ``clk_core`` sink.

Fitted against the platform's values (capacitance per um in pF, from the sign-off SPEF):

=====  ============  ==========  ===================================
Layer  Platform      Fitted      Fitted resistance against platform
=====  ============  ==========  ===================================
met1   1.724e-4      1.815e-4    1.5 to 1.9 times on every layer
met2   1.362e-4      1.695e-4
met3   2.150e-4      1.973e-4
met4   1.481e-4      1.882e-4
=====  ============  ==========  ===================================

Worst functional setup at ss and latest ``clk_core`` sink on release 1.1's routed database:

=================================================  ==============  ================
Parasitics                                         Setup (ns)      Latest sink (ns)
=================================================  ==============  ================
Global-route estimate, platform values             0.981           3.196
Global-route estimate, fitted per layer            0.549           3.309
Sign-off SPEF read on the same database            1.189           3.198
=================================================  ==============  ================

Findings
--------

- The fitted values made the estimate more pessimistic, not less. The global routes run about
  16% longer than the detailed routes on the same nets (they take the routing grid's detours and
  count each net's guide), so a per-length fit to detailed wires adds that surplus on top. The
  layer capacitances themselves are within 20% of the platform's. The added resistance moves
  the worst path by about 7 ps.
- ``set_layer_rc -corner`` silently switches the layout tool's estimate to another model; the
  fitted file therefore sets the values without a corner.
- The estimate cannot be calibrated to sign-off by layer values; the length model is the cause.
  The flow keeps the platform values and instead aims its global-route setup repair at 1.1 ns
  on failing paths only (``-few_cells``), so that it no longer upsizes cells on paths that
  sign-off finds with a nanosecond to spare.

Repair variants on the attempt's placement
------------------------------------------

On the placement of run 24's attempt, global route and its setup repair were run with two
settings, clock group power and combinational power read vectorless at tt, setup read on the
sign-off extraction of the same layout (OpenRCX with the kit's rules):

==============================================  ================  ============
Global-route repair                             Comb. power (mW)  Setup (ns)
==============================================  ================  ============
Margin 0.9 ns, every violating cell             88.6              1.200
Margin 0.9 ns, ``-few_cells``                   87.1              0.962
==============================================  ================  ============

Two further levers were tried and taken back: power recovery by the repair command gave no
change on this design, and allowing repair to spend slack on area raised the cell area by 0.6%
for no gain in power. The attempt keeps a margin of 1.1 ns with ``-few_cells``.

These figures come from the working builds of the study, which were not kept. The scripts are
committed; the study is not part of ``make`` and not re-run by CI.
