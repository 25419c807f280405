set database $::env(CLOCK_DB)
set sdc $::env(CLOCK_SDC)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set clock clk_core
set limit_insertion 3.5
set limit_skew 0.6
set aim_insertion 3.2
set aim_skew 0.45
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
    if {!$ok} { incr ::failures }
}

# DESIGN
# The slow libraries carry the SRAM's own view; a DEF needs the LEFs first
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
if {[file extension $database] eq ".def"} {
    foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# The port budgets in the constraints follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A SPEF that is named must be there; without one the placement gives the estimate
if {$spef ne ""} {
    if {![file exists $spef]} { error "no SPEF $spef" }
    read_spef $spef
    puts "parasitics: $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no SPEF given"
}

# SINKS
source scripts/clock_sinks.tcl
set sinks [clock_sinks $block]

# TREE
# A placed design without a tree still times with propagated clocks, so the figures mean
# nothing unless the clock port drives buffers alone
set port_net [[$block findBTerm $clock] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} { incr direct }
}
verdict [expr {$direct == 0}] "tree" [expr {$direct ? "no clock tree: $direct sinks hang on the $clock port's net" \
    : "no sink on the $clock port's net, which drives [llength [$port_net getITerms]] cells"}]

# ARRIVALS
# Latest arrival of the rising edge at each sink, with the constraints' late derates
set figures [dict create]
set unclocked {}
foreach entry $sinks {
    lassign $entry name kind
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "no timing pin $name" }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $clocks] || $arrival eq "" || $arrival > 1e3} {
        lappend unclocked $name
        continue
    }
    set clock_name [get_full_name [lindex $clocks 0]]
    if {![dict exists $figures $clock_name]} { dict set figures $clock_name [list 1e9 "" -1e9 "" 0] }
    lassign [dict get $figures $clock_name] low low_pin high high_pin count
    if {$arrival < $low} { set low $arrival; set low_pin $name }
    if {$arrival > $high} { set high $arrival; set high_pin $name }
    dict set figures $clock_name [list $low $low_pin $high $high_pin [incr count]]
}
verdict [expr {![llength $unclocked]}] "clocked" "[llength $unclocked] sinks without a clock arrival[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"

# REPORT
puts [format "%-9s %6s %10s %10s %10s" clock sinks "min (ns)" "max (ns)" "skew (ns)"]
dict for {clock_name value} $figures {
    lassign $value low low_pin high high_pin count
    puts [format "%-9s %6d %10.3f %10.3f %10.3f" $clock_name $count $low $high [expr {$high - $low}]]
}
if {![dict exists $figures $clock]} { error "no sink of $clock has an arrival" }
lassign [dict get $figures $clock] low low_pin high high_pin count
set skew [expr {$high - $low}]
puts "latest sink   $high_pin"
puts "earliest sink $low_pin"
verdict [expr {$high <= $limit_insertion}] "insertion" [format "%.3f ns to %d sinks of %s, limit %.1f, aim %.1f (%s)" \
    $high $count $clock $limit_insertion $aim_insertion [expr {$high <= $aim_insertion ? "met" : "missed"}]]
verdict [expr {$skew <= $limit_skew}] "skew" [format "%.3f ns, limit %.2f, aim %.2f (%s)" \
    $skew $limit_skew $aim_skew [expr {$skew <= $aim_skew ? "met" : "missed"}]]

puts "[expr {$failures ? {FAILED} : {PASSED}}]: $failures items failed"
if {$failures} { exit 1 }
