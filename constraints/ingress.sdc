# INGRESS
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set ingress_outputs [get_ports -filter "direction == output" ing_*]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $ingress_input_max $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_output_max $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs
