include tools/tools.mk

DESIGN_TOP := dargaville_xc
THREADS    := 8
B          := build/flow

# KIT
PDK_DIR      ?= $(PDK_ROOT)/sky130A
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEW    := $(SRAM)_TT_1p8V_25C.lib
SRAM_LEF     := $(B)/kit/$(SRAM).lef
SLOW_LIBS    := $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(B)/kit/$(SRAM_VIEW)
FAST_LIBS    := $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(B)/kit/$(SRAM_VIEW)
LAYOUT_LEFS  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
# Cells that the kit update bans are kept out from the start, with the probe and low-power cells
DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
                  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__dlygate4sd1_1 \
                  sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__o2111ai_1

# DESIGN
RTL_FILES ?= $(shell python3 scripts/design_files.py design.json)
SYNTH_SDC := constraints/func.sdc
FLOW_SDC  := constraints/flow.sdc
MODE_SDCS := constraints/func.sdc constraints/shift.sdc

export DESIGN_TOP THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS LAYOUT_LEFS DONT_USE_CELLS RTL_FILES SYNTH_SDC FLOW_SDC MODE_SDCS
export FLOW_BUILD := $(B)
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_DIR  := $(B)/synth

# Each stage hangs on a sum of what it reads, which changes only when their content does, so a
# fresh checkout with new file dates rebuilds nothing that is already built
SUMS := $(B)/sums
define content_sum
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(MODE_SDCS) tools/tools.mk $(PNR_HOOKS)
PNR_STAGE = $(PNR_RUN) -threads $(THREADS) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || { tail -30 $(B)/logs/$(1).log; exit 1; }

.PHONY: all synth floorplan place early picture pictures check-flow check-floorplan check-floorplan-bad verify ci cts route eco gds handoff signoff clean FORCE \
        kit-update signoff-frozen signoff-eco eco-bounds eco-bounds-bad handoff-eco
FORCE:

all: place

# KIT COPIES
# The SRAM view asks 0.04 ns at its address and mask pins, which stops repair at the slow
# corner; the flow reads a copy that asks 0.5 ns there, as the view does of its other inputs
SRAM_VIEW_EDIT := s/max_transition *: *0.04 *;/max_transition : 0.5 ;/
$(SUMS)/kit.sum: FORCE
	$(call content_sum,$(PDK_DIR)/libs.ref/sky130_sram_macros/lib/$(SRAM_VIEW),$(SRAM_VIEW_EDIT))
$(B)/kit/$(SRAM_VIEW): $(SUMS)/kit.sum
	@mkdir -p $(@D)
	sed '$(SRAM_VIEW_EDIT)' $(PDK_DIR)/libs.ref/sky130_sram_macros/lib/$(SRAM_VIEW) > $@

# The SRAM LEF gives its pins no antenna values, so the router would see no gate behind them and
# leave long wires into the macros unprotected; the flow reads a copy with a gate area on each input
SRAM_LEF_EDIT := /DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;
$(SUMS)/kit_lef.sum: FORCE
	$(call content_sum,$(PDK_DIR)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef,$(SRAM_LEF_EDIT))
$(SRAM_LEF): $(SUMS)/kit_lef.sum
	@mkdir -p $(@D)
	sed '$(SRAM_LEF_EDIT)' $(PDK_DIR)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef > $@

# SYNTHESIS
$(SUMS)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),$(RTL_FILES) $(DONT_USE_CELLS))

$(B)/1_synth.v: $(SUMS)/synth.sum $(B)/kit/$(SRAM_VIEW) | $(SRAM_LEF)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json gives no 'files'"; exit 1; }
	@mkdir -p $(SYNTH_DIR) $(B)/logs $(B)/reports
	$(SYNTH_RUN) > $(B)/logs/1_synth.log 2>&1 || { tail -20 $(B)/logs/1_synth.log; exit 1; }
	python3 scripts/count_cells.py $(SYNTH_DIR)/$(DESIGN_TOP).synth.v $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) > $(B)/reports/synth_cells_by_unit.txt
	cp $(SYNTH_DIR)/$(DESIGN_TOP).synth.v $@

synth: $(B)/1_synth.v

# FLOORPLAN, SCAN SWAP, TAPS AND GRID
$(SUMS)/%.sum: FORCE
	$(call content_sum,flow/$*.tcl $(FLOW_COMMON),$(PLATFORM_DIR) $(THREADS))

$(B)/2_1_floorplan.odb: $(B)/1_synth.v $(SUMS)/floorplan.sum $(SRAM_LEF)
	@mkdir -p $(B)/logs $(B)/reports
	$(call PNR_STAGE,floorplan)
$(B)/2_2_scan_swap.odb: $(B)/2_1_floorplan.odb $(SUMS)/scan_swap.sum
	$(call PNR_STAGE,scan_swap)
$(B)/2_3_tapcell.odb: $(B)/2_2_scan_swap.odb $(SUMS)/tapcell.sum
	$(call PNR_STAGE,tapcell)
$(B)/2_4_pdn.odb: $(B)/2_3_tapcell.odb $(SUMS)/pdn.sum
	$(call PNR_STAGE,pdn)

floorplan: $(B)/2_4_pdn.odb

# PLACEMENT, SCAN CHAINS AND REPAIR
$(B)/3_1_global_place.odb: $(B)/2_4_pdn.odb $(SUMS)/global_place.sum
	$(call PNR_STAGE,global_place)
$(B)/3_2_scan_stitch.odb: $(B)/3_1_global_place.odb $(SUMS)/scan_stitch.sum
	$(call PNR_STAGE,scan_stitch)
$(B)/3_3_repair.odb: $(B)/3_2_scan_stitch.odb $(SUMS)/repair.sum
	$(call PNR_STAGE,repair)
$(B)/3_4_detail_place.odb: $(B)/3_3_repair.odb $(SUMS)/detail_place.sum
	$(call PNR_STAGE,detail_place)
$(B)/reports/place_summary.txt: $(B)/3_4_detail_place.odb $(SUMS)/report.sum
	$(call PNR_STAGE,report)
	@cat $@

place: $(B)/reports/place_summary.txt

# CHECKS
# Each mode's constraints against the placed netlist, the SRAMs' legality and the supplies
check-flow: $(B)/3_4_detail_place.odb flow/check.tcl
	@for sdc in $(MODE_SDCS); do \
	    CHECK_SDC=$$sdc $(PNR_RUN) -threads $(THREADS) flow/check.tcl > $(B)/logs/check_$$(basename $$sdc .sdc).log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(B)/logs/check_$$(basename $$sdc .sdc).log; \
	    test $$status -eq 0 || exit 1; \
	done

