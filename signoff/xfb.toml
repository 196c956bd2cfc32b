# ----------------------------------------------------------------------------
# xfb.toml : sign-off configuration of the A0 block
# ----------------------------------------------------------------------------
include = "signoff/xfb.limits.toml"
design  = "design.json"

[files]
synth = "build/xfb/synth.v"
odb   = "build/xfb/final.odb"
gds   = "build/xfb/final.gds"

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

[[mode]]
name = "func"
sdc  = ["constraints/xfb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xfb_shift.sdc"]
