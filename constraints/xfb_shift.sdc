# ----------------------------------------------------------------------------
# xfb_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------
set clk_period  10000
set ring_period 10000
set scan_state  1

source [file join [file dirname [info script]] xfb_common.sdc]

# ------------------------------------------------------------------
# clk: every port but the ring and chain 15
# ------------------------------------------------------------------
# The tester drives and strobes every pin at 4 ns, the resets included, since
# scan mode passes them straight to the registers.
set clk_inputs  [get_ports {rst_n ing_* axi_* scan_en scan_mode scan_in[*]} -filter "direction == input && name != scan_in\[15\]"]
set clk_outputs [get_ports {crd_* axi_* scan_out[*]} -filter "direction == output && name != scan_out\[15\]"]
set_input_delay  -max 4000 {*}$clk_outside $clk_inputs
set_input_delay  -min 0    {*}$clk_outside $clk_inputs
set_output_delay -max 4000 {*}$clk_outside $clk_outputs
set_output_delay -min 0    {*}$clk_outside $clk_outputs

# ------------------------------------------------------------------
# ring_clk: register ring and chain 15
# ------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay  -max 4000 {*}$ring_outside $ring_inputs
set_input_delay  -min 0    {*}$ring_outside $ring_inputs
set_output_delay -max 4000 {*}$ring_outside $ring_outputs
set_output_delay -min 0    {*}$ring_outside $ring_outputs