early: $(B)/3_4_detail_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(B)/3_4_detail_place.def

check-floorplan: $(B)/3_4_detail_place.odb
	python3 scripts/check_floorplan.py --floorplan $(B)/2_3_tapcell.def --placed $(B)/3_4_detail_place.def \
	    --settings flow/settings.tcl --lef $(LAYOUT_LEFS)

# The check must reject the small faulty floorplan kept among the test cases
check-floorplan-bad:
	@mkdir -p $(B)
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
	    --settings flow/settings.tcl --lef $(LAYOUT_LEFS) > $(B)/check_floorplan_bad.txt 2>&1; then \
	    cat $(B)/check_floorplan_bad.txt; echo "the floorplan check passed a faulty floorplan"; exit 1; \
	else grep FAIL $(B)/check_floorplan_bad.txt; echo "the floorplan check caught the faulty floorplan"; fi

# EQUIVALENCE
# The placed netlist against the RTL, with scan shift held off and the chains' outputs left out,
# since the RTL ties them low. The SRAMs are compared at their pins
C             := build/checks
CHECK_THREADS := 4
PLACED_DB     := $(B)/3_4_detail_place.odb
NETLIST       := $(C)/$(basename $(notdir $(PLACED_DB))).v
EQUIV_ARGS = --top $(DESIGN_TOP) --rtl $(RTL_FILES) --lib $(SLOW_LIBS) --hints $(SYNTH_DIR)/stages \
             --clock clk_core clk_ref --hold scan_en=0 --remove-output scan_out \
             --physical 'sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_[0-9]+' --threads $(CHECK_THREADS) --wall 1800

.PHONY: equiv equiv-bad

$(NETLIST): $(PLACED_DB) scripts/write_netlist.tcl
	@mkdir -p $(C)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) -threads $(CHECK_THREADS) scripts/write_netlist.tcl > $(C)/write_netlist.log 2>&1 \
	    || { tail -5 $(C)/write_netlist.log; exit 1; }

equiv: $(NETLIST)
	$(EQUIV_NETLIST) --netlist $< --out $(C)/equiv $(EQUIV_ARGS)

# The check must refuse the placed netlist with one gate changed. A gate right behind ig_ready[0]
# gives a difference at a port, where a gate deep in a register's cone leaves the proof undecided
# for a quarter of an hour, which fails too but shows less. Register by register, the checker
# names ig_ready[0] as the output that differs but leaves the verdict open, so a failure that
# names it counts as the catch. Where that gate also feeds the store's registers, the checker
# names the register whose data differs instead, and that counts too, since `make equiv` proves
# the unchanged netlist equal
equiv-bad: $(NETLIST)
	python3 scripts/change_gate.py $< 'ig_ready[0]' $(C)/placed_bad.v --lib $(word 1,$(SLOW_LIBS))
	@if $(EQUIV_NETLIST) --netlist $(C)/placed_bad.v --out $(C)/equiv_bad $(EQUIV_ARGS) > $(C)/equiv_bad.txt 2>&1; then \
	    cat $(C)/equiv_bad.txt; echo "the equivalence check passed a netlist with one gate changed"; exit 1; \
	elif grep -qE "^FAIL equivalence: (not equivalent|.*ig_ready\[0\] differs|.*:data differs)" $(C)/equiv_bad.txt; then \
	    grep -E "^(FAIL|  difference)" $(C)/equiv_bad.txt; echo "the equivalence check caught the changed gate"; \
	else cat $(C)/equiv_bad.txt; echo "the equivalence check failed for another reason than the changed gate"; exit 1; fi

# OWN SIGN-OFF SCRIPTS
# Targets of the specification that the sign-off command does not measure. Each has a faulty
# case that it must refuse
SIM_MODELS     := $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                  $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v tb/models/$(SRAM).v
CLOCK_DB       ?= $(B)/4_2_cts_repair.odb
CLOCK_SPEF     ?=
HOLD_BEFORE    ?= $(B)/4_1_cts.def
HOLD_AFTER     ?= $(B)/4_2_cts_repair.def
CLOCK_CHECK     = CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(CLOCK_SPEF) $(PNR_RUN) -threads $(CHECK_THREADS) scripts/clock_insertion.tcl

# Runs a check that must fail with the given line, so that a missing file or tool does not
# pass for the fault, and shows the lines of its failure
define expect_failure
	@mkdir -p $(C)
	@if $(1) > $(C)/$@.txt 2>&1; then cat $(C)/$@.txt; echo "$@: the check passed a faulty input"; exit 1; \
	elif ! grep -qE '$(2)' $(C)/$@.txt; then cat $(C)/$@.txt; echo "$@: the check failed for another reason"; exit 1; \
	else grep -E "^(  |FAIL)" $(C)/$@.txt; echo "$@: the check refused the faulty input"; fi
endef

.PHONY: checks checks-bad utilization utilization-bad clock clock-bad hold-buffers hold-buffers-bad \
        scan-shift scan-shift-bad xcheck xcheck-bad

checks: equiv utilization clock hold-buffers scan-shift xcheck
checks-bad: equiv-bad utilization-bad clock-bad hold-buffers-bad scan-shift-bad xcheck-bad eco-bounds-bad ir-edges-config-bad views-bad

# Cells, taps and SRAMs over the core, judged at the floorplan and shown after placement
utilization: $(PLACED_DB)
	python3 scripts/check_utilization.py --start $(B)/2_4_pdn.def --placed $(B)/3_4_detail_place.def --lef $(LAYOUT_LEFS)
utilization-bad:
	$(call expect_failure,python3 scripts/check_utilization.py --start tests/cases/bad_utilization.def \
	    --placed tests/cases/bad_utilization.def --lef $(LAYOUT_LEFS),^FAIL utilization: 60)

# Insertion delay and skew at the slow corner to every flop and SRAM clock pin, from a database
# with its clock tree; a placed database has none and must be refused
clock: $(CLOCK_DB)
	@mkdir -p $(C)
	CLOCK_DB=$(CLOCK_DB) $(CLOCK_CHECK) > $(C)/clock.log 2>&1; status=$$?; \
	    grep -E "^(parasitics|PASS|FAIL|PASSED|FAILED|clock |clk_|latest|earliest|Error)" $(C)/clock.log; exit $$status
clock-bad: $(PLACED_DB)
	$(call expect_failure,CLOCK_DB=$(PLACED_DB) $(CLOCK_CHECK),^FAIL tree: no clock tree)

