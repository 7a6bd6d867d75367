# SCAN CHAIN PORTS, SOUTH EDGE
# The chains are stitched after placement, so these ports are read with the layout's constraints from then on.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_share [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_share [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

# Chains 0 to 6 on the core clock
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_share $core_chain_inputs
set_input_delay {*}$core -min 0.0 $core_chain_inputs
set_output_delay {*}$core -max $core_share $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs

# Chain 7 on the ring clock
set_input_delay {*}$ring -max $ring_share [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_share [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
