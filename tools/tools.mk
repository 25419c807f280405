# Synthesis, layout, simulation and equivalence commands

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN   = $(PNR) -exit -no_init

# Commands of the layout tool's own that the layout scripts call through procedures
export PNR_HOOKS := tools/routed_repair.tcl
SIM_RUN   = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

# The layout tool's own database reads only in itself, so every stage hands on a DEF for other tools
PNR_DB_SUFFIX = .odb

# Equivalence of a netlist with the RTL, and the simulator on a gate netlist with the kit's cell models
EQUIV_NETLIST = python3 tools/equiv.py
SIM_NETLIST   = tools/sim_netlist.sh

# Every run of the top-level testbench in four states, with the kit's own cell models
BENCH_4STATE = tools/bench_4state.sh