# Earliest, mean and latest arrival and skew of both clocks at each corner, one session per
# corner, from a routed database and the sign-off run's SPEFs, for balancing the neighbours'
# trees. The latest sink's clock path at the slow corner is split into port, root, trunk, levels,
# gate copies and leaf wire. The ECO design gives CLOCK_DESIGN=$(DESIGN_TOP)_eco and the updated
# kit's Liberty as CLOCK_LIB_DIR
.PHONY: clock-table
CLOCK_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_DESIGN   ?= $(DESIGN_TOP)
CLOCK_SPEF_DIR ?= build/signoff/$(CLOCK_DESIGN)/parasitics
CLOCK_LIB_DIR  ?= $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib
CLOCK_REPORTS  := build/reports
CLOCK_TABLE     = $(CLOCK_REPORTS)/clock_table_$(CLOCK_DESIGN).txt

clock-table: $(CLOCK_DB) $(B)/kit/$(SRAM_VIEW)
	@mkdir -p $(C) $(CLOCK_REPORTS)
	@rm -f $(CLOCK_TABLE).new
	@for corner in $(CLOCK_CORNERS); do \
	    log=$(C)/clock_table_$(CLOCK_DESIGN)_$$corner.log; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
	    CLOCK_LIBS="$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(B)/kit/$(SRAM_VIEW)" CLOCK_TABLE=$(CLOCK_TABLE).new \
	    CLOCK_PATHS=$(CLOCK_REPORTS)/clock_paths_$(CLOCK_DESIGN)_$$corner.txt \
	    $(PNR_RUN) -threads $(CHECK_THREADS) scripts/clock_table.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	python3 scripts/clock_split.py $(CLOCK_REPORTS)/clock_paths_$(CLOCK_DESIGN)_ss_100C_1v60.txt \
	    > $(CLOCK_REPORTS)/clock_split_$(CLOCK_DESIGN).txt
	@mv $(CLOCK_TABLE).new $(CLOCK_TABLE)
	@cat $(CLOCK_TABLE)

# Cells that hold repair added, against the standard-cell area
hold-buffers: $(HOLD_BEFORE) $(HOLD_AFTER)
	python3 scripts/check_hold_buffers.py --before $(HOLD_BEFORE) --after $(HOLD_AFTER) --lef $(LAYOUT_LEFS)
hold-buffers-bad:
	$(call expect_failure,python3 scripts/check_hold_buffers.py --after tests/cases/bad_hold_buffers.def --lef $(LAYOUT_LEFS),^FAIL hold buffers: 3 cells)

# A pattern through each of the nine chains of the placed netlist, in shift mode
scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py --netlist $< --report $(B)/reports/scan_chains.txt --models $(SIM_MODELS) \
	    --bench tb/scan_shift_tb.sv --simulator '$(SIM_NETLIST)' --out $(C)/scan_shift
scan-shift-bad:
	$(call expect_failure,python3 scripts/scan_shift.py --netlist tests/cases/bad_scan_netlist.v --models $(SIM_MODELS) \
	    --bench tb/scan_shift_tb.sv --simulator '$(SIM_NETLIST)' --out $(C)/scan_shift_bad,^  SCAN chain 4 length 2 .* FAIL)

# No control output of the placed netlist unknown after reset, from an unknown start
xcheck: $(NETLIST)
	python3 scripts/xcheck.py --netlist $< --models $(SIM_MODELS) --bench tb/xcheck_tb.sv \
	    --simulator '$(SIM_NETLIST)' --out $(C)/xcheck
xcheck-bad:
	$(call expect_failure,python3 scripts/xcheck.py --netlist tests/cases/bad_xcheck_netlist.v --models $(SIM_MODELS) \
	    --bench tb/xcheck_tb.sv --simulator '$(SIM_NETLIST)' --out $(C)/xcheck_bad,XCHECK ig_ready.0. is x)

# FUNCTION
# The reference model's own checks and cases and the unit benches, then the bench, its coverage and its mutants as the
# sign-off command judges them
verify:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_derive_kit.py
	python3 tests/gen_cases.py --check
	scripts/run_bench.sh --unit
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Every testbench run again in four states
.PHONY: bench-4state
bench-4state:
	$(BENCH_4STATE)

# What every landing runs: the function checks beside the flow through placement and its checks,
# then the placed netlist's equivalence with the RTL and the own checks against their faulty cases
ci:
	$(MAKE) -j 2 verify place
	$(MAKE) check-flow check-floorplan check-floorplan-bad early
	$(MAKE) equiv checks-bad

# PICTURE
# Cells show only at full size, so the small copy for the run records is scaled down after
picture: runs/placement.png
$(B)/place.png: $(B)/3_4_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(B)/3_4_detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(B)/logs/picture.log 2>&1
runs/placement.png: $(B)/place.png
	convert $< -resize 800x -colors 32 PNG8:$@

$(B)/routed.png: $(B)/6_1_eco.odb flow/picture.tcl
	PICTURE_DEF=$(B)/6_1_eco.def PICTURE_PNG=$@ PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(B)/logs/picture_routed.log 2>&1
runs/routed.png: $(B)/routed.png
	convert $< -resize 800x -colors 32 PNG8:$@

# Where the global route reaches into the share held back for the detailed router
runs/congestion.png: $(B)/5_1_global_route.odb flow/congestion_picture.py
	PICTURE_DEF=$(B)/5_1_global_route.def PICTURE_REPORT=$(B)/reports/global_route_congestion.rpt PICTURE_PNG=$@ \
	    python3 flow/congestion_picture.py

# The clock's routed wires: the trunk and each tap's net in red, the trees below in blue
runs/clock.png: $(B)/6_1_eco.odb flow/clock_picture.py
	PICTURE_DEF=$(B)/6_1_eco.def PICTURE_PNG=$@ python3 flow/clock_picture.py

pictures: runs/placement.png runs/routed.png runs/congestion.png runs/eco_routed.png runs/clock.png

# CLOCK TREE
$(B)/4_1_cts.odb: $(B)/3_4_detail_place.odb $(SUMS)/cts.sum
	$(call PNR_STAGE,cts)
$(B)/4_2_cts_repair.odb: $(B)/4_1_cts.odb $(SUMS)/cts_repair.sum
	$(call PNR_STAGE,cts_repair)
	@cat $(B)/reports/cts_summary.txt $(B)/reports/cts_latency.txt

cts: $(B)/4_2_cts_repair.odb

# ROUTING
$(B)/5_1_global_route.odb: $(B)/4_2_cts_repair.odb $(SUMS)/global_route.sum
	$(call PNR_STAGE,global_route)
	@cat $(B)/reports/global_route_summary.txt
$(B)/5_2_detail_route.odb: $(B)/5_1_global_route.odb $(SUMS)/detail_route.sum
	$(call PNR_STAGE,detail_route)
	@cat $(B)/reports/route_summary.txt

