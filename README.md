# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Placed design: SRAM rows north and south, logic in the centre band](runs/placement.png)

## Status

The design is not signed off. The RTL, the reference model, the testbench and the flow through detailed placement are in place, and the placed design passes the early sign-off checks. Clock tree, routing, GDS and the full sign-off run are open.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload`, depth 4, commit 5709c1e |
| Egress underruns, sustained workload | 0 | 0 | same run |
| Due-to-egress latency | at most 12 cycles | 8 cycles (worst over all 12 runs) | bench, commit 5709c1e |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +0.700 ns after placement, ideal clocks (estimate) | flow run 05b, RTL bfb24b1 |
| Hold | no negative slack | +0.224 ns at ss, ideal clocks; fast corner not run | flow run 05b |
| Starting utilization | 45% | 45.0% at the floorplan, 46.0% after placement | flow run 05b |
| Clock insertion delay / skew | 3.5 ns / 0.6 ns | not built yet | open |
| Static IR drop per rail | 3% | not run | open |
| Hold buffers | under 8% of cell area | not run | open |
| Cell count | about 38,000 (plan) | 81,671 synthesized, 95,071 placed | flow run 05b |

The cell count is more than twice the plan's estimate. The read scheduler's per-term flow-table lookups (17.6k cells), the flow table's eight-way event and completion handling (16.1k) and the output sequencers (8.6k, not in the plan's table) account for most of it. READ_AHEAD_DEPTH is therefore 4, the accepted depth nearest the planned count; the workload runs with every slot busy at depths 4, 8 and 16.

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

The test command is `make ci` (what `.ci/run` calls). It runs the model's checks, the bench with coverage and mutants through the sign-off command, and the flow through placement with the constraint, floorplan and early sign-off checks. `make place` builds through detailed placement, `make early` runs the early sign-off checks on it, and `scripts/run_bench.sh --all` runs the testbench alone.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 with pytest and docutils, and the sky130A kit at `$PDK_ROOT`. Build output goes to `build/`.
