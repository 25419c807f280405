# Dargaville-XC

Dargaville-XC is the IF sample cross-connect of a satellite gateway switch chip. It takes timestamped bursts of complex samples (16-bit I and Q) on eight ingress ports, keeps each flow in a ring spread over eight 512x32 SRAM banks, and plays samples out on eight egress ports when they fall due, with routing, splitting, rate change and a two-flow mix chosen per output. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_2kbyte_1rw1r_32x512_8) at 75 MHz.

![Routed design: SRAM rows north and south, logic in the centre band](runs/routed.png)

## Status

Release 1.5 is commit a304cec. On a clean checkout of it, one call of `make -j4 signoff SIGNOFF_ARGS=--release` rebuilt both designs from the RTL and gave SIGNOFF PASS for the frozen design (`dargaville_xc`) and for the ECO design on the updated kit (`dargaville_xc_eco`), with the release bars and nothing pending, and every one of the project's own checks passed on the same builds (run 33, run record Run 33: release 1.5). The frozen half took 69.1 minutes (peak memory 29.7 GiB) and the ECO half 67.8 minutes (32.8 GiB), 2 h 17 min in all. The clean checkout lay in a folder without the locked copies beside it, so its `lock` check had nothing to compare; `signoff lock` passed in the project's own checkout on the same commit. Release 1.4 is commit 9921cd7 (run 32), release 1.3 commit 81c79bc (run 31), release 1.2 commit 98ff790 (run 26), release 1.1 commit 97ae869 (run 21), release 1.0.1 commit ca23fac (run 18). The RTL was frozen at commit 5709c1e (run record Run 09: RTL freeze); release 1.2 added clock gates (commit 4152f7d), release 1.3 repaired three faults, release 1.4 a fourth and release 1.5 repairs a fifth.

Release 1.5 repairs a fault of release 1.4's RTL: a port stopped taking beats for good when another port's writes of the same flow carried high water past its pending writes, which then read as far ahead and were held with nothing to release them. A header now continues a run only at the flow's next timestamp once the run's last burst has sent its end event, so a header while a burst of the run is open, on any port, or after a cut burst starts a new run and every timestamp of a run is written by one write; and only writes of a run send completions, so a burst outside every run never moves high water. The Dargaville-XC release notes (section Release 1.5) list the changes, and the specification (sections Ingress and Flow table), the interface specification (section Where requests meet) and the reference model state the rules that now hold. The bench phases second_port_run and orphan_high_water fail on release 1.4's RTL and pass on release 1.5's. The layout keeps release 1.4's outline, pins, SRAM places, grid, trunk plan and stages (run 33).

Figures come from run 33 on commit a304cec unless a row names another run; the commits after a304cec add only the manifest of the hand-off views, pictures, run records and documents. The bench figures come from the twelve bench runs, with the repair scenarios as phases. The Dargaville-XC integration notes give the pin map, the clock arrivals at every corner, the port budgets, the resets, the scan chains, power and IR for both feed models, and which views go with which kit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, 0.4 ns uncertainty | no negative slack | +0.803 ns (func, ss_100C_1v60; 1.4: +0.557 ns); shift: the reset pins' recovery +1.503 ns (1.4: +0.883 ns), setup proper +1.721 ns (1.4: +1.804 ns, worse) | sign-off |
| Hold, every mode and corner, 50 ps uncertainty | no negative slack | +0.097 ns (a scan data pin between read-ahead buffer registers, ff_n40C_1v95; removal of the reference reset +0.099 ns; 1.4: +0.102 ns, so 5 ps worse) | sign-off |
| Ingress input delay 5.3 ns, egress output delay 6.0 ns | in the constraints | held by the sign-off SDC check | sign-off |
| Clock insertion delay, clk_core | at most 3.5 ns; aim 3.2 ns | 3.164 ns to the latest sink at ss with the late derate, the aim met (1.4: 3.296 ns); mean arrival 2.964 ns | own check, sign-off |
| Clock skew, clk_core | at most 0.6 ns; aim 0.45 ns | 0.447 ns, the aim met (1.4: 0.432 ns, so 15 ps worse) | own check |
| Starting utilization | 45% | 44.92% at the floorplan, 46.73% after placement | own check, sign-off |
| Static IR drop per rail | 3% | 0.054% on vccd1, 0.055% on vssd1 (with 6 mW an SRAM, an estimate); fed at the strap ends alone 0.396% and 0.402% | sign-off; `make ir-edges` |
| Hold buffers | under 8% of cell area | 0.14% (1.4: 0.37%) | own check |
| Power on the sustained workload | none in the specification; below release 1.0's 199.9 mW, aim 185 mW | 193.4 mW, of which clock 32.2 mW, the aim missed (1.4: 194.6 and 33.6 mW; 1.0: 199.9 and 27.7 mW) | sign-off |
| Bank read slots busy, sustained workload | 100% | 100% | bench `+test=workload` |
| Egress underruns, sustained workload | 0 | 0 | bench `+test=workload` |
| Due-to-egress latency | at most 12 cycles | 8 cycles | bench, all 12 runs |
| DRC, LVS | clean | clean | sign-off |
| Scan shift, every chain | pattern seen at scan_out | 9 chains, 15,041 flops | own check |
| Control outputs after reset | never unknown | none unknown | own check |
| Equivalence with the RTL | proved | 1,366 compare points | own check; sign-off equiv and rtl |
| Outline, fixed at RTL freeze | die at most 7,448,400 um2, width over height 1.55 to 1.65 | 7,448,343 um2 (3444.48 x 2162.40 um), 1.593 | sign-off goals |
| Cell count | first estimate about 38,000; plan corrected to about 82,000 by the first synthesis (run 00); size check at most 114,000 (1.5 x the 76,000 of the sign-off limits) | 86,906 synthesized (1.4: 87,312) | sign-off size check; run 00 |
| Hand-off views | abstract, SDCs and Liberty equal to the built ones; abstract true to the DEF; Liberty within 15 ps of the flat design; SPEF within 2% of sign-off's on every net | equal to the built ones; abstract: 601 pins and 104 straps as in the DEF; Liberty within 11.9 ps (frozen; 1.4: 11.5 ps, worse) and 11.7 ps (ECO), both at ss; SPEF equal on all 114,032 (frozen) and 114,168 (ECO) nets | sign-off `rebuilt`, own checks |
| Hand-off views as the chip reads them | abstract routes with every pin reached; SDCs alone within 2 ps of the block's constraints; GDS rebuilds to the same bytes | 601 nets routed with 0 violations on each abstract; SDCs 0.000 ps from the block's constraints at every corner and mode (against the sign-off run's own timing, within 2.0 ps on both designs' functional setup at ss and within 1.4 ps elsewhere); GDS bytes equal | own checks |