route: $(B)/5_2_detail_route.odb

# ECO ON THE ROUTED DESIGN
$(B)/6_1_eco.odb: $(B)/5_2_detail_route.odb $(SUMS)/eco.sum
	$(call PNR_STAGE,eco)
	@cat $(B)/reports/eco_summary.txt

eco: $(B)/6_1_eco.odb

# GDS
# The SRAMs' own layout is merged in, and pin shapes are copied to the pin datatype
GDS_INPUTS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_DIR)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
# DEF, GDS, LEFs, log
GDS_WRITE = GDS_DEF=$(1) GDS_OUT=$(2) GDS_INPUTS="$(GDS_INPUTS)" GDS_LYT=$(PLATFORM_DIR)/sky130hd.lyt LAYOUT_LEFS="$(3)" \
    $(PYTHON_EXE) flow/gds.py > $(4) 2>&1 || { tail -20 $(4); exit 1; }

$(B)/$(DESIGN_TOP).gds: $(B)/6_1_eco.odb $(SUMS)/gds.sum
	$(call GDS_WRITE,$(B)/6_1_eco.def,$@,$(LAYOUT_LEFS),$(B)/logs/gds.log)
	@tail -4 $(B)/logs/gds.log

gds: $(B)/$(DESIGN_TOP).gds

# FULL SIGN-OFF
# The frozen design and then the kit update's ECO design. For each, the sign-off command on the
# routed design, then the project's own checks on the same design: the clock and hold figures
# from the tree and the routed database, the scan and unknown-output runs on its netlist. The
# clock check reads the slow corner's extracted wires from the sign-off run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
FINAL_DB     := $(B)/6_1_eco.odb
FINAL_SPEF   := build/signoff/$(DESIGN_TOP)/parasitics/ss_100C_1v60.spef
SIGNOFF_ARGS ?=

# The halves run one after the other even under make -j: one sign-off run of this design takes
# up to 16 GB with 5 GB more for the layout reader, and two side by side ran out of memory on a
# 47 GB machine. Each half's wall time and the peak memory of its process tree are written down
SIGNOFF_MEASURE = python3 scripts/run_measured.py --report build/reports/signoff_$(1).txt --label $(1) --
signoff:
	$(call SIGNOFF_MEASURE,frozen) $(MAKE) signoff-frozen
	$(call SIGNOFF_MEASURE,eco) $(MAKE) signoff-eco
	$(MAKE) handoff-manifest

signoff-frozen: gds handoff
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_ARGS)
	$(MAKE) checks PLACED_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) \
	    HOLD_BEFORE=$(B)/4_1_cts.def HOLD_AFTER=$(B)/6_1_eco.def
	$(MAKE) handoff-checks
	$(MAKE) handoff-sdc-check
	$(MAKE) handoff-spef-check
	$(MAKE) trial-route
	$(MAKE) gds-repeat
	$(MAKE) clock-table CLOCK_DB=$(FINAL_DB)
	$(MAKE) ir-edges
	$(MAKE) power-table POWER_RUN=build/signoff/$(DESIGN_TOP)

# POWER BY UNIT AND KIND
# From a sign-off run's power by instance and the activity of its workload, with the clock
# gates' enable rates; the sums must equal the run's own figures
.PHONY: power-table
POWER_RUN ?= build/signoff/$(DESIGN_TOP)
power-table:
	@mkdir -p build/reports
	python3 scripts/power_table.py $(POWER_RUN) > build/reports/power_table_$(notdir $(POWER_RUN)).rst
	@head -3 build/reports/power_table_$(notdir $(POWER_RUN)).rst

# IR DROP WITH EDGE FEEDS
# Sign-off feeds every met5 strap over its whole length, because the straps are the block's
# supply pins. The chip's share of the drop is judged with feed points at the two ends of each
# strap alone, from configurations that scripts/ir_edge_sources.py writes from the routed DEFs
.PHONY: ir-edges ir-edges-eco ir-edges-config ir-edges-config-bad
ir-edges: $(B)/6_1_eco.odb
	signoff run signoff/$(DESIGN_TOP)_ir_edges.toml --only power,ir --out build/signoff/ir_edges -j 4
ir-edges-eco: kit-update
	signoff run signoff/$(DESIGN_TOP)_eco_ir_edges.toml --only power,ir --out build/signoff/ir_edges_eco -j 4
ir-edges-config: $(B)/6_1_eco.odb kit-update
	python3 scripts/ir_edge_sources.py signoff/$(DESIGN_TOP).toml signoff/$(DESIGN_TOP)_ir_edges.toml
	python3 scripts/ir_edge_sources.py signoff/$(DESIGN_TOP)_eco.toml signoff/$(DESIGN_TOP)_eco_ir_edges.toml
ir-edges-config-bad:
	$(call expect_failure,python3 scripts/ir_edge_sources.py tests/cases/ir_edges_base.toml $(C)/ir_edges_bad.toml,^FAIL sources: .*SPECIALNETS)

# KIT UPDATE BY ECO
# The update is derived from the installed kit into build/kit_update, and the ECO script takes
# the frozen routed design onto it. Synthesis and the flow above stay on the installed kit
K := build/kit_update
E := build/eco
ECO_SLOW_LIBS := $(K)/sky130_fd_sc_hd__ss_100C_1v60.lib $(B)/kit/$(SRAM_VIEW)
ECO_FAST_LIBS := $(K)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(B)/kit/$(SRAM_VIEW)
ECO_LEFS      := $(K)/sky130_fd_sc_hd.tlef $(K)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
ECO_DB        := $(E)/7_1_kit_update.odb
ECO_SPEF      := build/signoff/$(DESIGN_TOP)_eco/parasitics/ss_100C_1v60.spef

$(SUMS)/kit_update.sum: FORCE
	$(call content_sum,eco/derive_kit.py,$(PDK_ROOT) $(FLOW_HOME))
$(K)/derived.txt: $(SUMS)/kit_update.sum
	python3 eco/derive_kit.py --out $(K)

$(SUMS)/eco_kit_update.sum: FORCE
	$(call content_sum,eco/kit_update.tcl flow/settings.tcl $(FLOW_SDC) tools/tools.mk $(PNR_HOOKS),$(THREADS) $(DONT_USE_CELLS))
