# ----------------------------------------------------------------------------
# views.mk : hand-off views of a routed build folder
# ----------------------------------------------------------------------------
# Included by flow.mk. The views read only the files named here, never a stage
# of the flow, so the same rules serve the A0 flow's folder and the B0 ECO's.

STA ?= sta

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
XFB_STEPPING      ?= A0
XFB_VIEWS         ?= $(XFB_BUILD)/views
XFB_VIEWS_ODB     ?= $(XFB_BUILD)/final.odb
XFB_VIEWS_GDS     ?= $(XFB_BUILD)/final.gds
XFB_VIEWS_NETLIST ?= $(XFB_BUILD)/final.v
XFB_VIEWS_PINS    ?= $(XFB_BUILD)/$(XFB_TOP).pins
XFB_VIEWS_IR      ?= build/signoff/$(notdir $(XFB_BUILD))-ir
XFB_VIEWS_SIGNOFF ?= signoff/$(notdir $(XFB_BUILD)).toml

XFB_VIEW_CORNERS := slow typ fast
XFB_VIEWS_SDC    := $(wildcard constraints/*.sdc)
XFB_VIEW_MODES   := func shift

# A corner's own extraction where the build folder has one. The kit's
# extraction rules hold a single process corner, so one final.spef otherwise
# serves all three, as in sign-off.
xfb_views_spef = $(firstword $(wildcard $(XFB_BUILD)/final_$(1).spef) $(XFB_BUILD)/final.spef)

# The stepping's SDC of each mode is constraints/NAME_MODE.sdc. B0's files
# source A0's and add its hold uncertainty and data transition.
XFB_VIEWS_SDC_NAME ?= xfb

xfb_views_env = XFB_VIEWS=$(XFB_VIEWS) XFB_VIEWS_ODB=$(XFB_VIEWS_ODB) XFB_VIEWS_PINS=$(XFB_VIEWS_PINS) \
  XFB_STEPPING=$(XFB_STEPPING) XFB_VIEWS_SDC_NAME=$(XFB_VIEWS_SDC_NAME)

# ------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------
XFB_VIEWS_TIMING := $(foreach mode,$(XFB_VIEW_MODES),$(foreach corner,$(XFB_VIEW_CORNERS),timing/$(mode)_$(corner).txt))
XFB_VIEWS_FILES  := xfb.odb xfb.gds xfb.lef xfb.pins xfb.v \
                    $(foreach corner,$(XFB_VIEW_CORNERS),xfb_$(corner).lib xfb_$(corner).spef) \
                    $(foreach mode,$(XFB_VIEW_MODES),xfb_$(mode).sdc) \
                    $(XFB_VIEWS_TIMING) timing/summary.txt ir/summary.txt

.PHONY: views views-b0 views-write views-ir views-check views-check-bad

views: views-check views-check-bad

# B0's folder from its ECO stage, with A0's pin file, which B0 must keep
views-b0:
	$(MAKE) --no-print-directory views XFB_BUILD=$(or $(XFB_B0_BUILD),build/xfb_b0) XFB_STEPPING=B0 XFB_VIEWS_SDC_NAME=xfb_b0 \
	  XFB_VIEWS_PINS=build/xfb/$(XFB_TOP).pins

views-write: $(addprefix $(XFB_VIEWS)/,$(filter-out ir/summary.txt,$(XFB_VIEWS_FILES))) views-ir
	@grep -h "^views: .* written in" $(XFB_BUILD)/logs/views_*.log
	@ls -l $(addprefix $(XFB_VIEWS)/,$(XFB_VIEWS_FILES))

# ------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------
# A copy is written only when its content differs, so that the views made
# from it keep their date when the source is written again unchanged
xfb_views_copy = @test -s $(1) || { echo "views: $(1) is missing or empty"; exit 1; }; \
  mkdir -p $(@D); cmp -s $(1) $@ || cp $(1) $@

$(XFB_VIEWS)/xfb.odb: xfb-force
	$(call xfb_views_copy,$(XFB_VIEWS_ODB))

$(XFB_VIEWS)/xfb.gds: xfb-force
	$(call xfb_views_copy,$(XFB_VIEWS_GDS))

$(XFB_VIEWS)/xfb.v: xfb-force
	$(call xfb_views_copy,$(XFB_VIEWS_NETLIST))

$(foreach corner,$(XFB_VIEW_CORNERS),$(eval $(XFB_VIEWS)/xfb_$(corner).spef: xfb-force ; \
  $$(call xfb_views_copy,$(call xfb_views_spef,$(corner)))))

# The model SDC drops set_driving_cell, because the model writer adds the
# clock port's driving cell to every arc
$(XFB_VIEWS)/model_sdc/$(XFB_VIEWS_SDC_NAME)_func.sdc: $(XFB_VIEWS_SDC)
	mkdir -p $(@D)
	for sdc in $(XFB_VIEWS_SDC); do grep -v '^[[:space:]]*set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); done
	! grep -n set_driving_cell $(@D)/*.sdc

# ------------------------------------------------------------------
# Abstract and timing models
# ------------------------------------------------------------------
# The pin file's copy keeps its source's date, so it is dated anew here
$(XFB_VIEWS)/xfb.lef $(XFB_VIEWS)/xfb.pins &: $(XFB_VIEWS)/xfb.odb $(XFB_VIEWS_PINS) flow/views.tcl
	$(call xfb_openroad,views,views_abstract,$(xfb_views_env) XFB_VIEW=abstract)
	touch $(XFB_VIEWS)/xfb.pins

# Each corner in an OpenROAD session of its own
$(XFB_VIEWS)/xfb_%.lib: $(XFB_VIEWS)/xfb_%.spef $(XFB_VIEWS)/xfb.odb $(XFB_VIEWS)/model_sdc/$(XFB_VIEWS_SDC_NAME)_func.sdc flow/views.tcl
	$(call xfb_openroad,views,views_model_$*,$(xfb_views_env) XFB_VIEW=model XFB_VIEW_CORNER=$*)

# ------------------------------------------------------------------
# Timing reports and SDC
# ------------------------------------------------------------------
# A session for each mode and corner; the slow one writes the mode's SDC
define xfb_views_timing_rule
$(XFB_VIEWS)/timing/$(1)_$(2).txt $(if $(filter slow,$(2)),$(XFB_VIEWS)/xfb_$(1).sdc) &: \
    $(XFB_VIEWS)/xfb_$(2).spef $(XFB_VIEWS)/xfb.odb $(XFB_VIEWS_SDC) flow/views.tcl
	$$(call xfb_openroad,views,views_$(1)_$(2),$$(xfb_views_env) XFB_VIEW=timing XFB_VIEW_MODE=$(1) \
	  XFB_VIEW_CORNER=$(2) XFB_VIEWS_SPEF=$(call xfb_views_spef,$(2)))
endef
$(foreach mode,$(XFB_VIEW_MODES),$(foreach corner,$(XFB_VIEW_CORNERS), \
  $(eval $(call xfb_views_timing_rule,$(mode),$(corner)))))

$(XFB_VIEWS)/timing/summary.txt: $(addprefix $(XFB_VIEWS)/,$(XFB_VIEWS_TIMING))
	{ echo "Generated by views.mk from the timing reports of $(XFB_STEPPING), $(XFB_VIEWS_ODB)"; \
	  grep -h "^summary " $^ | awk 'NR == 1 || $$2 != "mode"'; } > $@
	cat $@

# ------------------------------------------------------------------
# IR reports
# ------------------------------------------------------------------
# Gathered from a sign-off run of this database (signoff run --only ir), which
# the views do not start. A run on another database counts as missing.
views-ir: $(XFB_VIEWS)/xfb.odb
	@rm -rf $(XFB_VIEWS)/ir; mkdir -p $(XFB_VIEWS)/ir
	@summary=$(XFB_VIEWS)/ir/summary.txt; report=$(XFB_VIEWS_IR)/report.json; reason=""; \
	echo "Generated by views.mk from $(XFB_VIEWS_IR), a run of signoff --only ir" > $$summary; \
	if [ ! -s $$report ]; then reason="no sign-off IR run in $(XFB_VIEWS_IR)"; \
	elif ! grep -q "$$(sha256sum $< | cut -c1-64)" $$report; then reason="$(XFB_VIEWS_IR) was run on another database"; \
	elif [ ! -s $(XFB_VIEWS_IR)/ir/VDD.log ] || [ ! -s $(XFB_VIEWS_IR)/ir/VSS.log ]; then reason="$(XFB_VIEWS_IR) has no report of each rail"; fi; \
	if [ -n "$$reason" ]; then \
	  echo "MISSING  $$reason; it is made by: signoff run $(XFB_VIEWS_SIGNOFF) --only ir --out $(XFB_VIEWS_IR)" >> $$summary; \
	else \
	  cp $$report $(XFB_VIEWS_IR)/ir/VDD.log $(XFB_VIEWS_IR)/ir/VSS.log $(XFB_VIEWS)/ir/; \
	  cp $(XFB_VIEWS_IR)/ir/*.voltage.csv $(XFB_VIEWS)/ir/ 2>/dev/null; \
	  printf "%-4s %10s %9s %9s %9s\n" rail "power (W)" "drop (V)" "drop (%)" "mean (V)" >> $$summary; \
	  for rail in VDD VSS; do \
	    awk -v rail=$$rail -F': *' '/^Total power/{p=$$2} /^Worstcase IR drop/{d=$$2} /^Percentage drop/{q=$$2} /^Average IR drop/{a=$$2} \
	      END{printf "%-4s %10.4f %9.4f %9.2f %9.4f\n", rail, p, d, q, a}' $(XFB_VIEWS_IR)/ir/$$rail.log >> $$summary; \
	  done; \
	fi; cat $$summary

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# Every file present and not empty, each model named for its corner and read
# back in OpenSTA under a probe of the block, with the clock to output of two
# ports compared between the slow and the fast model, and the abstract's pins
# against the pin file
xfb_views_check = XFB_VIEW=check XFB_VIEWS=$(1) XFB_VIEWS_FILES="$(XFB_VIEWS_FILES)" \
  $(STA) -no_init -no_splash -exit flow/views.tcl > $(XFB_BUILD)/logs/$(2).log 2>&1

views-check: views-write
	@$(call xfb_views_check,$(XFB_VIEWS),views_check); status=$$?; \
	  grep "^views:\|^FAIL\|^OPEN\|^VIEWS\|^Error" $(XFB_BUILD)/logs/views_check.log; \
	  tail -n 1 $(XFB_BUILD)/logs/views_check.log | grep -q "^VIEWS CHECK PASS" || status=1; exit $$status

# A copy of the set with the slow model as the fast one, two pins of the
# abstract swapped and an empty SPEF must give each failure below, so a pass
# or a missing failure is the error
XFB_VIEWS_BAD := $(XFB_VIEWS)_bad
xfb_views_bad_failures := "^FAIL  clock to output" "^FAIL  library xfb_fast.lib: named xfb_slow" \
  "^FAIL  pin order" "^FAIL  empty: xfb_typ.spef"

views-check-bad: views-write
	@rm -rf $(XFB_VIEWS_BAD); mkdir -p $(XFB_VIEWS_BAD)/timing $(XFB_VIEWS_BAD)/ir
	@for name in $(XFB_VIEWS_FILES); do ln -s $(abspath $(XFB_VIEWS))/$$name $(XFB_VIEWS_BAD)/$$name; done
	@rm $(XFB_VIEWS_BAD)/xfb_fast.lib $(XFB_VIEWS_BAD)/xfb.lef $(XFB_VIEWS_BAD)/xfb_typ.spef
	@ln -s $(abspath $(XFB_VIEWS))/xfb_slow.lib $(XFB_VIEWS_BAD)/xfb_fast.lib
	@touch $(XFB_VIEWS_BAD)/xfb_typ.spef
	@sed -e 's/^  PIN ing_valid\[0\]$$/  PIN ing_valid[1]/; t; s/^  PIN ing_valid\[1\]$$/  PIN ing_valid[0]/' \
	  $(XFB_VIEWS)/xfb.lef > $(XFB_VIEWS_BAD)/xfb.lef
	@if $(call xfb_views_check,$(XFB_VIEWS_BAD),views_check_bad); then \
	  cat $(XFB_BUILD)/logs/views_check_bad.log; echo "views: check passed a bad set"; exit 1; fi; \
	status=0; for failure in $(xfb_views_bad_failures); do \
	  grep -q "$$failure" $(XFB_BUILD)/logs/views_check_bad.log || { echo "views: no $$failure"; status=1; }; \
	done; grep "^FAIL\|^VIEWS" $(XFB_BUILD)/logs/views_check_bad.log; \
	if [ $$status = 0 ]; then echo "views: check rejected the bad set on each fault, as it must"; \
	else tail -n 20 $(XFB_BUILD)/logs/views_check_bad.log; echo "views: check missed a fault of the bad set"; fi; exit $$status
