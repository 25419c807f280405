set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_DB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, which leaves the pins and
# the supply straps as the only shapes; met5 between the straps is given back afterwards
file mkdir $out/work
write_abstract_lef -bloat_occupied_layers $out/work/$top.lef

# NETLIST
# Taps, fill, decaps and diodes have no logic and stay out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$top.v
