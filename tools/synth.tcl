# Synthesis of the block at the slow corner, from the variables that the Makefile exports

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)
set threads  $::env(THREADS)

set_thread_count $threads

# LIBRARIES
# The standard cells come first so that their time unit holds, then the SRAM's typical view
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN RULES
# Registers keep their names and polarity, so that the sign-off netlist checks and the
# scan swap can pair every flop with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules for the cell count, with logic still optimised across their borders
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells_by_module.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/dargaville_xc.synth.v