The insertion delay meets the 3.2 ns aim on the installed kit, by 36 ps. The latest sink, a read-ahead buffer tag register of output 7 behind a clock gate copy, is reached through the clock port and the root (0.453 ns), twelve tree levels (2.780 ns at the last) and the gate copy (0.383 ns) (`make clock-table`, run 33). On the updated kit the tree reaches 3.271 ns and misses the aim (section Kit update).

Timing through the SRAMs and the IR figures rest on the SRAM's typical-only view and are estimates. Sign-off feeds every met5 strap along its whole length, since the straps are the supply pins. Fed at the straps' west and east ends alone, the block drops 0.396% (vccd1, 7.12 mV) and 0.402% (vssd1, 7.23 mV), which leaves about 2.6% of each rail to the chip.

The first estimate of about 38,000 cells was corrected to about 82,000 by the first synthesis (86,694 cells at depth 8, 83,988 at depth 4). The read scheduler (18,572 cells against 5,000 planned), the flow table (16,482 against 1,500) and the output sequencers (8,975, not in the first estimate) account for most of it, and the read-ahead depth moves the count by a few percent over 4 to 16. READ_AHEAD_DEPTH is 4, the accepted depth nearest the planned count, and the workload runs with every slot busy at depths 4, 8 and 16 (Dargaville-XC specification, section Sizes).

The outline at RTL freeze is a die of 3444.48 x 2162.40 um with a core of 3424.24 x 2140.64 um (1.6:1), from the measured cell area at 45% starting utilization (Dargaville-XC floorplan and clocking, section Outline).

## Kit update

The update bans five small cells and raises wire capacitance by 12% on met1 to met3 and 8% on met4 and met5. `eco/derive_kit.py` writes the updated kit from the installed one into `build/kit_update`, and `eco/kit_update.tcl` takes the routed design of the frozen flow onto it: banned cells would be replaced in place (the frozen flow never used them), where the frozen tree ends past 3.5 ns on the updated kit, late clock tree nets would be split in place one at a time and kept only where they help, early sink drivers are padded, and timing is repaired where the heavier wires broke it, keeping 0.15 ns of setup in hand. Release 1.5's ECO splits no tree net and pads no sink driver; its repairs add 137 cells, 136 of them hold buffers, and resize 8 (run 33). The trunk's cells are left as built. Release 1.5 has no ECO or metal-change script besides this one and the frozen flow's routed ECO stage (`flow/eco.tcl`, which buffers the ports and the long wires), both of which run in the build, so none is kept outside it. `signoff/dargaville_xc_eco.toml` signs the result off at the same limits, with a `[frozen]` table against the frozen layout, and `eco/check_eco.py` holds SRAM placement, pins and grid unchanged and the changed cells under 8%.