$(ECO_DB): $(B)/6_1_eco.odb $(K)/derived.txt $(SUMS)/eco_kit_update.sum
	@mkdir -p $(E)/logs
	ECO_BUILD=$(E) ECO_KIT=$(K) ECO_START=$(B)/6_1_eco.odb SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
	    $(PNR_RUN) -threads $(THREADS) eco/kit_update.tcl > $(E)/logs/kit_update.log 2>&1 || { tail -30 $(E)/logs/kit_update.log; exit 1; }
	@cat $(E)/reports/eco_summary.txt $(E)/reports/eco_before.txt $(E)/reports/eco_split.txt $(E)/reports/eco_clock.txt $(E)/reports/eco_after.txt

$(E)/$(DESIGN_TOP).gds: $(ECO_DB) $(SUMS)/gds.sum
	$(call GDS_WRITE,$(E)/7_1_kit_update.def,$@,$(ECO_LEFS),$(E)/logs/gds.log)
	@tail -4 $(E)/logs/gds.log

kit-update: $(E)/$(DESIGN_TOP).gds

# The routed picture of the ECO design
$(E)/routed.png: $(ECO_DB) flow/picture.tcl
	PICTURE_DEF=$(E)/7_1_kit_update.def PICTURE_PNG=$@ PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(ECO_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(E)/logs/picture_routed.log 2>&1
runs/eco_routed.png: $(E)/routed.png
	convert $< -resize 800x -colors 32 PNG8:$@

# The sign-off command on the ECO design against the same limits, then the own checks on the
# updated kit, and the ECO's own bounds against the frozen design
signoff-eco: kit-update handoff-eco
	signoff run signoff/$(DESIGN_TOP)_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) checks PLACED_DB=$(ECO_DB) CLOCK_DB=$(ECO_DB) CLOCK_SPEF=$(ECO_SPEF) HOLD_BEFORE=$(B)/4_1_cts.def \
	    HOLD_AFTER=$(E)/7_1_kit_update.def SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" LAYOUT_LEFS="$(ECO_LEFS)"
	$(MAKE) eco-bounds
	$(MAKE) kit-frozen-clock
	$(MAKE) handoff-eco-checks
	$(MAKE) handoff-eco-sdc-check
	$(MAKE) handoff-eco-spef-check
	$(MAKE) trial-route-eco
	$(MAKE) gds-repeat-eco
	$(MAKE) clock-table CLOCK_DB=$(ECO_DB) CLOCK_DESIGN=$(DESIGN_TOP)_eco CLOCK_LIB_DIR=$(K)
	$(MAKE) ir-edges-eco
	$(MAKE) power-table POWER_RUN=build/signoff/$(DESIGN_TOP)_eco

# The frozen layout, unchanged, extracted with the updated kit's rules as sign-off extracts and
# timed with the updated Liberty: latest clock sink and skew at ss, largest clock pin slew at tt
.PHONY: kit-frozen-clock
KF := $(C)/kit_frozen
kit-frozen-clock: $(B)/6_1_eco.odb $(K)/derived.txt
	@mkdir -p $(KF)
	@for corner in ss_100C_1v60:max tt_025C_1v80:nom; do \
	    HANDOFF_DEF=$(B)/6_1_eco.def HANDOFF_LEFS="$(ECO_LEFS)" HANDOFF_RULES=$(K)/rules.openrcx.sky130A.$${corner#*:}.calibre \
	    HANDOFF_CORNER=$${corner%:*} HANDOFF_SPEF=$(KF)/$${corner%:*}.spef \
	    openroad -no_init -exit -threads $(CHECK_THREADS) flow/handoff_extract.tcl > $(KF)/extract_$${corner%:*}.log 2>&1 \
	        || { tail -5 $(KF)/extract_$${corner%:*}.log; exit 1; }; \
	done
	CLOCK_DB=$(B)/6_1_eco.odb CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(KF)/ss_100C_1v60.spef SLOW_LIBS="$(ECO_SLOW_LIBS)" \
	    $(PNR_RUN) -threads $(CHECK_THREADS) scripts/clock_insertion.tcl > $(KF)/clock.log 2>&1; \
	    status=$$?; grep -E "^(parasitics|PASS|FAIL|PASSED|FAILED|clk_core|latest)" $(KF)/clock.log; [ $$status -eq 0 ]
	CLOCK_DB=$(B)/6_1_eco.odb CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(KF)/tt_025C_1v80.spef \
	    CLOCK_LIBS="$(K)/sky130_fd_sc_hd__tt_025C_1v80.lib $(B)/kit/$(SRAM_VIEW)" \
	    $(PNR_RUN) -threads $(CHECK_THREADS) scripts/clock_slew.tcl > $(KF)/slew.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|Error)" $(KF)/slew.log; [ $$status -eq 0 ]

eco-bounds: $(ECO_DB)
	python3 eco/check_eco.py --start $(B)/6_1_eco.def --eco $(E)/7_1_kit_update.def --kit $(K)
eco-bounds-bad: $(K)/derived.txt
	$(call expect_failure,python3 eco/check_eco.py --start tests/cases/eco_start.def --eco tests/cases/bad_eco.def --kit $(K),FAIL srams)

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist and constraints by mode, with a Liberty view and a SPEF for each
# corner, extracted with the kit's rules for that corner. Each view hangs on a sum of the
# scripts that write it, so a fresh checkout over a complete build writes none of them again.
# The thread count is fixed, so that two builds give the same files
H  := build/handoff
HE := $(H)/eco
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RULES_DIR := $(PDK_DIR)/libs.tech/openlane
RULES_ss_100C_1v60 := $(RULES_DIR)/rules.openrcx.sky130A.max.calibre
RULES_tt_025C_1v80 := $(RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RULES_ff_n40C_1v95 := $(RULES_DIR)/rules.openrcx.sky130A.min.calibre
ECO_RULES_ss_100C_1v60 := $(K)/rules.openrcx.sky130A.max.calibre
ECO_RULES_tt_025C_1v80 := $(K)/rules.openrcx.sky130A.nom.calibre
ECO_RULES_ff_n40C_1v95 := $(K)/rules.openrcx.sky130A.min.calibre

# Views of one design's folder; the repository keeps the abstract, the SDCs and the Liberty views.
# Each mode has an SDC for each corner, since the register that the port budgets count from
# differs by corner
HANDOFF_MODES := func shift
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(mode)_$(corner).sdc))
COMMITTED_VIEWS = $(1)/$(DESIGN_TOP).lef $(call HANDOFF_SDCS,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_VIEWS   = $(call COMMITTED_VIEWS,$(1)) $(1)/$(DESIGN_TOP).gds $(1)/$(DESIGN_TOP).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN_TOP)_$(corner).spef)

$(SUMS)/handoff_timing.sum: FORCE
	$(call content_sum,flow/handoff.tcl flow/handoff_extract.tcl constraints/func.sdc tools/tools.mk,$(HANDOFF_THREADS) $(PDK_DIR))
