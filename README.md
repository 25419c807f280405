# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

Release 1.3 is commit 81c79bc. On a clean checkout of it, one call of `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt both designs from the RTL and gave SIGNOFF PASS for the frozen design (`dargaville_xc`) and for the ECO design on the updated kit (`dargaville_xc_eco`), with the release bars and nothing pending, and every one of the project's own checks passed on the same builds (run 31, run record Run 31: release 1.3). The frozen half took 51.0 minutes (peak memory 31.5 GiB) and the ECO half 54.6 minutes (32.9 GiB), 1 h 46 min in all. Release 1.2 is commit 98ff790 (run 26), release 1.1 commit 97ae869 (run 21), release 1.0.1 commit ca23fac (run 18). The RTL was frozen at commit 5709c1e (run record Run 09: RTL freeze); release 1.2 added clock gates (commit 4152f7d), and release 1.3 repairs three faults.

Release 1.3 repairs three faults of release 1.2's RTL with legal input: a start written while a stopped output still had a sample to play, a full-rate flow that lowered `ig_ready`, and writes, completions and reads in flight that were not kept to their run. The Dargaville-XC release notes (section Release 1.3) list the changes, and the specification, the interface specification and the reference model state the rules that now hold. A scenario for each fault runs as a phase of the bench cases (run 28). The layout keeps release 1.2's outline, pins, SRAM places, grid and trunk plan; its clock tree, reset net and ECO steps changed for the repaired RTL (runs 27 to 30).

Figures come from run 31 on commit 81c79bc, which repeated run 30's, unless a row names another run; the commits after 81c79bc add only the manifest of the hand-off views, run records and documents. The bench figures come from the twelve bench runs, with the repair scenarios as phases (run 28). The Dargaville-XC integration notes give the pin map, the clock arrivals at every corner, the port budgets, the resets, the scan chains, power and IR for both feed models, and which views go with which kit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +0.859 ns (func, ss_100C_1v60; 1.2: +0.974 ns); shift +1.357 ns, with the reset pins' recovery at +0.697 ns | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.065 ns (func and shift, ff_n40C_1v95; 1.2: +0.060 ns) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns; aim 3.2 ns | 3.259 ns to the latest sink at ss with the late derate, the aim missed (1.2: 3.192 ns); mean arrival 2.900 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns; aim 0.45 ns | 0.386 ns (1.2: 0.433 ns) | own check |
| Starting utilization | 45% | 45.00% at the floorplan, 46.67% after placement | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% on vccd1, 0.055% on vssd1 (with 6 mW an SRAM, an estimate); fed at the strap ends alone 0.396% and 0.401% | sign-off; `make ir-edges` |
| Hold buffers | under 8% of cell area | 0.11% | own check |
| Power on the sustained workload | none in the specification; below release 1.0's 199.9 mW, aim 185 mW | 192.1 mW, of which clock 32.5 mW (1.2: 192.6 and 33.7 mW; 1.0: 199.9 and 27.7 mW) | sign-off |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 14,961 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Equivalence with the RTL | proved | 1,366 compare points | own check; sign-off equiv and rtl |
| Outline, fixed at RTL freeze | die at most 7,448,400 um2, width over height 1.55 to 1.65 | 7,448,343 um2 (3444.48 x 2162.40 um), 1.593 | sign-off goals |
| Cell count | first estimate about 38,000; plan corrected to about 82,000 by the first synthesis (run 00); size check at most 114,000 (1.5 x the 76,000 of the sign-off limits) | 88,096 synthesized (1.2: 81,285) | sign-off size check; run 00 |
| Hand-off views | abstract, SDCs and Liberty equal to the built ones; abstract true to the DEF; Liberty within 15 ps of the flat design; SPEF within 2% of sign-off's on every net | equal to the built ones; abstract: 601 pins and 104 straps as in the DEF; Liberty within 8.8 ps (frozen) and 8.9 ps (ECO), both at ss; SPEF equal on all 114,604 (frozen) and 114,898 (ECO) nets | sign-off `rebuilt`, own checks |
| Hand-off views as the chip reads them | abstract routes with every pin reached; SDCs alone within 2 ps of the block's constraints; GDS rebuilds to the same bytes | 601 nets routed with 0 violations on each abstract; SDCs 0.000 ps from the block's constraints at every corner and mode (against the sign-off run's own timing, within 6.3 ps on the frozen design's functional setup at ss and within 1.3 ps elsewhere); GDS bytes equal | own checks |

The insertion delay misses the 3.2 ns aim by 59 ps on the installed kit. The latest sink, a read-ahead entry register behind a clock gate copy, is reached through the clock port and the root (0.446 ns), the trunk's six inverters (1.595 ns), two levels of its tap's tree (0.760 ns) and the gate copy (0.458 ns) (`make clock-table`; Dargaville-XC floorplan and clocking, section Where the insertion delay goes). On the updated kit the tree reaches 3.383 ns (section Kit update).

Timing through the SRAMs and the IR figures rest on the SRAM's typical-only view and are estimates. Sign-off feeds every met5 strap along its whole length, since the straps are the supply pins. Fed at the straps' west and east ends alone, the block drops 0.396% (vccd1, 7.13 mV) and 0.401% (vssd1, 7.22 mV), which leaves about 2.6% of each rail to the chip.

The first estimate of about 38,000 cells was corrected to about 82,000 by the first synthesis (86,694 cells at depth 8, 83,988 at depth 4). The read scheduler (18,572 cells against 5,000 planned), the flow table (16,482 against 1,500) and the output sequencers (8,975, not in the first estimate) account for most of it, and the read-ahead depth moves the count by a few percent over 4 to 16. READ_AHEAD_DEPTH is 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16 (Dargaville-XC specification, section Sizes).

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

## Kit update

The update bans five small cells and raises wire capacitance by 12% on met1 to met3 and 8% on met4 and met5. `eco/derive_kit.py` writes the updated kit from the installed one into `build/kit_update`, and `eco/kit_update.tcl` takes the routed design of the frozen flow onto it: banned cells would be replaced in place (the frozen flow never used them), where the frozen tree ends past 3.5 ns on the updated kit, late clock tree nets would be split in place one at a time and kept only where they help, early sink drivers are padded, and timing is repaired where the heavier wires broke it, keeping 0.15 ns of setup in hand. Release 1.3's ECO splits and pads nothing; its repairs add 294 cells, 288 of them hold buffers, and resize 33 (run 31). Release 1.2's padded 29 early sink drivers. The trunk's cells are left as built. Release 1.3 has no ECO or metal-change script besides this one, which runs in the build, so none is kept outside it. `signoff/dargaville_xc_eco.toml` signs the result off at the same limits, with a `[frozen]` table against the frozen layout, and `eco/check_eco.py` holds SRAM placement, pins and grid unchanged and the changed cells under 8%.

| Target on the updated kit | Limit | Frozen design, updated kit | ECO design | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | not run | +0.468 ns (func); shift +0.951 ns, with the reset pins' recovery at +0.471 ns; 1.2: +0.622 ns | sign-off |
| Hold, fast corner | no negative slack | not run | +0.099 ns (1.2: +0.064 ns) | sign-off |
| Clock insertion delay | at most 3.5 ns; aim 3.2 ns | 3.383 ns (1.2: 3.315 ns) | 3.383 ns, the aim missed (1.2: 3.315 ns) | `make kit-frozen-clock`; own check |
| Clock skew | at most 0.6 ns; aim 0.45 ns | 0.397 ns | 0.397 ns (1.2: 0.416 ns) | own check |
| Clock pin slew, typical | at most 150 ps; aim 145 ps | 128.0 ps (1.2: 120.0 ps) | 128.0 ps (1.2: 120.0 ps) | `make kit-frozen-clock`; sign-off |
| Power on the sustained workload | below release 1.0's 210.5 mW, aim 195 mW | | 196.1 mW, of which clock 33.6 mW (1.2: 196.6 and 35.0 mW; 1.0: 210.5 and 35.4 mW) | sign-off |
| Static IR drop per rail | 3% | | 0.054% on vccd1, 0.055% on vssd1; fed at the strap ends alone 0.399% and 0.404% | sign-off |
| Banned cell instances | none | none | none | own check |
| SRAM placement, pins, grid | unchanged | | unchanged | own check, sign-off `frozen` |
| Changed standard cells | at most 8% | | 0.30% (294 added, 33 resized, 11 moved; 1.2: 0.04%) | own check |
| DRC, LVS | clean | not run | clean | sign-off |

The frozen design's column comes from its layout extracted with the updated kit's rules and timed with the updated Liberty, as the sign-off command extracts (`make kit-frozen-clock`), and the ECO column from the sign-off command and the own checks, both in run 31.

## Open and weak items

- The 3.2 ns insertion aim is missed on both designs: 3.259 ns on the frozen design (release 1.2 met it at 3.192 ns) and 3.383 ns on the ECO design, 117 ps inside the limit. The latest path has a gate copy (0.458 ns) behind two levels of its tap's tree, and the tap balance at global route holds every tap to the latest one (runs 29 and 31).
- Repair still buffers the 2,556 reset pins as a chain, and in shift mode, where the reset bypasses its synchroniser and has 10 ns to its pins, their recovery is the worst setup-side figure of both designs: 0.697 ns frozen and 0.471 ns ECO (run 31). Its arrival moves by tenths of a nanosecond from one build to the next; a tree built for the reset net would hold it.
- The ECO changes 0.30% of the standard cells (release 1.2: 0.04%), most of them 288 hold buffers on the updated kit's heavier wires.
- A read that a new run of its flow overtakes is dropped and counted as late even when no write of the new run reaches its row, so a flow whose headers often start new runs loses a few samples that were fetched in time.
- Two held writes of different flows in front of a third write for the same bank on one port hold that write back until one of them is released; no case drives it.
- A flow sent faster than a sample a tick, for example just after it moved from a port whose writes of it still wait, can fill its port's pending writes and lower ``ig_ready``.
- The mutant survivor 91 (an arbiter comparison bit) is not traced, and no case has been written for it (Dargaville-XC verification notes, section Mutants and coverage).
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed at 192.1 and 196.1 mW, though both designs are below release 1.0's 199.9 and 210.5 mW. The ingress aligners, whose entries are clocked every cycle, take 13.5 mW, 11.7 mW of it internal power (`make power-table`), and gating the entries made one tap's tree 0.8 ns later on the repaired RTL (run 28). All 1,519 gate copies are sdlclkp_4 (4.6 mW in all).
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
