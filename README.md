# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

The design and its kit update are signed off. The RTL was frozen at commit 5709c1e (`runs/09_rtl_freeze.rst`). On clean checkouts of commit 5cdf1c3 the two halves of `make signoff` each gave SIGNOFF PASS, the frozen design's (`make signoff-frozen`) and the ECO design's on the updated kit (`make signoff-eco`), against the figures recorded in `runs/signoff.csv`, and every one of the project's own checks passed on the same builds (`runs/14_release_signoff.rst`). The frozen design had passed the same way at 298340c (`runs/12_signoff_pass.rst`). The pending list is empty.

Figures come from run 14 (flow, scripts and RTL as at 5cdf1c3), which repeated those of runs 12 and 13: the sign-off command's runs and the project's own checks on the same builds. Later commits moved the layout tool's routed repair behind a procedure in `tools/`, and a rebuild after that gave a byte-identical netlist and DEFs for both designs. Bench figures come from the cases at commit 45e3aab.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.006 ns (func, ss_100C_1v60), +1.080 ns (shift) | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.083 ns (func and shift, ff_n40C_1v95) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns | 3.469 ns to the latest sink at ss with the late derate; mean arrival 3.128 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns | 0.326 ns (own check), 0.311 ns (sign-off) | own check, sign-off |
| Starting utilization | 45% | 44.94% at the floorplan, 46.90% routed | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% vccd1, 0.055% vssd1 (6 mW per SRAM, an estimate) | sign-off |
| Hold buffers | under 8% of cell area | 0.14% | own check |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 15,265 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Cell count | about 38,000 (plan) | 81,663 synthesized | sign-off, `runs/00_first_synthesis.rst` |

The insertion delay meets its limit by 31 ps and misses the 3.2 ns aim. The clock gates are copied so that each copy clocks six registers or fewer within 60 um, which took the routed insertion delay from 4.09 ns to 3.47 ns (`runs/10_clock_gate_copies.rst`). On the updated kit the unchanged tree reaches 3.661 ns, and the ECO brings it to 3.396 ns (section Kit update).

Timing through the SRAMs and the IR figure rest on the SRAM's typical-only view and are estimates.

The cell count is more than twice the plan's estimate. The read scheduler's per-term flow-table lookups, the flow table's eight-way event and completion handling and the output sequencers (not in the plan's table) account for most of it. READ_AHEAD_DEPTH is therefore 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16.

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

The frozen design's column comes from the sign-off command's run on the unchanged layout with the updated kit, without DRC and LVS (`runs/13_kit_update.rst`), and the ECO column from runs 13 and 14.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the floorplan and clocking notes, the design review, the verification notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model (Python) |
| `tb/`, `tests/` | the top-level testbench, the SRAM simulation model, the case generator, the cases and the model's tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration and its locked limits |
| `runs/` | the run table, run records and pictures |
| `tools/` | the tool include, the synthesis script and the tool notes |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's checks, the bench with coverage and mutants through the sign-off command, the flow through placement with the constraint, floorplan and early sign-off checks, the equivalence check of the placed netlist against the RTL, and the project's own checks against their faulty inputs. `make place`, `make cts`, `make route` and `make gds` build the layout stage by stage, `make eco` adds the port buffers on the routed design, `make checks` runs the project's own checks, `make kit-update` derives the updated kit and runs the ECO to its GDS, `make signoff` runs the full sign-off and then the own checks, first on the frozen design (`make signoff-frozen`) and then on the ECO design (`make signoff-eco`, with the ECO bounds check) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make handoff` and `make handoff-eco` write the hand-off views of each (GDS, LEF abstract, netlist, SDC by mode, and Liberty and SPEF for each corner) to `build/handoff/` and `build/handoff/eco/`, and `scripts/run_bench.sh --all` runs the testbench alone.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 with pytest and docutils, and the sky130A kit at `$PDK_ROOT`. Build output goes to `build/`.
