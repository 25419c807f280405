source flow/settings.tcl

set out     $::env(HANDOFF_DIR)
set top     $::env(DESIGN_TOP)
set corner  $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# DESIGN AT ONE CORNER
# Each corner is written in a session of its own: with several corners loaded, a fast view
# takes the slow corner's clock-to-output and hides hold misses at the top
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The model would count the driving cell of the clock ports into every arc
set_input_transition 0.0 [all_inputs]

# PARASITICS
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# ABSTRACT AND NETLIST
# Written once, from the typical session
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef $out/$top.lef
    set physical {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [$cell getName]]} { lappend physical [$cell getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v
}
