# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

Release 1.4 is commit 9921cd7. On a clean checkout of it, one call of `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt both designs from the RTL and gave SIGNOFF PASS for the frozen design (`dargaville_xc`) and for the ECO design on the updated kit (`dargaville_xc_eco`), with the release bars and nothing pending, and every one of the project's own checks passed on the same builds (run 32, run record Run 32: release 1.4). The frozen half took 64.3 minutes (peak memory 29.9 GiB) and the ECO half 62.9 minutes (33.7 GiB), 2 h 7 min in all. The clean checkout lay in a folder without the locked copies beside it, so its `lock` check had nothing to compare; `signoff lock` passed in the project's own checkout on the same commit. Release 1.3 is commit 81c79bc (run 31), release 1.2 commit 98ff790 (run 26), release 1.1 commit 97ae869 (run 21), release 1.0.1 commit ca23fac (run 18). The RTL was frozen at commit 5709c1e (run record Run 09: RTL freeze); release 1.2 added clock gates (commit 4152f7d), release 1.3 repaired three faults and release 1.4 repairs a fourth.

Release 1.4 repairs a fault of release 1.3's RTL: a port stopped taking beats for good after another port started a new run of a flow whose burst it had open, because the rest of that burst was held against a run it did not belong to. A burst now belongs to its flow's run only from its own header event until another port starts a new run of the flow, only writes of the run are held, and a burst outside every run sends no end event, so no write waits in a store for good. The Dargaville-XC release notes (section Release 1.4) list the changes, and the specification (sections Ingress and Flow table), the interface specification (section Where requests meet) and the reference model state the rules that now hold. The bench phase shared_flow fails on release 1.3's RTL and passes on release 1.4's. The layout keeps release 1.3's outline, pins, SRAM places, grid, trunk plan and stages, with one step added to the routed ECO stage for long wires (run 32).

Figures come from run 32 on commit 9921cd7 unless a row names another run; the commits after 9921cd7 add only the manifest of the hand-off views, pictures, run records and documents. The bench figures come from the twelve bench runs, with the repair scenarios as phases. The Dargaville-XC integration notes give the pin map, the clock arrivals at every corner, the port budgets, the resets, the scan chains, power and IR for both feed models, and which views go with which kit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +0.557 ns (func, ss_100C_1v60; 1.3: +0.859 ns); shift +1.804 ns, with the reset pins' recovery at +0.883 ns | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.102 ns (removal of the reference reset, ff_n40C_1v95; hold proper +0.105 ns; 1.3: +0.065 ns) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns; aim 3.2 ns | 3.296 ns to the latest sink at ss with the late derate, the aim missed (1.3: 3.259 ns); mean arrival 3.114 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns; aim 0.45 ns | 0.432 ns (1.3: 0.386 ns) | own check |
| Starting utilization | 45% | 44.93% at the floorplan, 46.60% after placement | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% on vccd1, 0.055% on vssd1 (with 6 mW an SRAM, an estimate); fed at the strap ends alone 0.396% and 0.402% | sign-off; `make ir-edges` |
| Hold buffers | under 8% of cell area | 0.37% | own check |
| Power on the sustained workload | none in the specification; below release 1.0's 199.9 mW, aim 185 mW | 194.6 mW, of which clock 33.6 mW (1.3: 192.1 and 32.5 mW; 1.0: 199.9 and 27.7 mW) | sign-off |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 15,017 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Equivalence with the RTL | proved | 1,366 compare points | own check; sign-off equiv and rtl |
| Outline, fixed at RTL freeze | die at most 7,448,400 um2, width over height 1.55 to 1.65 | 7,448,343 um2 (3444.48 x 2162.40 um), 1.593 | sign-off goals |
| Cell count | first estimate about 38,000; plan corrected to about 82,000 by the first synthesis (run 00); size check at most 114,000 (1.5 x the 76,000 of the sign-off limits) | 87,312 synthesized (1.3: 88,096) | sign-off size check; run 00 |
| Hand-off views | abstract, SDCs and Liberty equal to the built ones; abstract true to the DEF; Liberty within 15 ps of the flat design; SPEF within 2% of sign-off's on every net | equal to the built ones; abstract: 601 pins and 104 straps as in the DEF; Liberty within 11.5 ps (frozen) and 12.0 ps (ECO), both at ss; SPEF equal on all 114,630 (frozen) and 114,679 (ECO) nets | sign-off `rebuilt`, own checks |
| Hand-off views as the chip reads them | abstract routes with every pin reached; SDCs alone within 2 ps of the block's constraints; GDS rebuilds to the same bytes | 601 nets routed with 0 violations on each abstract; SDCs 0.000 ps from the block's constraints at every corner and mode (against the sign-off run's own timing, within 3.4 ps on the frozen design's functional setup at ss and within 1.6 ps elsewhere); GDS bytes equal | own checks |

The insertion delay misses the 3.2 ns aim by 96 ps on the installed kit. The latest sink, a mixer register of output 5 without a gate copy, is reached through the clock port and the root (0.466 ns), the trunk (1.465 ns at its end) and ten levels of the east tap's tree (1.831 ns) (`make clock-table`, run 32). On the updated kit the tree reaches 3.413 ns (section Kit update).

Timing through the SRAMs and the IR figures rest on the SRAM's typical-only view and are estimates. Sign-off feeds every met5 strap along its whole length, since the straps are the supply pins. Fed at the straps' west and east ends alone, the block drops 0.396% (vccd1, 7.14 mV) and 0.402% (vssd1, 7.24 mV), which leaves about 2.6% of each rail to the chip.

The first estimate of about 38,000 cells was corrected to about 82,000 by the first synthesis (86,694 cells at depth 8, 83,988 at depth 4). The read scheduler (18,572 cells against 5,000 planned), the flow table (16,482 against 1,500) and the output sequencers (8,975, not in the first estimate) account for most of it, and the read-ahead depth moves the count by a few percent over 4 to 16. READ_AHEAD_DEPTH is 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16 (Dargaville-XC specification, section Sizes).

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

## Kit update

The update bans five small cells and raises wire capacitance by 12% on met1 to met3 and 8% on met4 and met5. `eco/derive_kit.py` writes the updated kit from the installed one into `build/kit_update`, and `eco/kit_update.tcl` takes the routed design of the frozen flow onto it: banned cells would be replaced in place (the frozen flow never used them), where the frozen tree ends past 3.5 ns on the updated kit, late clock tree nets would be split in place one at a time and kept only where they help, early sink drivers are padded, and timing is repaired where the heavier wires broke it, keeping 0.15 ns of setup in hand. Release 1.4's ECO splits no tree net and pads 2 early sink drivers; its repairs add 49 cells, 35 of them hold buffers, and resize 327 (run 32). The trunk's cells are left as built. Release 1.4 has no ECO or metal-change script besides this one and the frozen flow's routed ECO stage (`flow/eco.tcl`, which buffers the ports and the long wires), both of which run in the build, so none is kept outside it. `signoff/dargaville_xc_eco.toml` signs the result off at the same limits, with a `[frozen]` table against the frozen layout, and `eco/check_eco.py` holds SRAM placement, pins and grid unchanged and the changed cells under 8%.

| Target on the updated kit | Limit | Frozen design, updated kit | ECO design | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | not run | +0.361 ns (func); shift +1.444 ns, with the reset pins' recovery at +0.577 ns; 1.3: +0.468 ns | sign-off |
| Hold, fast corner | no negative slack | not run | +0.104 ns (removal of the reference reset; hold proper +0.109 ns; 1.3: +0.099 ns) | sign-off |
| Clock insertion delay | at most 3.5 ns; aim 3.2 ns | 3.413 ns (1.3: 3.383 ns) | 3.413 ns, the aim missed (1.3: 3.383 ns) | `make kit-frozen-clock`; own check |
| Clock skew | at most 0.6 ns; aim 0.45 ns | 0.434 ns | 0.433 ns (1.3: 0.397 ns) | own check |
| Clock pin slew, typical | at most 150 ps; aim 145 ps | 126.0 ps (1.3: 128.0 ps) | 126.0 ps (1.3: 128.0 ps) | `make kit-frozen-clock`; sign-off |
| Power on the sustained workload | below release 1.0's 210.5 mW, aim 195 mW | | 198.5 mW, of which clock 34.7 mW (1.3: 196.1 and 33.6 mW; 1.0: 210.5 and 35.4 mW) | sign-off |
| Static IR drop per rail | 3% | | 0.054% on vccd1, 0.055% on vssd1; fed at the strap ends alone 0.399% and 0.405% | sign-off |
| Banned cell instances | none | none | none | own check |
| SRAM placement, pins, grid | unchanged | | unchanged | own check, sign-off `frozen` |
| Changed standard cells | at most 8% | | 0.47% (49 added, 327 resized, 155 moved; the sign-off command counts 0.75%; 1.3: 0.30%) | own check |
| DRC, LVS | clean | not run | clean | sign-off |

The frozen design's column comes from its layout extracted with the updated kit's rules and timed with the updated Liberty, as the sign-off command extracts (`make kit-frozen-clock`), and the ECO column from the sign-off command and the own checks, both in run 32.

## Open and weak items

- The 3.2 ns insertion aim is missed on both designs: 3.296 ns on the frozen design and 3.413 ns on the ECO design, 87 ps inside the limit. The latest path runs through ten levels of the east tap's tree behind the trunk (run 32).
- Worst setup fell to +0.557 ns on the frozen design and +0.361 ns on the ECO design (release 1.3: +0.859 and +0.468 ns), on the path from the time base's slot counter to a ring bank's write data register. Repair still buffers the reset pins as a chain, and their recovery in shift mode is the next figure (0.883 and 0.577 ns).
- The ECO changes 0.47% of the standard cells (the sign-off command counts 0.75%; release 1.3: 0.30%), most of them 327 cells resized for the updated kit's heavier wires; the frozen design's own hold buffers grew from 0.11% to 0.37% of cell area.
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed at 194.6 and 198.5 mW (release 1.3: 192.1 and 196.1 mW), though both designs stay below release 1.0's 199.9 and 210.5 mW. The ingress aligners take 14.8 mW, 12.0 mW of it internal power (`make power-table`, run 32).
- The hand-off SDCs give the same figures as the block's constraints (0.000 ps), but on the frozen design's functional setup at ss they lie 3.4 ps below the sign-off run's own timing (release 1.2: within 2 ps); this was not traced.
- A read that a new run of its flow overtakes is dropped and counted as late even when no write of the new run reaches its row, so a flow whose headers often start new runs loses a few samples that were fetched in time.
- Two held writes of different flows in front of a third write for the same bank on one port hold that write back until one of them is released, which the specification shows always comes; no case drives it.
- A flow sent faster than a sample a tick, for example just after it moved from a port whose writes of it still wait, can fill its port's pending writes and lower ``ig_ready``.
- Two ports carrying one flow at once remain unsupported: a read of such a flow can return a sample that either port wrote.
- The mutant survivor 91 (an arbiter comparison bit) is not traced, and no case has been written for it; survivor 22 (output 4's abandon term) cannot show at output 4's port (Dargaville-XC verification notes, section Mutants and coverage).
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
