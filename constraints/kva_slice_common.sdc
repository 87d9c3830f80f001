# BOUNDARY
# The top drives the slice's pins from buffers and loads its outputs with spine wires.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so the macros carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT GROUPS
set request_inputs [get_ports {req_valid req_key req_job req_lanes req_fanin req_pipe}]
set request_outputs [get_ports req_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_status res_count res_key res_job res_lanes res_pipe}]
set control_inputs [get_ports {rst_n cfg_valid cfg_write cfg_addr cfg_wdata cfg_pipe slice_id quiesce bist_start}]
set control_outputs [get_ports {idle empty bist_done bist_fail}]
set scan_inputs [get_ports scan_in]
set scan_outputs [get_ports scan_out]

source /opt/signoff/sdc.tcl
