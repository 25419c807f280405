# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

Release 1.2 is in progress: commit 98ff790 is its candidate, and its release run (one `make -j4 signoff SIGNOFF_ARGS=--release` on a clean checkout) has not finished. Release 1.2 recovers power on both designs: the trees below the clock taps are sized to their loads and about 3,400 more registers sit behind RTL clock gates. On partial sign-off runs of the candidate with every figure-giving check, and the own checks named in run record Run 25: release 1.2's attempt, power on the workload is 192.6 mW frozen and 196.6 mW ECO (clock 33.7 and 35.0 mW), against release 1.0's 199.9 and 210.5 mW and release 1.1's 209.3 and 213.3 mW; the aims of 185 and 195 mW are missed. The latest `clk_core` sink is at 3.192 ns frozen and 3.315 ns ECO with 0.433 and 0.416 ns of skew, setup +0.974 and +0.622 ns, hold +0.060 and +0.064 ns. DRC, LVS, antenna, IR and the view checks of the candidate have not run yet. The table below and the rest of this section still describe release 1.1.

Release 1.1 is commit 97ae869. On a clean checkout of it, one call of `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt both designs from the RTL and gave SIGNOFF PASS for the frozen design (`dargaville_xc`) and for the ECO design on the updated kit (`dargaville_xc_eco`), with the release bars and nothing pending, and every one of the project's own checks passed on the same builds (run 21, run record Run 21: release 1.1). The frozen half took 106.6 minutes (peak memory 29.6 GiB) and the ECO half 126.0 minutes (32.2 GiB), 3 h 53 min in all. Commits after 97ae869 add only the manifest of the views from that run, and change the README, the release notes, the integration notes and the run records. Release 1.0.1 is commit ca23fac (run 18). The RTL was frozen at commit 5709c1e (run record Run 09: RTL freeze) and is unchanged since.

Release 1.1 redesigns the clock tree for margin on both kits and mends the hand-off SPEF:

- The upper clock tree is an H drawn by the flow from the clock pin to sixteen taps, each branch with its own clkinv_16 on at most 0.54 mm of wide, widely spaced met3 or met4, with the tree builder's inverter trees below the taps, balanced at global route. The latest `clk_core` sink arrives at 3.198 ns (1.0.1: 3.469 ns), and at 3.312 ns on the updated kit (1.0.1: 3.661 ns), so the kit-update ECO no longer touches the tree (Dargaville-XC floorplan and clocking, sections Clock tree and Where the insertion delay goes; run 19).
- The hand-off SPEF is extracted by OpenRCX with the kit's cut resistances. The layout tool's own extractor, which wrote release 1.0.1's, gave 5.4% more wire capacitance and 0.23 to 0.26 ns less setup slack than sign-off. The hand-off SPEF now equals the sign-off run's extraction on every net at every corner, and the Liberty views and SDC reference registers come from it (run 20).

Figures come from run 21, which repeated run 19's, unless a row names another run. Bench figures come from the cases at commit 45e3aab. The Dargaville-XC integration notes give the pin map, the clock arrivals at every corner, the port budgets, the resets, the scan chains, power and IR for both feed models, and which views go with which kit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.190 ns (func, ss_100C_1v60), +1.281 ns (shift); 1.0.1: +1.006 ns | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.067 ns (func and shift, ff_n40C_1v95) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns; aim 3.2 ns | 3.198 ns to the latest sink at ss with the late derate (1.0.1: 3.469 ns); mean arrival 2.875 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns; aim 0.45 ns | 0.365 ns (own check), 0.347 ns (sign-off) | own check, sign-off |
| Starting utilization | 45% | 44.94% at the floorplan, 47.25% routed | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% vccd1, 0.055% vssd1 (6 mW per SRAM, an estimate); fed at the strap ends alone 0.411%, 0.410% | sign-off; `make ir-edges` |
| Hold buffers | under 8% of cell area | 0.09% | own check |
| Power on the sustained workload | none in the specification; aim at most 2% over release 1.0 | 209.3 mW, of which clock 36.7 mW (1.0: 199.9 and 27.7 mW), 4.7% over | sign-off |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 15,265 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Outline, fixed at RTL freeze | die at most 7,448,400 um2, width over height 1.55 to 1.65 | 7,448,343 um2 (3444.48 x 2162.40 um), 1.593 | sign-off goals |
| Cell count | first estimate about 38,000; plan corrected to about 82,000 by the first synthesis (run 00); size check at most 114,000 (1.5 x the 76,000 of the sign-off limits) | 81,663 synthesized | sign-off size check; run 00 |
| Hand-off views | abstract, SDCs and Liberty equal to the built ones; abstract true to the DEF; Liberty within 15 ps of the flat design; SPEF within 2% of sign-off's on every net | 601 pins and 104 straps match; worst 8.6 ps frozen, 8.9 ps ECO; every net equal at every corner | sign-off `rebuilt`, own checks |
| Hand-off views as the chip reads them | abstract routes with every pin reached; SDCs alone within 2 ps of the block's constraints; GDS rebuilds to the same bytes | 601 nets, 0 violations; 0.000 ps at every corner and mode, and within 1 ps of sign-off; equal sums | own checks |

The insertion delay meets the 3.2 ns aim by 2 ps on the installed kit. Of the 3.198 ns, the clock port, the root and the trunk's six inverters take 1.81 ns and the tree builder's four levels and the gate copy 1.39 ns (Dargaville-XC floorplan and clocking, section Where the insertion delay goes). On the updated kit the tree reaches 3.312 ns without change (section Kit update). The trees below the taps are built from clkinv_16, whose inputs cost 9 mW of clock power over release 1.0's tree.

Timing through the SRAMs and the IR figures rest on the SRAM's typical-only view and are estimates. Sign-off feeds every met5 strap along its whole length, since the straps are the supply pins. Fed at the straps' west and east ends alone, the block drops 0.411% and 0.410% (0.414% and 0.413% for the ECO design), which leaves 2.59% of each rail to the chip.

The first estimate of about 38,000 cells was corrected to about 82,000 by the first synthesis (86,694 cells at depth 8, 83,988 at depth 4). The read scheduler (18,572 cells against 5,000 planned), the flow table (16,482 against 1,500) and the output sequencers (8,975, not in the first estimate) account for most of it, and the read-ahead depth moves the count by a few percent over 4 to 16. READ_AHEAD_DEPTH is 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16 (Dargaville-XC specification, section Sizes).

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

## Kit update

The update bans five small cells and raises wire capacitance by 12% on met1 to met3 and 8% on met4 and met5. `eco/derive_kit.py` writes the updated kit from the installed one into `build/kit_update`, and `eco/kit_update.tcl` takes the routed design of the frozen flow onto it: banned cells would be replaced in place (the frozen flow never used them), clock tree nets that come late would be split in place and early sink drivers padded, and timing is repaired where the heavier wires broke it. Release 1.1's tree needs no clock change, and the trunk's cells are left as built. `signoff/dargaville_xc_eco.toml` signs the result off at the same limits, with a `[frozen]` table against the frozen layout, and `eco/check_eco.py` holds SRAM placement, pins and grid unchanged and the changed cells under 8%.

| Target on the updated kit | Limit | Frozen design, updated kit | ECO design | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | not run | +0.699 ns (func), +0.769 ns (shift); 1.0.1: +0.469 ns | sign-off |
| Hold, fast corner | no negative slack | not run | +0.072 ns | sign-off |
| Clock insertion delay | at most 3.5 ns; aim 3.2 ns | 3.312 ns (1.0.1: 3.661 ns) | 3.312 ns (1.0.1: 3.396 ns) | `make kit-frozen-clock`; own check |
| Clock skew | at most 0.6 ns; aim 0.45 ns | 0.368 ns | 0.368 ns (1.0.1: 0.507 ns) | own check |
| Clock pin slew, typical | at most 150 ps; aim 145 ps | 136.3 ps, SRAM pins included (1.0.1: 153.8 ps at bank 0's `clk0`) | 136.6 ps | `make kit-frozen-clock`; sign-off |
| Power on the sustained workload | aim at most 2% over release 1.0 | | 213.3 mW, of which clock 38.0 mW (1.0: 210.5 and 35.4 mW), 1.3% over | sign-off |
| Static IR drop per rail | 3% | | 0.054% vccd1, 0.055% vssd1 | sign-off |
| Banned cell instances | none | none | none | own check |
| SRAM placement, pins, grid | unchanged | | unchanged | own check, sign-off `frozen` |
| Changed standard cells | at most 8% | | 0.01% (1.0.1: 0.75%) | own check |
| DRC, LVS | clean | not run | clean | sign-off |

The frozen design's column comes from its layout extracted with the updated kit's rules and timed with the updated Liberty, as the sign-off command extracts (`make kit-frozen-clock`), and the ECO column from the sign-off command and the own checks, both in run 21.

## Open and weak items

- The ECO design's latest clock sink, 3.312 ns, misses the 3.2 ns aim. The frozen design's 3.198 ns meets it by 2 ps. Three attempts were made (run 19).
- The frozen design's power is 4.7% above release 1.0's, against an aim of 2%, because the trees below the taps are built from clkinv_16, whose inputs add about 46 pF to the clock nets. The ECO design is 1.3% above.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view, and the sign-off command adds the specification's 6 mW to each SRAM's own Liberty power (about 10.2 mW an SRAM in all). DRC treats the SRAMs as black boxes, and the kit's density rules were not run.
- The equivalence check takes copies of a clock gate to power up as the gate does, and with two clocks its pulse rule is off, so glitches on clocks and resets are not looked for.
- The Liberty views cover functional mode only, and their check compares the 576 `ig_*` and `eg_*` ports with the flat design on the SPEF that each view was written from. Capture with `test_mode` high and `scan_en` low is not a constrained mode, and no test patterns were generated.
- The hand-off SPEF comes from OpenRCX, which the limits were signed off with. Neither it nor the layout tool's own extractor, which still serves the flow's repairs, was compared with a field solver (run 20).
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
| `runs/` | the run table, run records and pictures (layout, congestion, clock wires) |
| `tools/` | the tool include, the synthesis script and the tool notes |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's checks, the bench with coverage and mutants through the sign-off command, the flow through placement with the constraint, floorplan and early sign-off checks, the equivalence check of the placed netlist against the RTL, and the project's own checks against their faulty inputs. `make place`, `make cts`, `make route` and `make gds` build the layout stage by stage, `make eco` adds the port buffers on the routed design, `make checks` runs the project's own checks, `make kit-update` derives the updated kit and runs the ECO to its GDS, `make signoff` runs the full sign-off and then the own checks, first on the frozen design (`make signoff-frozen`) and then on the ECO design (`make signoff-eco`, with the ECO bounds check) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make handoff` and `make handoff-eco` write the hand-off views of each (GDS, LEF abstract, netlist, and SDC by mode, Liberty and SPEF for each corner) to `build/handoff/` and `build/handoff/eco/`, `make views` copies the kept ones to `views/`, `make handoff-checks` and `make handoff-eco-checks` hold the views to the layout, `make handoff-sdc-check` and `make handoff-eco-sdc-check` time the SDCs with nothing but the views, `make handoff-spef-check` and `make handoff-eco-spef-check` compare the hand-off SPEF with the sign-off run's net by net, `make trial-route` and `make trial-route-eco` route the abstracts in a trial top, `make gds-repeat` and `make gds-repeat-eco` write each GDS again and compare the bytes, `make clock-table` gives the clock arrivals at every corner, `make ir-edges` and `make ir-edges-eco` run the IR analysis fed at the strap ends, and `scripts/run_bench.sh --all` runs the testbench alone. `make signoff` runs the two halves one after the other even under `make -j`, because two sign-off runs of this design do not fit side by side in 47 GB, and writes each half's wall time and peak memory to `build/reports/`.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures and the hand-off extraction), Verilator, KLayout, Python 3 with pytest and docutils, and the sky130A kit at `$PDK_ROOT`. Build output goes to `build/`.
