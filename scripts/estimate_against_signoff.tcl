set database $::env(ESTIMATE_DB)
set spef $::env(ESTIMATE_SPEF)
set layer_rc $::env(ESTIMATE_LAYER_RC)
set sdc [expr {[info exists ::env(ESTIMATE_SDC)] ? $::env(ESTIMATE_SDC) : "constraints/func.sdc"}]
set table [expr {[info exists ::env(ESTIMATE_TABLE)] ? $::env(ESTIMATE_TABLE) : ""}]
set min_cap 2.0   ;# fF, the calibration's own floor
set clock clk_core

# DESIGN
# Both corners as the flow loads them, with the SRAM's typical view in each
source flow/settings.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set slow [sta::find_corner slow]

# SIGN-OFF CAPACITANCE
# Each net's total from its *D_NET line, coupling counted as ground as sign-off times it
if {![file exists $spef]} { error "no SPEF $spef" }
set names [dict create]
set signoff [dict create]
set cap_scale ""
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    set words [split $line]
    switch -- [lindex $words 0] {
        *C_UNIT {
            set scale [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper [lindex $words 2]]]
            set cap_scale [expr {[lindex $words 1] * $scale}]
        }
        *D_NET {
            set name [lindex $words 1]
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            dict set signoff [string map {\\ ""} $name] [expr {[lindex $words 2] * $cap_scale}]
        }
        default {
            if {[regexp {^\*\d+$} [lindex $words 0]] && [llength $words] == 2} { dict set names [lindex $words 0] [lindex $words 1] }
        }
    }
}
close $file
if {$cap_scale eq "" || ![dict size $signoff]} { error "$spef holds no *C_UNIT or no *D_NET" }

# Nets on both sides, the SPEF's routed layout and this database. The database escapes
# brackets in names and the timer does not
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [string map {\\ ""} [$net getName]] 1 }
}
set compared {}
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $signoff $name]} { lappend compared [list $name $net] }
}
puts "nets compared: [llength $compared] of [dict size $signoff] in the SPEF"

# SINKS
source scripts/clock_sinks.tcl
set sinks [lmap entry [clock_sinks $block] { lindex $entry 0 }]

proc percentile {sorted share} {
    lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]
}

proc spread {ratios} {
    set sorted [lsort -real $ratios]
    format "median %.3f, 5th %.3f, 95th %.3f (%d nets)" \
        [percentile $sorted 0.5] [percentile $sorted 0.05] [percentile $sorted 0.95] [llength $sorted]
}

# The figures that sign-off is held to, and each net's wire capacitance against the SPEF's
proc figures {key label} {
    global slow compared clock_nets signoff sinks clock min_cap estimates

    # Setup at the slow corner over every path group
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }

    set latest -1e9
    set latest_pin ""
    set total 0.0
    set count 0
    foreach name $sinks {
        set pin [get_pins $name]
        if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e3} continue
        if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
        set total [expr {$total + $arrival}]
        incr count
    }

    puts "\n$label"
    puts [format "  worst setup slack at slow    %.3f ns" $worst]
    puts [format "  latest %s sink          %.3f ns (%s)" $clock $latest $latest_pin]
    puts [format "  mean of %d %s sinks  %.3f ns" $count $clock [expr {$total / $count}]]
    if {$key eq "signoff"} return

    set all {}
    set heavy {}
    set clocks {}
    foreach entry $compared {
        lassign $entry name net
        set estimate [expr {[$net wire_capacitance $slow max] * 1e15}]
        set reference [dict get $signoff $name]
        dict set estimates $name $key $estimate
        if {$reference <= 0} continue
        set ratio [expr {$estimate / $reference}]
        lappend all $ratio
        if {$reference >= $min_cap} { lappend heavy $ratio }
        if {[dict exists $clock_nets $name] && $reference >= $min_cap} { lappend clocks $ratio }
    }

    puts "  wire capacitance over the SPEF's, all nets:       [spread $all]"
    puts "  the same, nets of $min_cap fF and more in the SPEF:  [spread $heavy]"
    puts "  the same, clock nets of $min_cap fF and more:       [spread $clocks]"
}

# PLATFORM VALUES
set estimates [dict create]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
figures platform "platform values ($::env(PLATFORM_DIR)/setRC.tcl)"

# CALIBRATED VALUES
source $layer_rc
estimate_parasitics -global_routing
figures calibrated "calibrated values ($layer_rc)"

# SIGN-OFF PARASITICS
# The same figures with the sign-off SPEF in place of the estimate at the slow corner. Nets that
# the routed layout no longer has keep the calibrated estimate
read_spef -corner slow $spef
figures signoff "sign-off SPEF on this database ($spef)"

# NET TABLE
if {$table ne ""} {
    set file [open $table w]
    puts $file "net signoff_ff platform_ff calibrated_ff"
    foreach entry $compared {
        set name [lindex $entry 0]
        puts $file [format "%s %.4f %.4f %.4f" $name [dict get $signoff $name] {*}[dict values [dict get $estimates $name]]]
    }
    close $file
}
