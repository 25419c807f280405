set limit_slew_ps 150.0
set aim_slew_ps   145.0

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(CLOCK_SPEF)]} { error "no SPEF $::env(CLOCK_SPEF)" }
read_spef $::env(CLOCK_SPEF)

# Largest rising or falling slew at a register or SRAM clock pin
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    incr pins
}
if {$pins == 0} { error "no clk_core clock pins" }
set worst_ps [expr {$worst * 1000.0}]
puts [format "%s clock pin slew: %.1f ps at %s over %d pins, limit %.0f, aim %.0f (%s)" \
    [expr {$worst_ps <= $limit_slew_ps ? "PASS" : "FAIL"}] $worst_ps $worst_pin $pins $limit_slew_ps $aim_slew_ps \
    [expr {$worst_ps <= $aim_slew_ps ? "met" : "missed"}]]
if {$worst_ps > $limit_slew_ps} { exit 1 }
