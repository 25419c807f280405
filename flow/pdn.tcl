source flow/common.tcl
load_stage 2_3_tapcell

# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VPWR$} -power
add_global_connection -net $supply_net -pin_pattern {^VPB$}
add_global_connection -net $supply_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# Rails on met1, met4 straps up and down the rows, and met5 straps across the whole block,
# which also serve as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps run on over every SRAM and drop onto its met4 supply ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 2_4_pdn
