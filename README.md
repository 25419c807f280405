# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

Release 1.2 is commit 98ff790. On a clean checkout of it, one call of `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt both designs from the RTL and gave SIGNOFF PASS for the frozen design (`dargaville_xc`) and for the ECO design on the updated kit (`dargaville_xc_eco`), with the release bars and nothing pending, and every one of the project's own checks passed on the same builds (run 26, run record Run 26: release 1.2). The frozen half took 112.7 minutes (peak memory 28.8 GiB) and the ECO half 112.8 minutes (33.5 GiB), 3 h 45 min in all. Release 1.1 is commit 97ae869 (run 21), release 1.0.1 commit ca23fac (run 18). The RTL was frozen at commit 5709c1e (run record Run 09: RTL freeze); release 1.2 changes it only to add clock gates (commit 4152f7d).

The head of the repository is not signed off. After release 1.2 it repairs three faults of the RTL with legal input (run 28, run record Run 28: functional repairs of release 1.2): a start written while a stopped output still had its last sample to play, ``ig_ready`` falling under one full-rate flow, and writes, completions and reads in flight that were not kept to their run. The specification, the interface specification and the reference model state the repaired rules, every bench run and unit testbench passes on the repaired RTL, and the function checks of the sign-off command pass (lock, design, bench, coverage, mutants). Its layout, with the clock tree and reset net changes of runs 27 and 29, meets timing in the sign-off command's slack check on both designs (setup +0.697 ns frozen and +0.468 ns ECO, hold +0.065 and +0.099 ns, run 29), and the kit-update ECO needs no tree split, with its latest clock sink at 3.463 ns in the ECO's own timing. The full sign-off, the own clock, IR and hold-buffer checks, power and the hand-off views have not been run on it. The table below describes release 1.2, and its figures are not those of the head. Commits from 98ff790 to 42bac62 add only release 1.2's manifest, records and documents.

Release 1.2 recovers the power that release 1.1 spent on its clock, on both designs:

- The trees below the sixteen clock taps are sized to their loads: each tree cell takes the smallest of clkinv_4, clkinv_8 and clkinv_16 that keeps its slew within 0.18 ns and its tap's arrivals, so 985 cells take 27.3 mW where release 1.1's 1,119 clkinv_16 took 33.2 mW (Dargaville-XC floorplan and clocking, section Clock tree; runs 24 and 25).
- Clock gates in the RTL now also cover the event counters, the egress framer FIFO entries, the flow table's next timestamps and high water, and the output sequencers' term and header timestamps: 5,288 of 15,265 registers sit behind a gate (release 1.1: 1,848), and the registers' clock pins and internals take 39.1 mW in place of 51.0 mW (Dargaville-XC specification, section Clocks, resets and modes; runs 22 and 25).
- Repair at global route aims at 1.1 ns on failing paths alone; calibrating the flow's parasitics to sign-off's extraction made them more pessimistic and was dropped (run 23).

Figures come from run 26, which repeated run 25's, unless a row names another run. Release 1.2's bench figures come from its twelve bench runs; the head's twelve runs, with the repair scenarios added as phases, give the same bench figures (run 28). The Dargaville-XC integration notes give the pin map, the clock arrivals at every corner, the port budgets, the resets, the scan chains, power and IR for both feed models, and which views go with which kit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +0.974 ns (func, ss_100C_1v60), +1.126 ns (shift); 1.1: +1.190 ns | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.060 ns (func and shift, ff_n40C_1v95) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns; aim 3.2 ns | 3.192 ns to the latest sink at ss with the late derate (1.1: 3.198 ns); mean arrival 2.857 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns; aim 0.45 ns | 0.433 ns (1.1: 0.365 ns) | own check |
| Starting utilization | 45% | 44.57% at the floorplan, 46.78% routed | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% vccd1, 0.055% vssd1 (6 mW per SRAM, an estimate); fed at the strap ends alone 0.400%, 0.401% | sign-off; `make ir-edges` |
| Hold buffers | under 8% of cell area | 0.14% | own check |
| Power on the sustained workload | none in the specification; below release 1.0's 199.9 mW, aim 185 mW | 192.6 mW, of which clock 33.7 mW (1.0: 199.9 and 27.7 mW; 1.1: 209.3 and 36.7 mW) | sign-off |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 15,265 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Equivalence with the RTL | proved | 1,366 compare points | own check; sign-off equiv and rtl |
| Outline, fixed at RTL freeze | die at most 7,448,400 um2, width over height 1.55 to 1.65 | 7,448,343 um2 (3444.48 x 2162.40 um), 1.593 | sign-off goals |
| Cell count | first estimate about 38,000; plan corrected to about 82,000 by the first synthesis (run 00); size check at most 114,000 (1.5 x the 76,000 of the sign-off limits) | 81,285 synthesized (1.1: 81,663) | sign-off size check; run 00 |
| Hand-off views | abstract, SDCs and Liberty equal to the built ones; abstract true to the DEF; Liberty within 15 ps of the flat design; SPEF within 2% of sign-off's on every net | 601 pins and 104 straps match; worst 8.0 ps frozen, 8.8 ps ECO; every net equal at every corner | sign-off `rebuilt`, own checks |
| Hand-off views as the chip reads them | abstract routes with every pin reached; SDCs alone within 2 ps of the block's constraints; GDS rebuilds to the same bytes | 601 nets, 0 violations; 0.000 ps at every corner and mode, and within 2 ps of sign-off; equal sums | own checks |

The insertion delay meets the 3.2 ns aim by 8 ps on the installed kit. Of the 3.192 ns, the clock port, the root and the trunk's six inverters take 1.87 ns and the tap's four levels 1.33 ns (Dargaville-XC floorplan and clocking, section Where the insertion delay goes). On the updated kit the tree reaches 3.315 ns before the ECO (section Kit update).

Timing through the SRAMs and the IR figures rest on the SRAM's typical-only view and are estimates. Sign-off feeds every met5 strap along its whole length, since the straps are the supply pins. Fed at the straps' west and east ends alone, the block drops 0.400% and 0.401% (0.402% and 0.404% for the ECO design), which leaves about 2.6% of each rail to the chip.

The first estimate of about 38,000 cells was corrected to about 82,000 by the first synthesis (86,694 cells at depth 8, 83,988 at depth 4). The read scheduler (18,572 cells against 5,000 planned), the flow table (16,482 against 1,500) and the output sequencers (8,975, not in the first estimate) account for most of it, and the read-ahead depth moves the count by a few percent over 4 to 16. READ_AHEAD_DEPTH is 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16 (Dargaville-XC specification, section Sizes).

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

## Kit update

The update bans five small cells and raises wire capacitance by 12% on met1 to met3 and 8% on met4 and met5. `eco/derive_kit.py` writes the updated kit from the installed one into `build/kit_update`, and `eco/kit_update.tcl` takes the routed design of the frozen flow onto it: banned cells would be replaced in place (the frozen flow never used them), where the frozen tree ends past 3.5 ns on the updated kit, late clock tree nets would be split in place one at a time and kept only where they help, early sink drivers are padded, and timing is repaired where the heavier wires broke it, keeping 0.15 ns of setup in hand. Release 1.2's ECO padded 29 early sink drivers and split no net; on the head's layout the ECO splits and pads nothing (run 29). The trunk's cells are left as built. `signoff/dargaville_xc_eco.toml` signs the result off at the same limits, with a `[frozen]` table against the frozen layout, and `eco/check_eco.py` holds SRAM placement, pins and grid unchanged and the changed cells under 8%.

| Target on the updated kit | Limit | Frozen design, updated kit | ECO design | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | not run | +0.622 ns (func), +1.101 ns (shift); 1.1: +0.699 ns | sign-off |
| Hold, fast corner | no negative slack | not run | +0.064 ns | sign-off |
| Clock insertion delay | at most 3.5 ns; aim 3.2 ns | 3.315 ns (1.1: 3.312 ns) | 3.315 ns (1.1: 3.312 ns) | `make kit-frozen-clock`; own check |
| Clock skew | at most 0.6 ns; aim 0.45 ns | 0.459 ns | 0.416 ns (1.1: 0.368 ns) | own check |
| Clock pin slew, typical | at most 150 ps; aim 145 ps | 120.0 ps (1.1: 136.3 ps) | 120.0 ps (1.1: 136.6 ps) | `make kit-frozen-clock`; sign-off |
| Power on the sustained workload | below release 1.0's 210.5 mW, aim 195 mW | | 196.6 mW, of which clock 35.0 mW (1.0: 210.5 and 35.4 mW; 1.1: 213.3 and 38.0 mW) | sign-off |
| Static IR drop per rail | 3% | | 0.054% vccd1, 0.055% vssd1 | sign-off |
| Banned cell instances | none | none | none | own check |
| SRAM placement, pins, grid | unchanged | | unchanged | own check, sign-off `frozen` |
| Changed standard cells | at most 8% | | 0.04% (34 added, 1 resized; 1.1: 0.01%) | own check |
| DRC, LVS | clean | not run | clean | sign-off |

The frozen design's column comes from its layout extracted with the updated kit's rules and timed with the updated Liberty, as the sign-off command extracts (`make kit-frozen-clock`), and the ECO column from the sign-off command and the own checks, both in run 26.

## Open and weak items

- The head's repaired RTL is not signed off. Only the function checks and the slack check of the sign-off command were run on it (runs 28 and 29). The ECO design's latest clock sink, 3.463 ns in the ECO's own timing, misses the 3.2 ns aim and leaves 37 ps to the limit; it was not measured on sign-off's extraction. Repair still buffers the 2,556 reset pins as a chain, whose arrival moves by tenths of a nanosecond from build to build against the 10 ns reset bound in shift mode (0.808 ns of slack frozen, 0.391 ns on the ECO in the flow's estimate).
- A read that a new run of its flow overtakes is dropped and counted as late even when no write of the new run reaches its row, so a flow whose headers often start new runs loses a few samples that were fetched in time.
- Two held writes of different flows in front of a third write for the same bank on one port hold that write back until one of them is released; no case drives it.
- A flow sent faster than a sample a tick, for example just after it moved from a port whose writes of it still wait, can fill its port's pending writes and lower ``ig_ready``.
- The mutant survivor 91 (an arbiter comparison bit) is not traced, and no case has been written for it (Dargaville-XC verification notes, section Mutants and coverage).
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed at 192.6 and 196.6 mW, though both designs are below release 1.0's 199.9 and 210.5 mW. The aligner entries, clocked every cycle with their enable high on 8.7% of cycles, hold about 10.5 mW of clock-pin power, and gating them as well would take the starting utilization below its check's floor on the fixed outline. 1,297 of the 1,617 gate copies need sdlclkp_4 for their slew (4.8 mW in all), and each tap's latest branch keeps clkinv_16 (run 25). One attempt was built.
- The frozen tree on the updated kit, before the ECO, has 0.459 ns of skew, over the 0.45 ns aim; the ECO brings it to 0.416 ns. Skew on the frozen design rose from 0.365 to 0.433 ns, and the cause of its earlier earliest sink was not traced.
- The ECO design's latest clock sink, 3.315 ns, misses the 3.2 ns aim.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view, and the sign-off command adds the specification's 6 mW to each SRAM's own Liberty power (about 10.2 mW an SRAM in all). DRC treats the SRAMs as black boxes, and the kit's density rules were not run.
- The equivalence check takes copies of a clock gate to power up as the gate does, and with two clocks its pulse rule is off, so glitches on clocks and resets are not looked for.
- The Liberty views cover functional mode only, and their check compares the 576 `ig_*` and `eg_*` ports with the flat design on the SPEF that each view was written from. Capture with `test_mode` high and `scan_en` low is not a constrained mode, and no test patterns were generated.
- The hand-off SPEF comes from OpenRCX, which the limits were signed off with. Neither it nor the layout tool's own extractor, which still serves the flow's repairs, was compared with a field solver (run 20).
- The trial route shows that the chip reaches every pin from the block's edge on the pin's own layer. It has no rows, so antennas on long pin wires inside the block were not repaired there.
- The IR figures fed at the strap ends leave out the chip grid's own resistance, and current density was spot-checked, not judged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the floorplan and clocking notes, the design review, the verification notes, the integration notes and the release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model (Python) |
| `tb/`, `tests/` | the top-level testbench, the SRAM simulation model, the unit testbenches, the case generator, the cases and the model's tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configurations of both designs, their common part, the locked limits and the configurations fed at the strap ends |
| `views/` | the hand-off abstracts, SDCs and Liberty views of both designs, and the manifest of every view from the release run |
| `runs/` | the run table, run records and pictures (layout, congestion, clock wires) |
| `tools/` | the tool include, the synthesis script and the tool notes |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's checks, the four unit testbenches, the bench with coverage and mutants through the sign-off command, the flow through placement with the constraint, floorplan and early sign-off checks, the equivalence check of the placed netlist against the RTL, and the project's own checks against their faulty inputs. `make place`, `make cts`, `make route` and `make gds` build the layout stage by stage, `make eco` adds the port buffers on the routed design, `make checks` runs the project's own checks, `make kit-update` derives the updated kit and runs the ECO to its GDS, `make signoff` runs the full sign-off and then the own checks, first on the frozen design (`make signoff-frozen`) and then on the ECO design (`make signoff-eco`, with the ECO bounds check) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make handoff` and `make handoff-eco` write the hand-off views of each (GDS, LEF abstract, netlist, and SDC by mode, Liberty and SPEF for each corner) to `build/handoff/` and `build/handoff/eco/`, `make views` copies the kept ones to `views/`, `make handoff-checks` and `make handoff-eco-checks` hold the views to the layout, `make handoff-sdc-check` and `make handoff-eco-sdc-check` time the SDCs with nothing but the views, `make handoff-spef-check` and `make handoff-eco-spef-check` compare the hand-off SPEF with the sign-off run's net by net, `make trial-route` and `make trial-route-eco` route the abstracts in a trial top, `make gds-repeat` and `make gds-repeat-eco` write each GDS again and compare the bytes, `make clock-table` gives the clock arrivals at every corner, `make ir-edges` and `make ir-edges-eco` run the IR analysis fed at the strap ends, `scripts/run_bench.sh --all` runs the testbench alone, and `scripts/run_bench.sh --unit` runs the unit testbenches. `make signoff` runs the two halves one after the other even under `make -j`, because two sign-off runs of this design do not fit side by side in 47 GB, and writes each half's wall time and peak memory to `build/reports/`.

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures and the hand-off extraction), Verilator, KLayout, Python 3 with pytest and docutils, and the sky130A kit at `$PDK_ROOT`. Build output goes to `build/`.
