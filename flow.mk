# ----------------------------------------------------------------------------
# flow.mk : synthesis through detailed placement for the xfb block
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and tools
# ------------------------------------------------------------------
XFB_TOP       ?= xfb
XFB_RTL       ?= $(sort $(wildcard rtl/*.sv))
XFB_BUILD     ?= build/xfb
XFB_PERIOD_PS ?= 937.5
XFB_THREADS   ?= 8
XFB_SETTINGS  ?= flow/settings.tcl
XFB_CTS_SETTINGS ?= flow/settings_cts.tcl
XFB_ROUTE_SETTINGS ?= flow/settings_route.tcl
XFB_GPL_FAST  ?= 0

YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM

# LVT comes first because synthesis takes flops and tie cells from it
XFB_VT := LVT RVT SLVT

xfb_libs = $(foreach vt,$(XFB_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export XFB_TOP XFB_RTL XFB_BUILD XFB_PERIOD_PS XFB_THREADS XFB_SETTINGS XFB_CTS_SETTINGS XFB_ROUTE_SETTINGS XFB_GPL_FAST
export XFB_SLOW_CELL_LIBS := $(strip $(call xfb_libs,SS))
export XFB_FAST_CELL_LIBS := $(strip $(call xfb_libs,FF))
export XFB_TYP_CELL_LIBS  := $(strip $(call xfb_libs,TT))
export XFB_MACRO_LIBS     := $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
export XFB_TECH_LEF       := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
export XFB_CELL_LEFS      := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export XFB_MACRO_LEFS     := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# Synthesis cells
# DFFHQx4 has no scan twin and DFFASRHQNx1 no scan form. The kit's own list bars
# the x1p and xp sizes, scan flops and clock gates from mapping.
export XFB_DONT_USE    := DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
export XFB_TIEHI       := TIEHIx1_ASAP7_75t_L H
export XFB_TIELO       := TIELOx1_ASAP7_75t_L L
export XFB_MIN_BUF     := BUFx2_ASAP7_75t_L A Y
export XFB_ABC_DRIVER  := BUFx2_ASAP7_75t_L
export XFB_ABC_LOAD_FF := 3.898

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their dates:
# each has a stamp holding the checksum of its script, the shared scripts and
# the constraints, which is rewritten only when that checksum moves.
XFB_SCRIPTS  := flow/common.tcl $(XFB_SETTINGS)
# B0's constraints are read by its ECO only, so they are no input of A0's stages
XFB_SDC      := $(filter-out constraints/xfb_b0_%,$(wildcard constraints/*.sdc))
XFB_STAGES   := floorplan pins macros taps pdn scan_swap global_place scan_stitch repair detail_place \
                cts cts_repair global_route grt_repair grt_repair2 detail_route eco_design eco final
XFB_ODB       = $(XFB_BUILD)/$(1).odb
XFB_STAMP     = $(XFB_BUILD)/stamps/$(1).sha

# $(1) is the stage script, $(2) an optional log name and $(3) its environment
xfb_openroad = mkdir -p $(XFB_BUILD)/logs $(XFB_BUILD)/reports && \
  $(3) $(OPENROAD) -no_init -no_splash -exit -threads $(XFB_THREADS) \
    flow/$(1).tcl > $(XFB_BUILD)/logs/$(or $(2),$(1)).log 2>&1 || \
  { tail -n 40 $(XFB_BUILD)/logs/$(or $(2),$(1)).log; echo "flow: $(1) failed, see $(XFB_BUILD)/logs/$(or $(2),$(1)).log"; exit 1; }

.PHONY: synth $(XFB_STAGES) gds place route only power-sources clock-check clock-check-grt \
        ci-flow ci-flow-checks ci-checks-bad check-floorplan check-floorplan-bad congestion image clean-flow xfb-force

xfb-force:

$(XFB_BUILD)/stamps/%.sha: xfb-force
	@mkdir -p $(@D)
	@cat $(filter-out xfb-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(XFB_BUILD)/stamps/synth.sha: $(XFB_RTL) flow/synth.tcl flow/synth_report.tcl
$(foreach stage,$(XFB_STAGES),$(eval $(call XFB_STAMP,$(stage)): flow/$(stage).tcl $(XFB_SCRIPTS) $(XFB_SDC)))
$(foreach stage,cts cts_repair global_route grt_repair grt_repair2 detail_route eco_design eco final,$(eval $(call XFB_STAMP,$(stage)): $(XFB_CTS_SETTINGS)))
$(foreach stage,cts_repair global_route grt_repair grt_repair2 detail_route eco_design eco final,$(eval $(call XFB_STAMP,$(stage)): $(XFB_ROUTE_SETTINGS)))
$(call XFB_STAMP,cts): flow/icg_split.tcl
$(call XFB_STAMP,grt_repair2): flow/grt_repair.tcl
$(call XFB_STAMP,detail_route) $(call XFB_STAMP,eco_design) $(call XFB_STAMP,eco): flow/route_access.tcl
$(call XFB_STAMP,detail_route): flow/short_shapes.py
$(call XFB_STAMP,eco_design): flow/eco_extract.tcl flow/settings_eco.tcl
$(XFB_BUILD)/stamps/gds.sha: flow.mk

synth: $(XFB_BUILD)/synth.v

$(XFB_BUILD)/synth.v: $(call XFB_STAMP,synth)
	mkdir -p $(XFB_BUILD)/logs $(XFB_BUILD)/reports
	$(YOSYS) -q -l $(XFB_BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null || \
	  { tail -n 40 $(XFB_BUILD)/logs/synth.log; exit 1; }
	$(call xfb_openroad,synth_report)
	cat $(XFB_BUILD)/reports/synth_units.txt

# Each stage reads the database of the one before it
xfb_previous_floorplan    := synth.v
xfb_previous_pins         := floorplan.odb
xfb_previous_macros       := pins.odb
xfb_previous_taps         := macros.odb
xfb_previous_pdn          := taps.odb
xfb_previous_scan_swap    := pdn.odb
xfb_previous_global_place := scan_swap.odb
xfb_previous_scan_stitch  := global_place.odb
xfb_previous_repair       := scan_stitch.odb
xfb_previous_detail_place := repair.odb
xfb_previous_cts          := detail_place.odb
xfb_previous_cts_repair   := cts.odb
xfb_previous_global_route := cts_repair.odb
xfb_previous_grt_repair   := global_route.odb
xfb_previous_grt_repair2  := grt_repair.odb
xfb_previous_detail_route := grt_repair2.odb
xfb_previous_eco_design   := detail_route.odb
xfb_previous_eco          := eco_design.odb
# XFB_ECO=0 takes the routed database to fill and GDS without the ECO, for a
# sign-off run while the ECO's own routing is still to come
XFB_ECO                   ?= 1
xfb_previous_final        := $(if $(filter 0,$(XFB_ECO)),detail_route.odb,eco.odb)

# The detailed router allocates from many threads at once; with the C
# library's allocator it held about 63 GB on six threads in run 17. It runs
# with jemalloc (Debian package libjemalloc2) where that is installed.
XFB_JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/libjemalloc.so.2))
xfb_env_detail_route := $(if $(XFB_JEMALLOC),LD_PRELOAD=$(XFB_JEMALLOC))
xfb_env_eco_design   := $(xfb_env_detail_route)
xfb_env_eco          := $(xfb_env_detail_route)
xfb_env_final        := XFB_FINAL_FROM=$(basename $(xfb_previous_final))

define xfb_stage_rule
$(call XFB_ODB,$(1)): $(XFB_BUILD)/$(xfb_previous_$(1)) $(call XFB_STAMP,$(1))
	$$(call xfb_openroad,$(1),,$$(xfb_env_$(1)))
$(1): $(call XFB_ODB,$(1))
endef
$(foreach stage,$(filter-out detail_route,$(XFB_STAGES)),$(eval $(call xfb_stage_rule,$(stage))))

# The detailed route starts again from its save after a stop on DRT-1231,
# up to five times; any other failure, a stop at XFB_ROUTE_STOP among them,
# ends it (flow/route_access.tcl). Each attempt's log is kept beside the
# stage's own.
$(call XFB_ODB,detail_route): $(XFB_BUILD)/$(xfb_previous_detail_route) $(call XFB_STAMP,detail_route)
	@mkdir -p $(XFB_BUILD)/logs $(XFB_BUILD)/reports
	@for attempt in 1 2 3 4 5 6; do \
	  if $(xfb_env_detail_route) $(OPENROAD) -no_init -no_splash -exit -threads $(XFB_THREADS) \
	       flow/detail_route.tcl > $(XFB_BUILD)/logs/detail_route.log 2>&1; then exit 0; fi; \
	  cp $(XFB_BUILD)/logs/detail_route.log $(XFB_BUILD)/logs/detail_route.$$attempt.log; \
	  if [ $$attempt -lt 6 ] && grep -q "^Error: .*detail_route: stopped on DRT-1231" $(XFB_BUILD)/logs/detail_route.log; then \
	    echo "flow: detail_route stopped on DRT-1231 and saved (attempt $$attempt), starting it again from the save"; \
	  else \
	    tail -n 40 $(XFB_BUILD)/logs/detail_route.log; \
	    echo "flow: detail_route failed, see $(XFB_BUILD)/logs/detail_route.log"; exit 1; \
	  fi; \
	done
detail_route: $(call XFB_ODB,detail_route)

place: detail_place

# The views read the build folder's files without rules of their own, so they
# follow the final stage and the GDS rather than depend on them
route: final gds
	$(MAKE) --no-print-directory views

# One stage on the database that is already there, for work on that stage
only:
	$(call xfb_openroad,$(STAGE))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder, so it is
# written next to the DEF. The register files have no layout in the kit and
# stay empty cells in the stream. The stream's format follows the file's
# extension, so the file being written ends in .gds too.
XFB_CELL_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(XFB_BUILD)/final.gds

$(XFB_BUILD)/final.gds: $(call XFB_ODB,final) $(call XFB_STAMP,gds)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(XFB_BUILD)/klayout.lyt --lef-files $(XFB_TECH_LEF) $(XFB_CELL_LEFS) $(XFB_MACRO_LEFS) \
	  --reference-dir $(XFB_BUILD) > $(XFB_BUILD)/logs/klayout_tech.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(XFB_TOP) -rd in_def=$(XFB_BUILD)/final.def \
	  -rd in_files="$(XFB_CELL_GDS)" -rd seal_file="" -rd out_file=$(basename $@).new.gds \
	  -rd tech_file=$(XFB_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(XFB_BUILD)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(XFB_BUILD)/logs/gds.log; echo "flow: gds failed"; exit 1; }
	mv $(basename $@).new.gds $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
include views.mk

# ------------------------------------------------------------------
# Supply feed for sign-off
# ------------------------------------------------------------------
# Written into the sign-off configuration, since the points must lie on the
# routed database's straps
power-sources: $(call XFB_ODB,final)
	XFB_CHECK_ODB=$(call XFB_ODB,final) XFB_POWER_FRAGMENT=signoff/xfb_power.toml \
	  $(OPENROAD) -no_init -no_splash -exit flow/power_sources.tcl > $(XFB_BUILD)/logs/power_sources.log 2>&1 || \
	  { tail -n 20 $(XFB_BUILD)/logs/power_sources.log; echo "flow: power_sources failed"; exit 1; }
	grep "^power_sources" $(XFB_BUILD)/logs/power_sources.log

# ------------------------------------------------------------------
# Clock tree check
# ------------------------------------------------------------------
# Insertion delay, skew and slew of the routed trees with their extracted
# parasitics, each mode at each corner in a session of its own
XFB_CLOCK_CASES := func-slow func-typ func-fast shift-slow shift-typ shift-fast

clock-check: $(call XFB_ODB,final)
	@mkdir -p $(XFB_BUILD)/reports/clock $(XFB_BUILD)/logs
	@status=0; for case in $(XFB_CLOCK_CASES); do \
	  XFB_CLOCK_MODE=$${case%-*} XFB_CLOCK_CORNER=$${case#*-} XFB_CHECK_ODB=$(call XFB_ODB,final) \
	    XFB_CHECK_SPEF=$(XFB_BUILD)/final.spef XFB_CLOCK_REPORT=$(XFB_BUILD)/reports/clock/$$case.txt XFB_THREADS=2 \
	    $(OPENROAD) -no_init -no_splash -exit flow/clock_check.tcl > $(XFB_BUILD)/logs/clock_$$case.log 2>&1 & \
	done; wait; \
	for case in $(XFB_CLOCK_CASES); do \
	  report=$(XFB_BUILD)/reports/clock/$$case.txt; \
	  if [ -s $$report ] && tail -n 1 $$report | grep -q "^CLOCK CHECK PASS"; then echo "$$case: pass"; \
	  else status=1; echo "$$case:"; grep -h "FAIL\|insertion\|skew\|worst" $$report 2>/dev/null | grep -v "^FAIL slew " || \
	    tail -n 5 $(XFB_BUILD)/logs/clock_$$case.log; fi; \
	done; exit $$status

# The same check on the repaired global route, with the router's parasitics,
# which read the tree about 50 ps later than the placement estimate did in
# run 18. It is a report for judging a tree before detailed routing.
clock-check-grt: $(call XFB_ODB,grt_repair2)
	@mkdir -p $(XFB_BUILD)/reports/clock_grt $(XFB_BUILD)/logs
	@status=0; for case in $(XFB_CLOCK_CASES); do \
	  XFB_CLOCK_MODE=$${case%-*} XFB_CLOCK_CORNER=$${case#*-} XFB_CHECK_ODB=$(call XFB_ODB,grt_repair2) \
	    XFB_CHECK_SPEF=global_route XFB_CLOCK_REPORT=$(XFB_BUILD)/reports/clock_grt/$$case.txt XFB_THREADS=2 \
	    $(OPENROAD) -no_init -no_splash -exit flow/clock_check.tcl > $(XFB_BUILD)/logs/clock_grt_$$case.log 2>&1 & \
	done; wait; \
	for case in $(XFB_CLOCK_CASES); do \
	  report=$(XFB_BUILD)/reports/clock_grt/$$case.txt; \
	  if [ -s $$report ] && tail -n 1 $$report | grep -q "^CLOCK CHECK PASS"; then echo "$$case: pass"; \
	  else status=1; echo "$$case:"; grep -h "FAIL\|insertion\|skew\|worst" $$report 2>/dev/null | grep -v "^FAIL slew " || \
	    tail -n 5 $(XFB_BUILD)/logs/clock_grt_$$case.log; fi; \
	done; exit $$status

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# CI stops at global placement with the chains stitched, in a build folder of
# its own because it places without the timing and routability loops. It
# fails on an unconstrained endpoint, a query that matches nothing, an illegal
# macro or an open supply, and then on the floorplan and scan targets.
XFB_CHECK_ODB ?= $(call XFB_ODB,scan_stitch)

ci-flow:
	$(MAKE) --no-print-directory ci-flow-checks XFB_BUILD=$(XFB_BUILD)/ci XFB_GPL_FAST=1

ci-flow-checks: $(call XFB_ODB,scan_stitch)
	$(call xfb_openroad,ci_checks,ci_checks_func,XFB_CI_MODE=func)
	$(call xfb_openroad,ci_checks,ci_checks_shift,XFB_CI_MODE=shift)
	grep -h "^ci_checks:" $(XFB_BUILD)/logs/ci_checks_func.log $(XFB_BUILD)/logs/ci_checks_shift.log
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	@mkdir -p $(XFB_BUILD)/logs $(XFB_BUILD)/reports
	@XFB_CHECK_ODB=$(XFB_CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit -threads $(XFB_THREADS) \
	  flow/check_floorplan.tcl > $(XFB_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  if [ -s $(XFB_BUILD)/reports/check_floorplan.txt ] && grep -q "^FLOORPLAN CHECK" $(XFB_BUILD)/logs/check_floorplan.log; then \
	    cat $(XFB_BUILD)/reports/check_floorplan.txt; \
	  else tail -n 20 $(XFB_BUILD)/logs/check_floorplan.log; echo "flow: check_floorplan did not finish"; status=1; fi; \
	  exit $$status

# The bad case must fail, so a pass is the error
check-floorplan-bad:
	@if $(MAKE) --no-print-directory check-floorplan XFB_SETTINGS=tests/cases/floorplan_bad_settings.tcl; then \
	  echo "flow: check_floorplan passed tests/cases/floorplan_bad_settings.tcl"; exit 1; \
	else echo "flow: check_floorplan rejected tests/cases/floorplan_bad_settings.tcl, as it must"; fi

ci-checks-bad: $(call XFB_ODB,scan_stitch)
	@if XFB_CI_SDC=tests/cases/floorplan_bad_constraints.sdc $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(XFB_THREADS) flow/ci_checks.tcl > $(XFB_BUILD)/logs/ci_checks_bad.log 2>&1; then \
	  echo "flow: ci_checks passed tests/cases/floorplan_bad_constraints.sdc"; exit 1; \
	elif ! grep -q "^FAIL  sdc: get_ports" $(XFB_BUILD)/logs/ci_checks_bad.log; then \
	  tail -n 20 $(XFB_BUILD)/logs/ci_checks_bad.log; echo "flow: ci_checks failed for another reason"; exit 1; \
	else grep "^FAIL" $(XFB_BUILD)/logs/ci_checks_bad.log; \
	  echo "flow: ci_checks rejected tests/cases/floorplan_bad_constraints.sdc, as it must"; fi

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
congestion: $(call XFB_ODB,detail_place)
	$(call xfb_openroad,congestion)

# Placement picture of a stage, detail_place unless XFB_IMAGE_STAGE says otherwise
XFB_IMAGE_STAGE ?= detail_place
image: $(call XFB_ODB,$(XFB_IMAGE_STAGE))
	$(call xfb_openroad,image,image,XFB_IMAGE_STAGE=$(XFB_IMAGE_STAGE))
	$(PYTHON_EXE) flow/image.py $(XFB_BUILD)/reports/$(XFB_IMAGE_STAGE).shapes $(XFB_BUILD)/reports/$(XFB_IMAGE_STAGE).png

clean-flow:
	rm -rf $(XFB_BUILD)
