include = ["signoff/dargaville_xc.limits.toml", "signoff/dargaville_xc.common.toml"]

[files]
synth = "build/flow/1_synth.v"
def = "build/eco/7_1_kit_update.def"
gds = "build/eco/dargaville_xc.gds"

[platform]
lef = ["build/kit_update/sky130_fd_sc_hd.tlef", "build/kit_update/sky130_fd_sc_hd_merged.lef"]
gds = ["$FLOW_HOME/platforms/sky130hd/gds/sky130_fd_sc_hd.gds"]
netlist = ["$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/spice/*.spice"]

[[corner]]
name = "ss_100C_1v60"
lib = ["build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "build/kit_update/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "build/flow/6_1_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
layers = ["met5", "via4"]
reason = "the kit update is taken on the frozen routed design: its ports, pins, outline and logic stay, and met5 and via4 carry only the power grid"

[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / synth_cells"
max = 8

[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/handoff/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "build/handoff/eco/*.sdc"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/handoff/eco/*.lib"
