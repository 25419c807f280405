set out     $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# HAND-OFF NETLIST AT ONE CORNER
# The views that the chip receives, so that the register picked here is the one that the
# block's constraints pick in a chip timer's session
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)
if {![file exists $::env(HANDOFF_SPEF)]} { error "no SPEF $::env(HANDOFF_SPEF)" }
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
# Read as sign-off reads them, so that the mean and the register that the constraints pick
# at this corner are written beside the arrivals
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# SINK ARRIVALS
# Each rising-edge register clock pin, midway between its early and late arrival. Macros and
# clock gates are not sinks of the tree and are left out, as in the port budgets' mean
proc rising_arrival {clock pin} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2.0}]
}

file mkdir $out/arrivals
set path $out/arrivals/${mode}_$corner.txt
set dump [open $path.new w]
puts $dump "mode\t$mode"
puts $dump "corner\t$corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set count 0
    set sum 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gate 1 }
        }
        if {$gate} continue
        set time [rising_arrival $clock $pin]
        if {$time eq ""} continue
        set time [expr {$time - $rise}]
        puts $dump [format "sink\t%s\t%s\t%.6f" $name [get_full_name $pin] $time]
        incr count
        set sum [expr {$sum + $time}]
    }
    if {!$count} { error "$name reaches no rising-edge register" }
    set choice [at_mean_arrival $name]
    set reference [lsearch -exact $choice -reference_pin]
    if {$reference < 0} { error "the constraints give $name no reference pin: $choice" }
    puts $dump [format "mean\t%s\t%.6f\t%d" $name [expr {$sum / $count}] $count]
    puts $dump [format "constraints_mean\t%s\t%.6f" $name [mean_clock_arrival $name]]
    puts $dump [format "constraints_pick\t%s\t%s" $name [get_full_name [lindex $choice $reference+1]]]
    puts "$name: $count sinks, mean [format %.6f [expr {$sum / $count}]] ns"
}
close $dump
file rename -force $path.new $path
puts "wrote $path"
