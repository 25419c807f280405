set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)

# DESIGN
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# The port budgets in the constraints follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {![file exists $spef]} { error "no SPEF $spef" }
read_spef $spef

# ANNOTATION
# A SPEF of another layout leaves the tree's own nets without parasitics, and their sinks would
# then look early. Every driver on both clock networks must be annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "no annotation count in the report: $annotation" }
set bare [dict create]
foreach line [split $annotation \n] {
    if {[string match " *" $line]} { dict set bare [string trim $line] 1 }
}

set visited [dict create]
set missing {}
foreach port {clk_core clk_ref} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set driver $port
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
        if {[dict exists $bare $driver]} { lappend missing $driver }
    }
}
if {[llength $missing]} {
    error "[llength $missing] clock tree drivers have no parasitics in $spef, such as [lindex $missing 0]"
}
puts "clock nets: [dict size $visited], every driver annotated"

# ARRIVALS
# Latest arrival of the rising edge at each sink, grouped by clock
source scripts/clock_sinks.tcl
set sinks [clock_sinks $block]

proc arrivals {sinks} {
    set found [dict create]
    foreach entry $sinks {
        lassign $entry name kind
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "no timing pin $name" }
        set clocks [get_property $pin clocks]
        set arrival [get_property $pin arrival_max_rise]
        if {![llength $clocks] || $arrival eq "" || $arrival > 1e3} { error "$name has no clock arrival" }
        dict lappend found [get_full_name [lindex $clocks 0]] [list $arrival $name $kind]
    }
    foreach clock {clk_core clk_ref} {
        if {![dict exists $found $clock]} { error "no sink of $clock has an arrival" }
    }
    return $found
}

set derated [arrivals $sinks]

# LATEST PATHS
# The clock path of the latest sink and of the latest sink behind a gate copy, pin by pin from
# the port, with the derates, for the split of the insertion delay
proc clock_path {block clock_nets sink} {
    set at [string last / $sink]
    set inst [$block findInst [string range $sink 0 $at-1]]
    set iterm [$inst findITerm [string range $sink $at+1 end]]
    set edge rise
    set chain [list [list $iterm $edge sink]]
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} break
        lappend chain [list $driver $edge out]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *inv* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } elseif {![regexp {buf|dlclkp} $master]} {
            error "$master on the clock path of $sink is neither a buffer, an inverter nor a clock gate"
        }
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $clock_nets [[$input getNet] getName]]} { set iterm $input }
        }
        if {$iterm eq ""} { error "no clock input on [$inst getName]" }
        lappend chain [list $iterm $edge in]
    }
    set net [$iterm getNet]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { error "the clock path of $sink starts at no port" }

    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    set box [[lindex [$port getBPins] 0] getBBox]
    set entries [concat [list [list $port rise port]] [lreverse $chain]]
    foreach entry $entries {
        lassign $entry object edge role
        if {$role eq "port"} {
            set name [$object getName]
            set pin [get_ports $name]
            set master port
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } else {
            set name [[$object getInst] getName]/[[$object getMTerm] getName]
            set pin [get_pins $name]
            set master [[[$object getInst] getMaster] getName]
            lassign [$object getAvgXY] found x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
        }
        set arrival [get_property $pin arrival_max_$edge]
        set slew [get_property $pin slew_max_$edge]
        set length 0.0
        set wire_cap 0.0
        set pin_cap 0.0
        set fanout 0
        if {$role in {port out}} {
            set net [$object getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { set length [expr {[$wire getLength] / double($dbu)}] }
            set timing_net [get_nets [$net getName]]
            set wire_cap [get_property $timing_net wire_capacitance]
            set pin_cap [get_property $timing_net pin_capacitance]
            set fanout [expr {[llength [$net getITerms]] - ($role eq "out")}]
        }
        lappend lines [format "%-5s %-4s %-30s %9.6f %8.6f %8.1f %8.1f %8.1f %8.5f %8.5f %4d %s" \
            $role $edge $master $arrival $slew $x $y $length $wire_cap $pin_cap $fanout $name]
    }
    return $lines
}

set entries [lsort -real -decreasing -index 0 [dict get $derated clk_core]]
set latest [lindex $entries 0 1]
set gated ""
foreach entry $entries {
    lassign $entry arrival name
    set at [string last / $name]
    set net [[[$block findInst [string range $name 0 $at-1]] findITerm [string range $name $at+1 end]] getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *dlclkp* [[[$other getInst] getMaster] getName]]} { set gated $name }
    }
    if {$gated ne ""} break
}
if {$gated eq ""} { error "no clk_core sink behind a clock gate" }

set out [open $::env(CLOCK_PATHS) w]
puts $out "corner $corner"
puts $out "parasitics $spef"
foreach {kind sink} [list latest $latest gated $gated] {
    puts $out ""
    puts $out "path $kind $sink"
    puts $out [format "%-5s %-4s %-30s %9s %8s %8s %8s %8s %8s %8s %4s %s" \
        role edge cell arrival slew x y length wire_cap pin_cap fan pin]
    foreach line [clock_path $block $visited $sink] { puts $out $line }
}
close $out

unset_timing_derate
set nominal [arrivals $sinks]

# TABLE
set table $::env(CLOCK_TABLE)
if {![file exists $table] || [file size $table] == 0} {
    set out [open $table w]
    puts $out "Arrival of the rising edge at every flop clock pin and both clock pins of each SRAM (ns)"
    puts $out "database $::env(CLOCK_DB)"
    puts $out "derated: latest arrival with the constraints' derates (1.05 late on cells and wires at every corner)"
    puts $out "nominal: the same without derates"
    puts $out "skew: latest less earliest"
    puts $out "The SRAM's typical view gives its clock pins' capacitance at every corner, so those pins' figures at ss and ff are estimates"
} else {
    set out [open $table a]
}
puts $out ""
puts $out "$corner, parasitics $spef"
puts $out [format "%-9s %-8s %6s %9s %9s %9s %9s %9s" clock timing sinks "SRAM pins" earliest mean latest skew]
set names {}
foreach clock {clk_core clk_ref} {
    foreach timing {derated nominal} {
        set entries [lsort -real -index 0 [dict get [set $timing] $clock]]
        set times [lmap entry $entries {lindex $entry 0}]
        set srams [llength [lsearch -all -index 2 $entries sram]]
        set low [lindex $times 0]
        set high [lindex $times end]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-9s %-8s %6d %9d %9.3f %9.3f %9.3f %9.3f" $clock $timing [llength $times] $srams $low $mean $high [expr {$high - $low}]]
        puts $out $line
        puts "$corner $line"
        if {$timing eq "derated"} {
            lappend names [format "%-24s %s" "earliest $clock sink" [lindex $entries 0 1]]
            lappend names [format "%-24s %s" "latest $clock sink" [lindex $entries end 1]]
        }
    }
}
foreach line $names { puts $out $line }
close $out
