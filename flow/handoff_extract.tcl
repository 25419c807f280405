foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# CUT RESISTANCES
# The technology LEF holds the platform's estimates, which put via3 and via4 about 9 and 65
# times below the kit. Each cut takes the kit's typical figure in ohms (rcl1 and rcvia to rcvia4
# of its resistance models) at every corner
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF).raw

# The date line is blanked, so that two builds give the same file
set raw [open $::env(HANDOFF_SPEF).raw]
set spef [open $::env(HANDOFF_SPEF) w]
while {[gets $raw line] >= 0} {
    if {[string match {[*]DATE *} $line]} { puts $spef {*DATE ""}; break }
    puts $spef $line
}
fcopy $raw $spef
close $raw
close $spef
file delete $::env(HANDOFF_SPEF).raw