$(SUMS)/handoff_abstract.sum: FORCE
	$(call content_sum,flow/handoff_abstract.tcl flow/abstract_lef.py tools/tools.mk,$(HANDOFF_THREADS))
$(SUMS)/handoff_arrival.sum: FORCE
	$(call content_sum,flow/handoff_arrival.tcl $(MODE_SDCS) tools/tools.mk,$(HANDOFF_THREADS) $(PDK_DIR))
$(SUMS)/handoff_sdc.sum: FORCE
	$(call content_sum,scripts/handoff_sdc.py $(MODE_SDCS),$(MODE_SDCS))
$(SUMS)/gds.sum: FORCE
	$(call content_sum,flow/gds.py,$(GDS_INPUTS))

# Extracts one design at one corner with OpenRCX: folder, DEF, LEF files, rules
HANDOFF_EXTRACT = HANDOFF_DEF=$(2) HANDOFF_LEFS="$(3)" HANDOFF_RULES=$(4) HANDOFF_CORNER=$* \
    HANDOFF_SPEF=$(1)/$(DESIGN_TOP)_$*.spef openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_extract.tcl \
    > $(1)/logs/handoff_extract_$*.log 2>&1 || { tail -20 $(1)/logs/handoff_extract_$*.log; exit 1; }

# Runs one hand-off session of the layout tool: folder, database, target named in the views, script
HANDOFF_RUN = HANDOFF_DIR=$(1) HANDOFF_DB=$(2) HANDOFF_TARGET=$(3) THREADS=$(HANDOFF_THREADS) \
    $(PNR_RUN) -threads $(HANDOFF_THREADS) $(4) > $(1)/logs/$(notdir $(basename $(4)))$(5).log 2>&1 \
    || { tail -20 $(1)/logs/$(notdir $(basename $(4)))$(5).log; exit 1; }

$(H)/$(DESIGN_TOP)_%.lib $(H)/$(DESIGN_TOP)_%.spef: $(B)/6_1_eco.odb $(B)/kit/$(SRAM_VIEW) $(SUMS)/handoff_timing.sum
	@mkdir -p $(H)/logs
	$(call HANDOFF_EXTRACT,$(H),$(B)/6_1_eco.def,$(LAYOUT_LEFS),$(RULES_$*))
	HANDOFF_CORNER=$* HANDOFF_RULES=$(RULES_$*) \
	HANDOFF_LIBS="$(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib $(B)/kit/$(SRAM_VIEW)" \
	    $(call HANDOFF_RUN,$(H),$(B)/6_1_eco.odb,handoff,flow/handoff.tcl,_$*)

$(H)/$(DESIGN_TOP).lef $(H)/$(DESIGN_TOP).v &: $(B)/6_1_eco.odb $(SUMS)/handoff_abstract.sum
	@mkdir -p $(H)/logs
	$(call HANDOFF_RUN,$(H),$(B)/6_1_eco.odb,handoff,flow/handoff_abstract.tcl)
	python3 flow/abstract_lef.py $(H)/work/$(DESIGN_TOP).lef $(H)/$(DESIGN_TOP).lef --comment "Written by make handoff"

# SDC
# Each mode's constraints are read on the hand-off netlist and SPEF at each corner, one corner a
# session, and the register that they pick there is written into the SDC of that corner
HANDOFF_SRAM_LIB := $(PDK_DIR)/libs.ref/sky130_sram_macros/lib/$(SRAM_VIEW)
# Folder, Liberty of the cells less the corner, target, mode
define arrival_dump
	@mkdir -p $(1)/logs
	HANDOFF_MODE=$(4) HANDOFF_CORNER=$* HANDOFF_NETLIST=$(1)/$(DESIGN_TOP).v HANDOFF_SPEF=$(1)/$(DESIGN_TOP)_$*.spef \
	HANDOFF_LIBS="$(2)$*.lib $(HANDOFF_SRAM_LIB)" \
	    $(call HANDOFF_RUN,$(1),,$(3),flow/handoff_arrival.tcl,_$(4)_$*)
endef
# Folder, mode, first line
HANDOFF_SDC_WRITE = python3 scripts/handoff_sdc.py --sdc constraints/$(2).sdc --corner $* --out $@ --comment "$(3)" \
    --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(1)/arrivals/$(2)_$(corner).txt)

$(H)/arrivals/func_%.txt: $(H)/$(DESIGN_TOP)_%.spef $(H)/$(DESIGN_TOP).v $(SUMS)/handoff_arrival.sum
	$(call arrival_dump,$(H),$(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__,handoff,func)
$(H)/arrivals/shift_%.txt: $(H)/$(DESIGN_TOP)_%.spef $(H)/$(DESIGN_TOP).v $(SUMS)/handoff_arrival.sum
	$(call arrival_dump,$(H),$(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__,handoff,shift)
$(H)/func_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(H)/arrivals/func_$(corner).txt) $(SUMS)/handoff_sdc.sum
	$(call HANDOFF_SDC_WRITE,$(H),func,Written by make handoff)
$(H)/shift_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(H)/arrivals/shift_$(corner).txt) $(SUMS)/handoff_sdc.sum
	$(call HANDOFF_SDC_WRITE,$(H),shift,Written by make handoff)

$(H)/$(DESIGN_TOP).gds: $(B)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

handoff: $(call HANDOFF_VIEWS,$(H))
	@ls -l $^

# The same views of the ECO design, on the updated kit's Liberty and extraction rules
$(HE)/$(DESIGN_TOP)_%.lib $(HE)/$(DESIGN_TOP)_%.spef: $(ECO_DB) $(K)/derived.txt $(B)/kit/$(SRAM_VIEW) $(SUMS)/handoff_timing.sum
	@mkdir -p $(HE)/logs
	$(call HANDOFF_EXTRACT,$(HE),$(E)/7_1_kit_update.def,$(ECO_LEFS),$(ECO_RULES_$*))
	HANDOFF_CORNER=$* HANDOFF_RULES=$(ECO_RULES_$*) HANDOFF_LIBS="$(K)/sky130_fd_sc_hd__$*.lib $(B)/kit/$(SRAM_VIEW)" \
	    $(call HANDOFF_RUN,$(HE),$(ECO_DB),handoff-eco,flow/handoff.tcl,_$*)

$(HE)/$(DESIGN_TOP).lef $(HE)/$(DESIGN_TOP).v &: $(ECO_DB) $(SUMS)/handoff_abstract.sum
	@mkdir -p $(HE)/logs
	$(call HANDOFF_RUN,$(HE),$(ECO_DB),handoff-eco,flow/handoff_abstract.tcl)
	python3 flow/abstract_lef.py $(HE)/work/$(DESIGN_TOP).lef $(HE)/$(DESIGN_TOP).lef --comment "Written by make handoff-eco"

