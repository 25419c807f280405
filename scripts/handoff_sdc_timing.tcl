set_thread_count $::env(THREADS)

# HAND-OFF NETLIST AT ONE CORNER
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)
if {![file exists $::env(CHECK_SPEF)]} { error "no SPEF $::env(CHECK_SPEF)" }
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# A chip team reads the hand-off constraints with nothing else of the block's, so in that
# session every further file read fails: source and include at once, read_sdc after the first
if {$::env(CHECK_SEALED)} {
    rename source ::sealed_source
    proc source {args} { error "source refused in a hand-off session: $args" }
    if {[info commands include] ne ""} {
        rename include ::sealed_include
        proc include {args} { error "include refused in a hand-off session: $args" }
    }
    rename read_sdc ::sealed_read_sdc
    proc read_sdc {args} {
        if {[incr ::sdc_reads] > 1} { error "read_sdc refused in a hand-off session: $args" }
        uplevel #0 [list ::sealed_read_sdc {*}$args]
    }
} else {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# FIGURES
# Worst slacks, then the worst path from each input port and to each output port, both sides
proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} { error "no worst slack in: $text" }
    return $slack
}

proc port_slack {direction port side} {
    set slacks [lmap path [find_timing_paths -$direction $port -path_delay $side] { get_property $path slack }]
    if {![llength $slacks]} { return none }
    return [tcl::mathfunc::min {*}$slacks]
}

set out [open $::env(CHECK_OUT).new w]
foreach clock [all_clocks] {
    puts $out "propagated\t[get_name $clock]\t[get_property $clock is_propagated]"
}
puts $out "worst\tsetup\t[worst_slack max]"
puts $out "worst\thold\t[worst_slack min]"
set ports [get_ports {ig_* eg_*}]
foreach port $ports {
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    set name [get_full_name $port]
    puts $out "port\t$name\tsetup\t[port_slack $direction $port max]"
    puts $out "port\t$name\thold\t[port_slack $direction $port min]"
}
puts $out "end\t[llength $ports]"
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
puts "wrote [llength $ports] ports to $::env(CHECK_OUT)"
