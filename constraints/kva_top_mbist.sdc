create_clock -name clk -period 851 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set core_clock clk
set core_period 851

# MODE
# The test access port selects the memory test, so the clock multiplexer passes clk.
set_case_analysis 0 [get_pins u_test_mode_buf.u_buf/Y]
# Shift is off while the memory test runs.
set_case_analysis 0 [get_ports scan_en]
# The memory test engines own the SRAMs for the whole mbist mode.
set_case_analysis 1 [get_pins u_bist_en_buf.u_buf/Y]
# The clock multiplexer passes only clk outside shift, so scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] kva_top_common.sdc]

# CLK PORTS
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max [expr {380 + $port_setup_margin}] [concat $pipe_inputs $result_inputs]
set_input_delay {*}$clk_ports -min [expr {-$port_input_hold_margin}] [concat $pipe_inputs $result_inputs]
set_output_delay {*}$clk_ports -max 425 [concat $pipe_outputs $result_outputs]
set_output_delay {*}$clk_ports -min [expr {-$port_hold_margin}] [concat $pipe_outputs $result_outputs]

# SCAN PORTS
set_input_delay {*}$clk_ports -max 340 $scan_inputs
set_input_delay {*}$clk_ports -min 0 $scan_inputs
set_output_delay {*}$clk_ports -max 340 $scan_outputs
set_output_delay {*}$clk_ports -min 0 $scan_outputs

# The chains carry data only in shift, so the scan ports' setup is not timed here. Their hold stays timed.
set_false_path -setup -from $scan_inputs
# The test controller reads the chain ends only in shift. Their hold stays timed.
set_false_path -setup -to $scan_outputs
