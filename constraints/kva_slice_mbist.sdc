create_clock -name clk -period 851 [get_ports clk]

# MODE
# Scan is off while the memory test runs.
set_case_analysis 0 [get_ports test_mode]
# Shift is off while the memory test runs.
set_case_analysis 0 [get_ports scan_en]
# The memory test engine owns the SRAMs in the mbist mode.
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] kva_slice_common.sdc]

# CLK PORTS
# The top's crossbar queue registers launch the requests and its capture registers take the
# results, so each side of a pin gets 40% of the period.
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 340 [concat $request_inputs $result_inputs $control_inputs]
set_input_delay {*}$clk_ports -min 0 [concat $request_inputs $result_inputs $control_inputs]
set_output_delay {*}$clk_ports -max 340 [concat $request_outputs $result_outputs $control_outputs]
set_output_delay {*}$clk_ports -min 0 [concat $request_outputs $result_outputs $control_outputs]

# SCAN PORTS
set_input_delay {*}$clk_ports -max 340 $scan_inputs
set_input_delay {*}$clk_ports -min 0 $scan_inputs
set_output_delay {*}$clk_ports -max 340 $scan_outputs
set_output_delay {*}$clk_ports -min 0 $scan_outputs
# The chain ends in a lockup latch that launches on the falling edge, and scan_out carries
# chain data only in shift, so outside shift nothing at the top reads it.
set_false_path -to $scan_outputs
