# ----------------------------------------------------------------------------
# xfb_b0.toml : sign-off configuration of the B0 ECO
# ----------------------------------------------------------------------------
include = ["signoff/xfb.limits.toml", "signoff/xfb_power.toml"]
design  = "design.json"

# 190,000 placed cells: every tool gets four times its usual time
patience = 4

# B0 is an ECO on A0's routed database, so the synthesized netlist is A0's
[files]
synth = "build/xfb/synth.v"
odb   = "build/xfb_b0/final.odb"
gds   = "build/xfb_b0/final.gds"

# ------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------

[frozen]
start  = "build/xfb/final.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
# M8 and M9 carry only the supply mesh, so their shapes stand for the frozen grid
layers = ["V7", "M8", "V8", "M9"]
reason = "B0 is a timing ECO on A0's routed database: RTL, macros, pins, power grid and clock tree stay as A0's, and cells are only resized or added as buffers"

# ------------------------------------------------------------------
# B0 targets
# ------------------------------------------------------------------

# hold uncertainty raised to 10 ps on every clock; setup stays 30 ps
[[timing.clock]]
name           = ["clk", "ring_clk"]
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's models have other ports than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
# Each mode reads A0's constraints, then B0's hold uncertainty and 110 ps
# data transition

[[mode]]
name = "func"
sdc  = ["constraints/xfb_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xfb_b0_shift.sdc"]

# ------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are swapped in and stitched after placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_wlast", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awid[2]", "axi_awid[3]"]
reason = "single-beat 64-byte INCR writes with the buffer number as ID, as the AXI4 protocol fields require"

[[allow]]
what   = "unread_input"
names  = ["axi_bid*"]
reason = "writes complete in any order and the specification defines no check on BID"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin enters its domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q", "u_regs.reg_ack_q", "u_rst_sync.stage2"]
reason = "request and acknowledge levels of the four-phase register handshake, and the clk domain's reset state for the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write_q", "u_ring_node.req_addr_q", "u_ring_node.req_wdata_q", "u_regs.reg_rdata_q", "u_regs.reg_error_q"]
reason = "register address, data and answer are held stable while the request or acknowledge is in flight and taken only after its synchronizer"

# ------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "xfb_ring_node"
text   = ["end else if (!ack_sync) begin"]
reason = "the acknowledge is always low in CHECK, so only the arm to WAIT is taken; it falls within three ring_clk edges after the request falls, and the node needs at least five edges (two response words and three request words) or a four-cycle ring reset before it checks the next request"
