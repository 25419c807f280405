source flow/settings.tcl

set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
set failures 0
proc verdict {ok item detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
    if {!$ok} { incr ::failures }
}

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $build/3_4_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# One mode's constraints a run: all they name must exist in the placed netlist, and every
# endpoint must be timed under them
set sdc $::env(CHECK_SDC)
tee -variable sdc_log [list read_sdc $sdc]
set unmatched [regexp -all -line {^\[?WARNING.*(not found|matches nothing|no match)} $sdc_log]
verdict [expr {$unmatched == 0}] "sdc/[file tail $sdc]" "$unmatched names that match nothing"

tee -variable setup_log { check_setup -unconstrained_endpoints -verbose }
set unconstrained [regexp -all -line {^\s+\S} $setup_log]
verdict [expr {$unconstrained == 0}] "constrained" "$unconstrained unconstrained endpoints"

# MACROS
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set legal [expr {$legal && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]}]
    set legal [expr {$legal && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    lassign [$inst getLocation] x y
    set legal [expr {$legal && $x % 5 == 0 && $y % 5 == 0}]
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { set legal 0 }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    verdict $legal "macro/$name" "[$inst getOrient] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]), fixed, on the grid, inside the die, clear of others"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
verdict [expr {$open == 0}] "supply/pins" "$open supply pins of cells and SRAMs left unconnected"
foreach net [list $supply_net $ground_net] {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict $ok "supply/$net" [expr {$ok ? "the grid reaches every supply pin" : $message}]
}

puts "[expr {$failures ? {FAILED} : {PASSED}}]: $failures items failed"
if {$failures} { exit 1 }
