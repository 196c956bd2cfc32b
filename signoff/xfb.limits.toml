# Forsythia-XFB: the specification's limits for the block (A0 stepping).
# Names fixed by the plan: top xfb; clocks clk and ring_clk; modes func and shift;
# port prefixes ing_, crd_, axi_, ring_, scan_.

kind = "block"
kit  = "asap7"

# planned size is about 50,000 cells; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64  = 2.5

[timing]
max_slew_ns = 0.150

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# setup 30 ps, hold 5 ps on every clock in every mode
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.005, 0.030]

# core clock, 1.0667 GHz (an eighth of 8533 MT/s)
[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 0.9375

# scan shift on the core clock pin
[[timing.clock]]
name      = ["clk"]
modes     = ["shift"]
period_ns = 10.0

# register ring, asynchronous to clk
[[timing.clock]]
name      = ["ring_clk"]
modes     = ["func", "shift"]
period_ns = 10.0

# ------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------

# ingress records from the core return network (west)
[[timing.port]]
name     = ["ing_*"]
modes    = ["func"]
input_ns = [0.0, 0.515]

# credit returns (west)
[[timing.port]]
name      = ["crd_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

# AXI4 write master to the L2 (east)
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# test ports, held static or unused in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------
# Ports, both modes
# ------------------------------------------------------------------

# register ring (north), on ring_clk
[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port in scan shift, at the tester's 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# sustained workload at 8 captured dwords: one 64-byte line per cycle
[[goal]]
figure = "bench_lines_per_cycle"
min    = 0.98

# outline fixed at RTL freeze: die 205.740 x 308.610 um at 48% utilization
[[goal]]
figure = "die_area_um2"
max    = 63500
