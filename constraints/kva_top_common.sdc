# BOUNDARY
# The chip drives every pin, clocks included, from a BUFx2 and loads every output with 10 fF.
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

# FLOW MARGINS
# The layout flow times the ports from the mean clock arrival of the top's registers with both
# corners loaded, while flat timing counts them from that of both levels' registers and the
# sign-off from that of one corner at a time, with delays of its own. On the routed top of
# 86b2bfd they read the pipe and result inputs' hold at FF up to 18 ps worse than the layout
# flow (7.7 ps from the reference in flat timing and up to 10.2 ps more in the sign-off) and
# their setup at SS at least 7 ps better (flat) and 13 ps better (sign-off). The layout flow
# can therefore tighten the pipe and result inputs' setup by FLOW_PORT_SETUP_MARGIN and their
# hold in every mode by FLOW_PORT_INPUT_HOLD_MARGIN, and the outputs' hold by
# FLOW_PORT_HOLD_MARGIN (ps). Without them, as sign-off and flat timing read this file, the
# budgets are the specification's.
set port_setup_margin [expr {[info exists ::env(FLOW_PORT_SETUP_MARGIN)] ? $::env(FLOW_PORT_SETUP_MARGIN) : 0}]
set port_input_hold_margin [expr {[info exists ::env(FLOW_PORT_INPUT_HOLD_MARGIN)] ? $::env(FLOW_PORT_INPUT_HOLD_MARGIN) : 0}]
set port_hold_margin [expr {[info exists ::env(FLOW_PORT_HOLD_MARGIN)] ? $::env(FLOW_PORT_HOLD_MARGIN) : 0}]

# PORT GROUPS
set pipe_inputs [get_ports {pipe_valid pipe_op pipe_key pipe_job pipe_lanes}]
set pipe_outputs [get_ports pipe_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_status res_count res_key res_job res_lanes}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set scan_inputs [get_ports scan_in]
set scan_outputs [get_ports scan_out]

source /opt/signoff/sdc.tcl

# TCK PORTS
set tck_ports [at_mean_arrival tck]
set_input_delay {*}$tck_ports -max 16000 $tap_inputs
set_input_delay {*}$tck_ports -min 0 $tap_inputs
set_output_delay {*}$tck_ports -max 16000 $tap_outputs
set_output_delay {*}$tck_ports -min 0 $tap_outputs

# ASYNCHRONOUS RESETS
set_input_delay -clock $core_clock 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_n is asserted at any time and released through the reset synchronizer, so its path to
# the synchronizer is bounded to one core period instead of timed to the clock.
set_max_delay 851 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer absorbs any release time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# trst_n comes from the chip's test controller with no relation to tck, so its path to the
# test access port is bounded to a quarter of the TCK period instead of timed to the clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n is asynchronous to tck, so it has no hold check.
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS
# The memory test request crosses from tck and done returns through two-flop synchronizers,
# and the fail flags are read only once the synchronized done is high, so every path between
# tck and the core clock is a level crossing bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock]
# The same bound holds from the core clock back to tck.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck]
# Levels into a synchronizer carry no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]
# Levels into a synchronizer carry no hold check.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]
