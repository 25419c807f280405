source constraints/func.sdc

# TEST INPUTS
# The layout flow leaves scan_en and test_mode open and untimed, so that the shift paths and the
# reset bypass are timed and repaired with the functional paths; sign-off holds them per mode
unset_case_analysis [get_ports {scan_en test_mode}]
