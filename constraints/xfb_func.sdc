# ----------------------------------------------------------------------------
# xfb_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------
set clk_period  937.5
set ring_period 10000
set scan_state  0

source [file join [file dirname [info script]] xfb_common.sdc]

# ------------------------------------------------------------------
# clk: ingress and credits (west)
# ------------------------------------------------------------------
set_input_delay  -max 515 {*}$clk_outside [get_ports {ing_valid[*] ing_last[*] ing_seq[*] ing_data[*]}]
set_input_delay  -min 0   {*}$clk_outside [get_ports {ing_valid[*] ing_last[*] ing_seq[*] ing_data[*]}]
set_output_delay -max 470 {*}$clk_outside [get_ports {crd_ing[*] crd_slot[*]}]
set_output_delay -min 0   {*}$clk_outside [get_ports {crd_ing[*] crd_slot[*]}]

# ------------------------------------------------------------------
# clk: AXI4 write master (east)
# ------------------------------------------------------------------
set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_aw* axi_w* axi_bready} -filter "direction == output"]
set_input_delay  -max 375 {*}$clk_outside $axi_inputs
set_input_delay  -min 0   {*}$clk_outside $axi_inputs
set_output_delay -max 375 {*}$clk_outside $axi_outputs
set_output_delay -min 0   {*}$clk_outside $axi_outputs

# ------------------------------------------------------------------
# clk: scan ports, static or idle in this mode
# ------------------------------------------------------------------
# 40% of the clk period, and of ring_clk's for chain 15
set_input_delay  -max 375  {*}$clk_outside  [get_ports {scan_en scan_mode scan_in[*]} -filter "name != scan_in\[15\]"]
set_input_delay  -min 0    {*}$clk_outside  [get_ports {scan_en scan_mode scan_in[*]} -filter "name != scan_in\[15\]"]
set_output_delay -max 375  {*}$clk_outside  [get_ports {scan_out[*]} -filter "name != scan_out\[15\]"]
set_output_delay -min 0    {*}$clk_outside  [get_ports {scan_out[*]} -filter "name != scan_out\[15\]"]
set_input_delay  -max 4000 {*}$ring_outside [get_ports {scan_in[15]}]
set_input_delay  -min 0    {*}$ring_outside [get_ports {scan_in[15]}]
set_output_delay -max 4000 {*}$ring_outside [get_ports {scan_out[15]}]
set_output_delay -min 0    {*}$ring_outside [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# ring_clk: register ring (north)
# ------------------------------------------------------------------
set_input_delay  -max 4000 {*}$ring_outside [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  -min 0    {*}$ring_outside [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -max 4000 {*}$ring_outside [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -min 0    {*}$ring_outside [get_ports {ring_out_valid ring_out_data[*]}]

# ------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------
set_input_delay 0 {*}$clk_outside  [get_ports rst_n]
set_input_delay 0 {*}$ring_outside [get_ports ring_rst_n]

# Both reset pins are asserted and released with no relation to either clock and
# enter through their two-flop synchronizers. The wire to the first stage is
# bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Hold against an asynchronous edge is covered by the synchronizer
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