$(HE)/arrivals/func_%.txt: $(HE)/$(DESIGN_TOP)_%.spef $(HE)/$(DESIGN_TOP).v $(SUMS)/handoff_arrival.sum
	$(call arrival_dump,$(HE),$(K)/sky130_fd_sc_hd__,handoff-eco,func)
$(HE)/arrivals/shift_%.txt: $(HE)/$(DESIGN_TOP)_%.spef $(HE)/$(DESIGN_TOP).v $(SUMS)/handoff_arrival.sum
	$(call arrival_dump,$(HE),$(K)/sky130_fd_sc_hd__,handoff-eco,shift)
$(HE)/func_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HE)/arrivals/func_$(corner).txt) $(SUMS)/handoff_sdc.sum
	$(call HANDOFF_SDC_WRITE,$(HE),func,Written by make handoff-eco)
$(HE)/shift_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HE)/arrivals/shift_$(corner).txt) $(SUMS)/handoff_sdc.sum
	$(call HANDOFF_SDC_WRITE,$(HE),shift,Written by make handoff-eco)

$(HE)/$(DESIGN_TOP).gds: $(E)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

handoff-eco: $(call HANDOFF_VIEWS,$(HE))
	@ls -l $^

# COMMITTED VIEWS AND MANIFEST
# views/frozen and views/eco keep the abstracts, SDCs and Liberty views, which the sign-off
# configurations compare with the built ones; netlists, GDS and SPEF stay out of the repository,
# and the manifest gives their names, sizes and sums instead
.PHONY: views handoff-manifest handoff-checks handoff-eco-checks views-bad abstract-pins-bad abstract-grid-bad liberty-view-bad

views: handoff handoff-eco
	@mkdir -p views/frozen views/eco
	cp $(call COMMITTED_VIEWS,$(H)) views/frozen/
	cp $(call COMMITTED_VIEWS,$(HE)) views/eco/

handoff-manifest: handoff handoff-eco
	python3 scripts/view_manifest.py --root $(H) --out views/manifest.txt $(call HANDOFF_VIEWS,$(H)) $(call HANDOFF_VIEWS,$(HE))

# OWN CHECKS OF THE HAND-OFF VIEWS
# The abstract against the routed DEF (pins, met5 and obstructions), and each Liberty view
# against the flat routed design at its corner: the same database, the corner's SPEF and the
# functional constraints, one corner a session. The view's delay arcs are nominal and take the
# specification's 5% OCV at the chip like its own cells; its setup and hold arcs already hold it.
# The tolerance of 15 ps covers the tables' interpolation at the ports' slews and loads, up to
# 9 ps at the slow corner, and stays below the delay of the clock port's driving cell (66 ps at
# ss, 38 ps at tt, 27 ps at ff), the smallest fault that the check is there to catch
VIEW_TOLERANCE_PS := 15
VIEW_DERATES      := --early-derate 0.95 --late-derate 1.05
PORT_RUN = THREADS=$(HANDOFF_THREADS) PORT_SDC=constraints/func.sdc $(PNR_RUN) -threads $(HANDOFF_THREADS) scripts/port_timing.tcl

# Design folder, database, DEF, libraries of a corner, label
define view_checks
	@mkdir -p $(C)/views
	python3 scripts/check_abstract.py --lef $(1)/$(DESIGN_TOP).lef --def $(3) --map $(C)/views/$(5)_pin_map.txt
	@for corner in $(HANDOFF_CORNERS); do \
	    PORT_DB=$(2) PORT_SPEF=$(1)/$(DESIGN_TOP)_$$corner.spef PORT_JSON=$(C)/views/$(5)_$$corner.json \
	    PORT_LIBS="$(4)$$corner.lib $(B)/kit/$(SRAM_VIEW)" $(PORT_RUN) > $(C)/views/$(5)_$$corner.log 2>&1 \
	        || { tail -5 $(C)/views/$(5)_$$corner.log; exit 1; }; \
	    python3 scripts/port_figures.py --json $(C)/views/$(5)_$$corner.json --out $(C)/views/$(5)_$$corner.txt || exit 1; \
	    echo "$(5) $$corner"; \
	    python3 scripts/check_liberty_view.py --lib $(1)/$(DESIGN_TOP)_$$corner.lib --flat $(C)/views/$(5)_$$corner.txt \
	        --tolerance $(VIEW_TOLERANCE_PS) $(VIEW_DERATES) || status=1; \
	done; exit $${status:-0}
endef

handoff-checks: handoff
	$(call view_checks,$(H),$(B)/6_1_eco.odb,$(B)/6_1_eco.def,$(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__,frozen)
handoff-eco-checks: handoff-eco
	$(call view_checks,$(HE),$(ECO_DB),$(E)/7_1_kit_update.def,$(K)/sky130_fd_sc_hd__,eco)

# HAND-OFF SDC IN A PLAIN TIMER SESSION
# Each hand-off SDC is read with only the hand-off netlist, that corner's SPEF, the kit's Liberty
# and the SRAM's view, in a session that refuses to read any other file, and its worst setup and
# hold and its slack at every ig_* and eg_* port must lie within 2 ps of the same session with
# the project's constraints. The sign-off run's worst slacks are printed beside them
.PHONY: handoff-sdc-check handoff-eco-sdc-check handoff-sdc-bad
HANDOFF_SDC_TOLERANCE_PS := 2
SDC_CHECK = python3 scripts/check_handoff_sdc.py --corners $(HANDOFF_CORNERS) --sram-lib $(HANDOFF_SRAM_LIB) \
    --timer "$(PNR_RUN)" --jobs 4 --threads 2 --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS)

handoff-sdc-check: handoff
	$(SDC_CHECK) --sdc 'func=$(H)/func_{corner}.sdc' 'shift=$(H)/shift_{corner}.sdc' --views $(H) --label frozen \
	    --work $(C)/handoff_sdc/frozen --cell-lib $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ \
	    --signoff build/signoff/$(DESIGN_TOP)/report.json
handoff-eco-sdc-check: handoff-eco
	$(SDC_CHECK) --sdc 'func=$(HE)/func_{corner}.sdc' 'shift=$(HE)/shift_{corner}.sdc' --views $(HE) --label eco \
	    --work $(C)/handoff_sdc/eco --cell-lib $(K)/sky130_fd_sc_hd__ --signoff build/signoff/$(DESIGN_TOP)_eco/report.json

