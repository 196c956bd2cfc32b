# ----------------------------------------------------------------------------
# snapshot.mk : databases carried in the repository between machines
# ----------------------------------------------------------------------------
# The stages to the second repair on the global route take over three hours
# and the detailed route longer than a working session, and the build folder
# is lost when the machine is replaced. snapshots/ holds the second repair's
# database with the synthesis netlist, and a save of the detailed route,
# each with a manifest of checksums and of the content stamps of the stages
# that made it (flow/snapshot.sh). A restore refuses a snapshot whose stages'
# inputs differ from the checkout's. A clean build never reads snapshots/.
#
#   make restore-grt      grt_repair2.odb and synth.v into build/xfb
#   make restore-route    the same and the detailed route's save
#   then: make -o build/xfb/grt_repair2.odb route
XFB_SNAP_STAMPS := synth $(filter-out detail_route eco_design eco final,$(XFB_STAGES))
xfb_snap_stamps := $(foreach stage,$(XFB_SNAP_STAMPS),$(call XFB_STAMP,$(stage)))

.PHONY: snapshot-grt snapshot-route restore-grt restore-route

snapshot-grt: $(xfb_snap_stamps)
	XFB_BUILD=$(XFB_BUILD) bash flow/snapshot.sh save grt_repair2 $(XFB_SNAP_STAMPS) -- grt_repair2.odb synth.v

# The save's origin file names the checksum of grt_repair2.odb that it was
# routed from and the step to go on from (flow/detail_route.tcl)
snapshot-route: $(xfb_snap_stamps)
	XFB_BUILD=$(XFB_BUILD) bash flow/snapshot.sh save detail_route $(XFB_SNAP_STAMPS) -- \
	  detail_route.partial.odb detail_route.partial.odb.origin

restore-grt: $(xfb_snap_stamps)
	XFB_BUILD=$(XFB_BUILD) bash flow/snapshot.sh restore grt_repair2

restore-route: restore-grt
	XFB_BUILD=$(XFB_BUILD) bash flow/snapshot.sh restore detail_route
