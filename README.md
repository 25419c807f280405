# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

Release 1.0.1 is commit ca23fac. On a clean checkout of it, one call of `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt both designs from the RTL and gave SIGNOFF PASS for the frozen design (`dargaville_xc`) and for the ECO design on the updated kit (`dargaville_xc_eco`), with the release bars and nothing pending, and every one of the project's own checks passed on the same builds (run 18, run record Run 18: release 1.0.1). The frozen half took 120.0 minutes (peak memory 29.1 GiB) and the ECO half 112.1 minutes (30.9 GiB), 3 h 52 min in all. The RTL was frozen at commit 5709c1e (run record Run 09: RTL freeze). Commits after ca23fac add only the manifest of the views from that run, and change the README, the release notes and the run records.

Release 1.0.1 mends the hand-off views of release 1.0 (commit c5205f6, run 16) and leaves the layout as released. The SDCs stand alone, one per mode and corner, the GDS files carry no time stamps, and new checks time each SDC with nothing but the views, route each abstract in a trial top, and write each GDS twice. The abstracts, netlists, Liberty views and SPEF have release 1.0's sums, and the GDS files equal 1.0's in content (run 18).

Figures come from run 18, which repeated run 16's, unless a row names another run. Bench figures come from the cases at commit 45e3aab. The Dargaville-XC integration notes give the pin map, the clock arrivals at every corner, the port budgets, the resets, the scan chains, power and IR for both feed models, and which views go with which kit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.006 ns (func, ss_100C_1v60), +1.080 ns (shift) | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.083 ns (func and shift, ff_n40C_1v95) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns | 3.469 ns to the latest sink at ss with the late derate; mean arrival 3.128 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns | 0.326 ns (own check), 0.311 ns (sign-off) | own check, sign-off |
| Starting utilization | 45% | 44.94% at the floorplan, 46.90% routed | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% vccd1, 0.055% vssd1 (6 mW per SRAM, an estimate); fed at the strap ends alone 0.405%, 0.403% | sign-off; `make ir-edges` |
| Hold buffers | under 8% of cell area | 0.14% | own check |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 15,265 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Outline, fixed at RTL freeze | die at most 7,448,400 um2, width over height 1.55 to 1.65 | 7,448,343 um2 (3444.48 x 2162.40 um), 1.593 | sign-off goals |
| Cell count | first estimate about 38,000; plan corrected to about 82,000 by the first synthesis (run 00); size check at most 114,000 (1.5 x the 76,000 of the sign-off limits) | 81,663 synthesized | sign-off size check; run 00 |
| Hand-off views | abstract, SDCs and Liberty equal to the built ones; abstract true to the DEF; Liberty within 15 ps of the flat design | equal; 601 pins and 104 straps match; worst 9.0 ps frozen, 9.1 ps ECO | sign-off `rebuilt`, own checks |
| Hand-off views as the chip reads them (1.0.1) | abstract routes with every pin reached; SDCs alone within 2 ps of the block's constraints; GDS rebuilds to the same bytes | 601 nets, 0 violations; 0.000 ps at every corner and mode; equal sums (runs 17 and 18) | own checks |

The insertion delay meets its limit by 31 ps and misses the 3.2 ns aim. The clock gates are copied so that each copy clocks six registers or fewer within 60 um, which took the routed insertion delay from 4.09 ns to 3.47 ns (run 10). Of the 3.469 ns, the tree's cells take 2.83 ns, mostly paying for the capacitance of the upper levels' wire, and the wire's own delay 0.22 ns (Dargaville-XC floorplan and clocking, section Where the insertion delay goes). On the updated kit the unchanged tree reaches 3.661 ns, and the ECO brings it to 3.396 ns (section Kit update).

Timing through the SRAMs and the IR figures rest on the SRAM's typical-only view and are estimates. Sign-off feeds every met5 strap along its whole length, since the straps are the supply pins. Fed at the straps' west and east ends alone, the block drops 0.405% and 0.403% (0.412% and 0.410% for the ECO design), which leaves 2.59% of each rail to the chip.

The first estimate of about 38,000 cells was corrected to about 82,000 by the first synthesis (86,694 cells at depth 8, 83,988 at depth 4). The read scheduler (18,572 cells against 5,000 planned), the flow table (16,482 against 1,500) and the output sequencers (8,975, not in the first estimate) account for most of it, and the read-ahead depth moves the count by a few percent over 4 to 16. READ_AHEAD_DEPTH is 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16 (Dargaville-XC specification, section Sizes).

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

## Kit update

The update bans five small cells and raises wire capacitance by 12% on met1 to met3 and 8% on met4 and met5. `eco/derive_kit.py` writes the updated kit from the installed one into `build/kit_update`, and `eco/kit_update.tcl` takes the routed design of the frozen flow onto it: banned cells would be replaced in place (the frozen flow never used them), the clock tree nets that came late are split in place, and early sink drivers get a buffer to hold the skew. `signoff/dargaville_xc_eco.toml` signs the result off at the same limits, with a `[frozen]` table against the frozen layout, and `eco/check_eco.py` holds SRAM placement, pins and grid unchanged and the changed cells under 8%.

| Target on the updated kit | Limit | Frozen design, updated kit | ECO design | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | +0.530 ns | +0.469 ns (func), +0.852 ns (shift) | sign-off |
| Hold, fast corner | no negative slack | +0.086 ns | +0.051 ns | sign-off |
| Clock insertion delay | at most 3.5 ns | 3.661 ns (fails) | 3.396 ns | own check |
| Clock skew | at most 0.6 ns | 0.381 ns | 0.507 ns | own check |
| Clock pin slew, typical | at most 150 ps | 148.9 ps | 143.5 ps | sign-off |
| Static IR drop per rail | 3% | 0.055% | 0.054% vccd1, 0.055% vssd1 | sign-off |
| Banned cell instances | none | none | none | own check |
| SRAM placement, pins, grid | unchanged | | unchanged | own check, sign-off `frozen` |
| Changed standard cells | at most 8% | | 0.75% (755 added, 14 moved) | own check |
| DRC, LVS | clean | not run | clean | sign-off |

The frozen design's column comes from the sign-off command's run on the unchanged layout with the updated kit, without DRC and LVS (run 13), and the ECO column from run 18, which repeated runs 13, 14 and 16.

## Open and weak items

- The frozen design's insertion delay meets the 3.5 ns limit by 31 ps and misses the 3.2 ns aim. The ECO design's skew of 0.507 ns meets the 0.6 ns limit and misses the 0.45 ns aim.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view, and the sign-off command adds the specification's 6 mW to each SRAM's own Liberty power (about 10.2 mW an SRAM in all). DRC treats the SRAMs as black boxes, and the kit's density rules were not run.
- The equivalence check takes copies of a clock gate to power up as the gate does, and with two clocks its pulse rule is off, so glitches on clocks and resets are not looked for.
- The Liberty views cover functional mode only, and their check compares the 576 `ig_*` and `eg_*` ports with the flat design on the SPEF that each view was written from. Capture with `test_mode` high and `scan_en` low is not a constrained mode, and no test patterns were generated.
- Timed on the hand-off views, the worst functional setup slack at ss is 0.775 ns (frozen) and 0.207 ns (ECO), 0.231 ns and 0.263 ns below the sign-off figures, because the layout tool's extraction of the hand-off SPEF gives the wires more capacitance than the sign-off command's (run 17). The cause of the difference between the two extractions was not looked into.
- The port figures in the hand-off SDCs depend on which register near the mean clock arrival is named, by up to 0.19 ns, through the clock path that it shares with the port registers. Each SDC names the register that the block's constraints pick on the hand-off views at its corner, and sign-off, on its own extraction, picks others.
- The trial route shows that the chip reaches every pin from the block's edge on the pin's own layer. It has no rows, so the antenna of `ig_data[176]`, whose pin carries 23.1 um2 of met3 inside the block, was not repaired there.
- The IR figures fed at the strap ends leave out the chip grid's own resistance, and current density was spot-checked, not judged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the floorplan and clocking notes, the design review, the verification notes, the integration notes and the release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model (Python) |
| `tb/`, `tests/` | the top-level testbench, the SRAM simulation model, the case generator, the cases and the model's tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configurations of both designs, their common part, the locked limits and the configurations fed at the strap ends |
| `views/` | the hand-off abstracts, SDCs and Liberty views of both designs, and the manifest of every view from the release run |
| `runs/` | the run table, run records and pictures |
| `tools/` | the tool include, the synthesis script and the tool notes |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's checks, the bench with coverage and mutants through the sign-off command, the flow through placement with the constraint, floorplan and early sign-off checks, the equivalence check of the placed netlist against the RTL, and the project's own checks against their faulty inputs. `make place`, `make cts`, `make route` and `make gds` build the layout stage by stage, `make eco` adds the port buffers on the routed design, `make checks` runs the project's own checks, `make kit-update` derives the updated kit and runs the ECO to its GDS, `make signoff` runs the full sign-off and then the own checks, first on the frozen design (`make signoff-frozen`) and then on the ECO design (`make signoff-eco`, with the ECO bounds check) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make handoff` and `make handoff-eco` write the hand-off views of each (GDS, LEF abstract, netlist, and SDC by mode, Liberty and SPEF for each corner) to `build/handoff/` and `build/handoff/eco/`, `make views` copies the kept ones to `views/`, `make handoff-checks` and `make handoff-eco-checks` hold the views to the layout, `make handoff-sdc-check` and `make handoff-eco-sdc-check` time the SDCs with nothing but the views, `make trial-route` and `make trial-route-eco` route the abstracts in a trial top, `make gds-repeat` and `make gds-repeat-eco` write each GDS again and compare the bytes, `make clock-table` gives the clock arrivals at every corner, `make ir-edges` and `make ir-edges-eco` run the IR analysis fed at the strap ends, and `scripts/run_bench.sh --all` runs the testbench alone. `make signoff` runs the two halves one after the other even under `make -j`, because two sign-off runs of this design do not fit side by side in 47 GB, and writes each half's wall time and peak memory to `build/reports/`.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 with pytest and docutils, and the sky130A kit at `$PDK_ROOT`. Build output goes to `build/`.
