# The top runs the slice clock from the 100 MHz scan clock while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# The top's test access port holds the scan mode for the whole shift.
set_case_analysis 1 [get_ports test_mode]
# Scan enable stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kva_slice_common.sdc]

# SCAN PORTS
# The chain ends get 40% of the shift period on each side of the pin.
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 4000 $scan_inputs
set_input_delay {*}$clk_ports -min 0 $scan_inputs
set_output_delay {*}$clk_ports -max 4000 $scan_outputs
set_output_delay {*}$clk_ports -min 0 $scan_outputs

# MEMORY TEST ENABLE
set_input_delay {*}$clk_ports -max 340 [get_ports bist_en]
set_input_delay {*}$clk_ports -min 0 [get_ports bist_en]

# FUNCTIONAL PORTS
set functional_inputs [concat $request_inputs $result_inputs $control_inputs]
set functional_outputs [concat $request_outputs $result_outputs $control_outputs]
set_input_delay {*}$clk_ports -max 340 $functional_inputs
set_input_delay {*}$clk_ports -min 0 $functional_inputs
set_output_delay {*}$clk_ports -max 340 $functional_outputs
set_output_delay {*}$clk_ports -min 0 $functional_outputs

# Functional ports carry no data while the chains shift, so their setup is not timed in
# shift. Their hold stays timed.
set_false_path -setup -from $functional_inputs
# Functional outputs are not read while the chains shift. Their hold stays timed.
set_false_path -setup -to $functional_outputs