# The functional SDC of release 1.0, which sourced the sign-off command's library, is refused
handoff-sdc-bad:
	$(call expect_failure,python3 scripts/check_handoff_sdc.py --sdc func=tests/cases/handoff_1_0_func.sdc,^FAIL handoff sdc: .*calls source)

# HAND-OFF SPEF AGAINST SIGN-OFF
# Every net of the hand-off SPEF at each corner must lie within 2% of the sign-off run's own
# extraction in total capacitance and resistance, so that a chip team timing the block with
# the delivered SPEF sees the slacks that were signed off
.PHONY: handoff-spef-check handoff-eco-spef-check spef-compare-bad
HANDOFF_SPEF_TOLERANCE := 0.02
define spef_check
	@mkdir -p $(C)/views
	@for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/compare_spef.py build/signoff/$(2)/parasitics/$$corner.spef $(1)/$(DESIGN_TOP)_$$corner.spef \
	        --all --quiet --tolerance $(HANDOFF_SPEF_TOLERANCE) > $(C)/views/spef_$(2)_$$corner.txt 2>&1; rc=$$?; \
	    echo "$(2) $$corner"; grep -E "^(total|res|PASS|FAIL)" $(C)/views/spef_$(2)_$$corner.txt; \
	    [ $$rc -eq 0 ] || status=1; \
	done; exit $${status:-0}
endef
handoff-spef-check: handoff
	$(call spef_check,$(H),$(DESIGN_TOP))
handoff-eco-spef-check: handoff-eco
	$(call spef_check,$(HE),$(DESIGN_TOP)_eco)
spef-compare-bad:
	$(call expect_failure,python3 scripts/compare_spef.py tests/cases/spef_reference.spef tests/cases/spef_heavier.spef \
	    --all --quiet --tolerance $(HANDOFF_SPEF_TOLERANCE),^FAIL spef: 1 of 2 nets differ)
	$(call expect_failure,python3 scripts/compare_spef.py tests/cases/spef_reference.spef tests/cases/truncated.spef --all,^FAIL spef: .*cut short)

# TRIAL ROUTE OF THE ABSTRACT
# The router on a top 30 um larger than the block on each side, which holds the abstract in R0
# and one net from each signal pin to a pin facing it on the top's edge, as the chip would
# connect the block. Abstract, technology LEF, folder under $(C)
.PHONY: trial-route trial-route-eco trial-route-case trial-route-bad
TRIAL_MARGIN_UM := 30
TRIAL_ROUTE = THREADS=$(HANDOFF_THREADS) python3 scripts/trial_route.py --margin $(TRIAL_MARGIN_UM) --lef $(1) --tech $(2) \
    --out $(C)/$(3) -- $(PNR_RUN) -threads $(HANDOFF_THREADS) scripts/trial_route.tcl

trial-route: $(H)/$(DESIGN_TOP).lef
	$(call TRIAL_ROUTE,$<,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,trial_route)
trial-route-eco: $(HE)/$(DESIGN_TOP).lef $(K)/derived.txt
	$(call TRIAL_ROUTE,$<,$(K)/sky130_fd_sc_hd.tlef,trial_route_eco)

# A small abstract of the same form routes, and the same with one pin set back from the edge
# is refused for want of pin access
trial-route-case:
	$(call TRIAL_ROUTE,tests/cases/trial_block.lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,trial_route_case)
trial-route-bad:
	$(call expect_failure,$(call TRIAL_ROUTE,tests/cases/bad_trial_block.lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,trial_route_bad),^FAIL trial route: .*pin access)

# REPEATABLE GDS
# Each design's GDS is written a second time from the same DEF, and the two must be equal byte
# for byte. gds-content compares both designs' GDS in cells, layers and shapes with those of
# another build, whose hand-off folder GDS_REFERENCE names
.PHONY: gds-repeat gds-repeat-eco gds-content gds-bytes-bad gds-content-bad
gds-repeat: $(B)/$(DESIGN_TOP).gds
	@mkdir -p $(C)/gds_repeat
	$(call GDS_WRITE,$(B)/6_1_eco.def,$(C)/gds_repeat/$(DESIGN_TOP).gds,$(LAYOUT_LEFS),$(C)/gds_repeat/gds.log)
	python3 scripts/compare_gds.py $(B)/$(DESIGN_TOP).gds $(C)/gds_repeat/$(DESIGN_TOP).gds
gds-repeat-eco: $(E)/$(DESIGN_TOP).gds
	@mkdir -p $(C)/gds_repeat_eco
	$(call GDS_WRITE,$(E)/7_1_kit_update.def,$(C)/gds_repeat_eco/$(DESIGN_TOP).gds,$(ECO_LEFS),$(C)/gds_repeat_eco/gds.log)
	python3 scripts/compare_gds.py $(E)/$(DESIGN_TOP).gds $(C)/gds_repeat_eco/$(DESIGN_TOP).gds
gds-content:
	test -n "$(GDS_REFERENCE)"
	python3 scripts/compare_gds.py --content $(GDS_REFERENCE)/$(DESIGN_TOP).gds $(H)/$(DESIGN_TOP).gds
	python3 scripts/compare_gds.py --content $(GDS_REFERENCE)/eco/$(DESIGN_TOP).gds $(HE)/$(DESIGN_TOP).gds

# Each check against small faulty inputs among the test cases, without a build. The GDS
# comparison takes the flow platform's and the kit's copies of the cell library, which differ
views-bad: abstract-pins-bad abstract-grid-bad liberty-view-bad handoff-sdc-bad trial-route-case trial-route-bad gds-bytes-bad \
           gds-content-bad spef-compare-bad
gds-bytes-bad:
	$(call expect_failure,python3 scripts/compare_gds.py $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	    $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds,^FAIL gds bytes)
gds-content-bad:
	$(call expect_failure,python3 scripts/compare_gds.py --content $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	    $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds,^FAIL gds content)
abstract-pins-bad:
	$(call expect_failure,python3 scripts/check_abstract.py --lef tests/cases/bad_abstract_pins.lef --def tests/cases/abstract.def,^FAIL abstract pins)
abstract-grid-bad:
	$(call expect_failure,python3 scripts/check_abstract.py --lef tests/cases/bad_abstract_grid.lef --def tests/cases/abstract.def,^FAIL abstract grid)
liberty-view-bad:
	$(call expect_failure,python3 scripts/check_liberty_view.py --lib tests/cases/bad_liberty_view.lib \
	    --flat tests/cases/liberty_view_flat.txt --tolerance $(VIEW_TOLERANCE_PS) $(VIEW_DERATES),^FAIL liberty view: [0-9]+ of)

clean:
	rm -rf $(B)
