Dargaville-XC release notes
===========================

Release 1.0
-----------

Release 1.0 is commit c5205f6. It holds the frozen design, signed off on the installed kit,
and the ECO design that takes the frozen routed database onto the kit update, signed off
on the updated kit at the same limits. The RTL is that of the freeze at commit 5709c1e.

One ``make -j4 signoff SIGNOFF_ARGS=--release`` on a clean checkout of c5205f6, with an
empty build folder, rebuilt both designs from the RTL and gave SIGNOFF PASS for
``dargaville_xc`` and ``dargaville_xc_eco`` with the release bars and an empty pending list.
Every own check passed on the same builds (run 16). In a fresh clone checked out at
c5205f6, with an empty ``build/``, this command repeats it::

   make -j4 signoff SIGNOFF_ARGS=--release

================  ==========  ===========  ===========================================
Half              Wall time   Peak memory  Verdict
================  ==========  ===========  ===========================================
frozen            105.9 min   30.9 GiB     SIGNOFF PASS dargaville_xc, 31 passed
ECO               136.5 min   31.3 GiB     SIGNOFF PASS dargaville_xc_eco, 32 passed
================  ==========  ===========  ===========================================

The whole make call took 4 h 03 min on 15 cores and 47 GB, one sign-off run at a time.
Setup slack at ss is 1.006 ns (frozen) and 0.469 ns (ECO), hold slack at ff 0.083 ns and
0.051 ns, and the clock insertion delay 3.469 ns and 3.396 ns against 3.5 ns. Figures are
those of the run record, Run 16: release 1.0.

What the release holds
----------------------

- The RTL, the reference model, the testbench and its cases.
- The constraints by mode, the synthesis, scan, floorplan, power grid, placement, clock
  tree, routing and ECO scripts, and the kit derivation.
- The sign-off configurations of both designs, with one common part and the locked limits,
  and the configurations for the IR drop fed at the strap ends.
- The hand-off views that the repository keeps (``views/frozen`` and ``views/eco``: LEF
  abstract, SDC by mode, Liberty at ss, tt and ff), and ``views/manifest.txt`` with the size
  and SHA-256 sum of every view that ``make handoff`` and ``make handoff-eco`` build,
  GDS, netlists and SPEF included.
- The plan, the interface specification, the floorplan and clocking notes, the design
  review with its three rounds, the verification notes and the integration notes.

Changes since the first sign-off
--------------------------------

- The locked limits hold the outline fixed at RTL freeze (die area and aspect).
- The two sign-off configurations include one common file for modes, the SRAM macro and
  pins, the crossings and the inserted ports.
- ``make signoff`` runs the frozen and the ECO half one after the other even under
  ``make -j``, and writes the wall time and peak memory of each.
- The abstract is 0.24 MB in place of 31 MB, with met5 free outside the grid straps.
- Own checks hold the abstract to the DEF and each Liberty view to the flat design at its
  corner, and the clock table gives the arrivals at every corner.
- The IR drop with feed points at the straps' ends stands beside the sign-off figure.

Open items
----------

- The frozen design's insertion delay meets the 3.5 ns limit by 31 ps (aim 3.2 ns missed),
  and the ECO design's skew of 0.507 ns misses the 0.45 ns aim.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and
  6 mW added to each SRAM, and are estimates. DRC treats the SRAMs as black boxes, and the
  density rules were not run.
- The equivalence check takes copies of a clock gate to power up alike and does not look
  for glitches on clocks and resets.
- The Liberty views cover functional mode only. Capture with ``test_mode`` high is not a
  constrained mode, and no test patterns were generated.
- The hand-off SDCs source the sign-off command's SDC library for the mean clock arrival.
