set_thread_count $::env(THREADS)
set out $::env(TRIAL_DIR)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_LEF)
read_def $::env(TRIAL_DEF)

# GLOBAL ROUTE
set_routing_layers -signal $::env(TRIAL_LAYERS)
global_route -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/trial_drc.rpt -verbose 1
set drc_file [open $out/trial_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file

write_def $out/trial_routed.def
set summary [open $out/trial_summary.txt w]
puts $summary "violations $violations"
close $summary
