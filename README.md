# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

The design is not signed off yet. The RTL was frozen at commit 5709c1e (`runs/09_rtl_freeze.rst`). The routed design has been through one full sign-off run, in which every check passed except three: mutants (since answered with better cases, which now catch 27 of 30 and 20 of 20), port buffers (since added by the routing ECO stage, after which the electrical, slack, IR and equivalence checks passed again), and the run record, which needs a recorded run. DRC and LVS passed on the GDS before the ECO and have not been rerun after it. Clock insertion delay misses its limit. The open items stand in `signoff/pending`.

Figures come from the flow at commit 249d1ff (RTL as at 5709c1e): the full sign-off run of the routed design (`runs/08_routed_signoff.rst`), the checks rerun after the ECO, and the project's own checks on the routed netlist. Bench figures come from the cases at commit 45e3aab. The scan shift run passes all nine chains of the routed netlist (15,265 flops), and no control output of it is unknown after reset (`make signoff` runs both).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +0.798 ns (func, ss_100C_1v60) | sign-off after the ECO |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.098 ns (func, ff_n40C_1v95) | sign-off after the ECO |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns | 4.09 ns at ss with the late derate (own check); mean arrival 3.72 ns (sign-off) | open, `runs/06_clock_tree.rst` |
| Clock skew, clk_core | at most 0.6 ns | 0.298 ns (own check), 0.284 ns (sign-off) | routed design |
| Starting utilization | 45% | 44.9% at the floorplan, 46.6% routed | own check, sign-off |
| Static IR drop per rail | 3% | 0.06% (6 mW per SRAM, an estimate) | sign-off after the ECO |
| Hold buffers | under 8% of cell area | 0.19% | own check |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean before the ECO; not rerun after it | sign-off |
| Cell count | about 38,000 (plan) | 81,663 synthesized | sign-off, `runs/00_first_synthesis.rst` |

Timing through the SRAMs and the IR figure rest on the SRAM's typical-only view and are estimates.

The cell count is more than twice the plan's estimate. The read scheduler's per-term flow-table lookups, the flow table's eight-way event and completion handling and the output sequencers (not in the plan's table) account for most of it. READ_AHEAD_DEPTH is therefore 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16.

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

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

The test command is `make ci` (what `.ci/run` calls). It runs the model's checks, the bench with coverage and mutants through the sign-off command, the flow through placement with the constraint, floorplan and early sign-off checks, the equivalence check of the placed netlist against the RTL, and the project's own checks against their faulty inputs. `make place`, `make cts`, `make route` and `make gds` build the layout stage by stage, `make eco` adds the port buffers on the routed design, `make checks` runs the project's own checks, `make signoff` runs the full sign-off, and `scripts/run_bench.sh --all` runs the testbench alone.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 with pytest and docutils, and the sky130A kit at `$PDK_ROOT`. Build output goes to `build/`.
