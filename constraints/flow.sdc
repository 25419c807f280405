source constraints/func.sdc

# TEST INPUTS
# The layout flow leaves scan_en and test_mode open and untimed, so that the shift paths and the
# reset bypass are timed and repaired with the functional paths; sign-off holds them per mode
unset_case_analysis [get_ports {scan_en test_mode}]

# With test_mode open the resets reach every register and ig_ready through the synchroniser
# bypass, paths that exist only in shift mode. They get the shift mode's bounds, so that repair
# spends nothing on them; the functional paths from the reset ports end at the synchronisers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n}]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n}] -to [all_outputs]
