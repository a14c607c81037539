# ============================================================================
# stage_paths.tcl : worst path of each critical pipeline stage
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SA: switch grant into the buffer read address
puts "\nStage SA, into the buffer read address"
report_checks -path_delay max -to [get_pins u_input_*/u_buffer/u_ram/raddr_in*] -format full -digits 1

# XB: launch registers through the crossbar into the output registers
puts "\nStage XB, launch register into the output registers"
report_checks -path_delay max -from [get_cells u_input_*/launch_*] -to [get_cells u_output_*/tx_flit*] -format full -digits 1

# MR to MX: map read data into the translated head
puts "\nStage MX, map read data into the translated head"
report_checks -path_delay max -from [get_cells u_inj/u_map_*/u_ram] -to [get_cells u_inj/mx_*] -format full -digits 1

# RC: input register through route computation into the stored route
puts "\nStage RC, input register into the stored route"
report_checks -path_delay max -from [get_cells u_input_*/ir_*] -to [get_cells u_input_*/u_queue/g_queue*.g_slot*.stored*] -format full -digits 1

# SA and VA loops: requests into the allocators and the grants back
puts "\nStage SA, through the switch allocator"
report_checks -path_delay max -through [get_cells u_sw_alloc/*] -format full -digits 1

puts "\nStage VA, through the VC allocator"
report_checks -path_delay max -through [get_cells u_vc_alloc/*] -format full -digits 1
