set_thread_count $::env(THREADS)

# DESIGN AT ONE CORNER
# One corner a session, as the Liberty view was written, with the mode's own constraints
foreach lib $::env(PORT_LIBS) { read_liberty $lib }
read_db $::env(PORT_DB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(PORT_SPEF)]} { error "no SPEF $::env(PORT_SPEF)" }
read_spef $::env(PORT_SPEF)

# PORT DELAYS
# The budgets stand against a register near the mean clock arrival, which would bring the
# common part of the tree into the checks. Port timing is read against the clock port instead,
# so every measured port gets a zero delay on clk_core
set inputs [get_ports {ig_valid* ig_first* ig_last* ig_data* eg_ready*}]
set outputs [get_ports {ig_ready* eg_valid* eg_first* eg_last* eg_data*}]
if {[llength $inputs] != 288 || [llength $outputs] != 288} {
    error "found [llength $inputs] measured inputs and [llength $outputs] outputs, expected 288 each"
}
set_input_delay 0.0 -clock clk_core $inputs
set_output_delay 0.0 -clock clk_core $outputs

# The Liberty view holds no uncertainty, and with none the required time of a hold check is the
# capture clock's arrival and the library's hold time alone
set_clock_uncertainty 0.0 [all_clocks]

# PATHS
# The worst path for each port, edge and side, each behind a line that names them; the
# checking script takes the figures apart
set out $::env(PORT_JSON)
file delete -force $out
proc report_port {out port edge side direction} {
    set load [expr {$direction eq "to" ? [sta::port_ext_pin_cap $port max] : 0.0}]
    set fd [open $out a]
    puts $fd "{\"port\": \"[get_full_name $port]\", \"edge\": \"$edge\", \"side\": \"$side\", \"load\": $load}"
    close $fd
    report_checks -${edge}_$direction $port -path_delay $side -format json -fields {slew capacitance} >> $out
}
foreach port $inputs {
    foreach edge {rise fall} { foreach side {max min} { report_port $out $port $edge $side from } }
}
foreach port $outputs {
    foreach edge {rise fall} { foreach side {max min} { report_port $out $port $edge $side to } }
}
puts "wrote [expr {4 * ([llength $inputs] + [llength $outputs])}] path reports to $out"