| Target on the updated kit | Limit | Frozen design, updated kit | ECO design | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | not run | +0.484 ns (func; 1.4: +0.361 ns); shift: the reset pins' recovery +1.112 ns (1.4: +0.577 ns), setup proper +1.354 ns (1.4: +1.444 ns, worse) | sign-off |
| Hold, fast corner | no negative slack | not run | +0.101 ns (removal of the reference reset; hold proper +0.113 ns; 1.4: +0.104 ns, so 3 ps worse) | sign-off |
| Clock insertion delay | at most 3.5 ns; aim 3.2 ns | 3.271 ns (1.4: 3.413 ns) | 3.271 ns, the aim missed (1.4: 3.413 ns) | `make kit-frozen-clock`; own check |
| Clock skew | at most 0.6 ns; aim 0.45 ns | 0.451 ns | 0.451 ns, the aim missed by 1 ps (1.4: 0.433 ns, worse) | own check |
| Clock pin slew, typical | at most 150 ps; aim 145 ps | 129.3 ps (1.4: 126.0 ps, worse) | 129.3 ps (1.4: 126.0 ps, worse) | `make kit-frozen-clock`; sign-off |
| Power on the sustained workload | below release 1.0's 210.5 mW, aim 195 mW | | 197.4 mW, of which clock 33.3 mW, the aim missed (1.4: 198.5 and 34.7 mW; 1.0: 210.5 and 35.4 mW) | sign-off |
| Static IR drop per rail | 3% | | 0.054% on vccd1, 0.055% on vssd1; fed at the strap ends alone 0.398% and 0.404% | sign-off; `make ir-edges-eco` |
| Banned cell instances | none | none | none | own check |
| SRAM placement, pins, grid | unchanged | | unchanged | own check, sign-off `frozen` |
| Changed standard cells | at most 8% | | 0.13% (137 added, 8 resized, none moved; the sign-off command counts 0.17%; 1.4: 0.47%) | own check |
| DRC, LVS | clean | not run | clean | sign-off |

The frozen design's column comes from its layout extracted with the updated kit's rules and timed with the updated Liberty, as the sign-off command extracts (`make kit-frozen-clock`), and the ECO column from the sign-off command and the own checks, both in run 33.

## Open and weak items

- The 3.2 ns insertion aim is met on the frozen design (3.164 ns) and missed on the ECO design (3.271 ns), 229 ps inside the limit (run 33).
- Skew grew to 0.447 ns on the frozen design and 0.451 ns on the ECO design (release 1.4: 0.432 and 0.433 ns); the ECO design misses the 0.45 ns aim by 1 ps. The earliest sinks arrive at 2.717 and 2.820 ns, 0.15 and 0.16 ns earlier than release 1.4's, while the latest come 0.13 and 0.14 ns earlier, and the ECO pads no sink driver, since its own timing reads a skew of 0.412 ns, below the 0.42 ns at which it pads (run 33).
- Figures that got worse than release 1.4's besides skew: worst hold 0.097 ns frozen and 0.101 ns ECO (0.102 and 0.104 ns), shift setup proper 1.721 and 1.354 ns (1.804 and 1.444 ns), the clock pin slew of the tree on the updated kit 129.3 ps (126.0 ps), and the frozen Liberty view at ss within 11.9 ps of the flat design (11.5 ps). All stay inside their limits (run 33).
- The power aims of 185 mW (frozen) and 195 mW (ECO) are missed at 193.4 and 197.4 mW (release 1.4: 194.6 and 198.5 mW), though both designs stay below release 1.0's 199.9 and 210.5 mW. The ingress aligners take 14.8 mW, 12.0 mW of it internal power (`make power-table`, run 33).
- Worst setup is +0.803 ns on the frozen design and +0.484 ns on the ECO design, on the path from the time base's slot counter to a ring bank's write register. Repair still buffers the reset pins as a chain, and their recovery in shift mode is the worst shift figure (1.503 and 1.112 ns).
- A read that a new run of its flow overtakes is dropped and counted as late even when no write of the new run reaches its row, so a flow whose headers often start new runs loses a few samples that were fetched in time.
- Two held writes of different flows in front of a third write for the same bank on one port hold that write back until one of them is released, which the specification shows always comes; no case drives it.
- A flow sent faster than a sample a tick, for example just after it moved from a port whose writes of it still wait, can fill its port's pending writes and lower ``ig_ready``.
- Two ports carrying one flow at once remain unsupported: a read of such a flow can return a sample that either port wrote, and a header from one port while the other's burst of the flow is open starts a new run.
- A header repeated at the flow's next timestamp after a burst that a header cut short now always starts a new run, so the samples of the run before it are no longer read; release 1.4 continued the run when nothing of the cut burst had been counted yet.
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
