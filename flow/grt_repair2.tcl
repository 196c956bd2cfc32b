# ----------------------------------------------------------------------------
# grt_repair2.tcl : second repair on the repaired global route
# ----------------------------------------------------------------------------

# The first pass's steps on its own route. Run 19's first pass left setup at
# -116.7 ps and 1.6 ns of TNS after routing again, against -234.4 ps and
# 47.0 ns before it: nets that the first pass changed are routed afresh, and
# this pass sees them with the route's own parasitics.
set grt_pass {grt_repair grt_repair2}
source flow/grt_repair.tcl
