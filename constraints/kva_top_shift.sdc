create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name tck -period 40000 [get_ports tck]
set core_clock scan_clk
set core_period 10000

# MODE
# The test access port holds the scan mode for the whole shift, so the clock multiplexer passes scan_clk.
set_case_analysis 1 [get_pins u_test_mode_buf.u_buf/Y]
# Scan enable stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The clock multiplexer passes only scan_clk in shift, so clk reaches no register.
set_case_analysis 0 [get_ports clk]

source [file join [file dirname [info script]] kva_top_common.sdc]

# SCAN PORTS
# The chain ends get 40% of the shift period on each side of the pin.
set scan_clk_ports [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clk_ports -max 4000 $scan_inputs
set_input_delay {*}$scan_clk_ports -min 0 $scan_inputs
set_output_delay {*}$scan_clk_ports -max 4000 $scan_outputs
set_output_delay {*}$scan_clk_ports -min 0 $scan_outputs

# FUNCTIONAL PORTS
set functional_inputs [concat $pipe_inputs $result_inputs]
set functional_outputs [concat $pipe_outputs $result_outputs]
set_input_delay {*}$scan_clk_ports -max 380 $functional_inputs
set_input_delay {*}$scan_clk_ports -min [expr {-$port_input_hold_margin}] $functional_inputs
set_output_delay {*}$scan_clk_ports -max 425 $functional_outputs
set_output_delay {*}$scan_clk_ports -min 0 $functional_outputs

# The pipes carry no data while the chains shift, so their setup is not timed in shift. Their
# hold stays timed.
set_false_path -setup -from $functional_inputs
# The result streams are not read while the chains shift. Their hold stays timed.
set_false_path -setup -to $functional_outputs
