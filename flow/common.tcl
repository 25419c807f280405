source flow/settings.tcl
source $::env(PNR_HOOKS)

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Reads a stage's database with the slow libraries and the flow's constraints, or others
proc load_stage {name {sdc ""}} {
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
    read_db $::build/$name.odb
    read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

# Reads a stage's database at both corners, with the SRAM's typical view in each
proc load_corners {name} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $::build/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
