# ----------------------------------------------------------------------------
# b0.mk : B0 hold and transition ECO on A0's routed database
# ----------------------------------------------------------------------------
# Included after flow.mk, whose kit, tool and A0 build variables it uses.

XFB_B0_BUILD ?= build/xfb_b0
XFB_B0_SDC   := constraints/xfb_b0_func.sdc constraints/xfb_b0_shift.sdc
XFB_B0_START := $(XFB_B0_BUILD)/a0_final.odb
XFB_B0_SPEF  := $(XFB_B0_BUILD)/a0_final.spef
XFB_B0_STAMP  = $(XFB_B0_BUILD)/stamps/$(1).sha

.PHONY: b0 b0-count b0-count-bad b0-signoff

b0: $(XFB_B0_BUILD)/final.gds

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------
# The ECO works on a copy, so that A0's database stays as A0's flow wrote it
$(XFB_B0_START): $(call XFB_ODB,final)
	mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

$(XFB_B0_SPEF): $(call XFB_ODB,final)
	mkdir -p $(@D)
	cp $(XFB_BUILD)/final.spef $@.new && mv $@.new $@

# ------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------
# As in flow.mk, a stage runs again when the content of its scripts,
# constraints or start database changes. The repair and the routing run in
# sessions of their own, because the repair needs the incremental global
# router, and ending that router on this change crashed. Shift hold is
# repaired in a second session under the shift constraints, on the
# functional repair's database.
$(XFB_B0_BUILD)/stamps/%.sha: xfb-force
	@mkdir -p $(@D)
	@cat $(filter-out xfb-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

XFB_B0_SCRIPTS := flow/settings_b0.tcl flow/route_access.tcl $(XFB_SCRIPTS) $(XFB_CTS_SETTINGS) $(XFB_ROUTE_SETTINGS)
$(call XFB_B0_STAMP,b0_eco): flow/b0_eco.tcl $(XFB_B0_SCRIPTS) $(XFB_SDC) $(XFB_B0_SDC) $(XFB_B0_START) $(XFB_B0_SPEF)
$(call XFB_B0_STAMP,b0_shift): flow/b0_shift.tcl $(XFB_B0_SCRIPTS) $(XFB_SDC) $(XFB_B0_SDC) $(XFB_B0_SPEF)
$(call XFB_B0_STAMP,b0_route): flow/b0_route.tcl $(XFB_B0_SCRIPTS)
$(call XFB_B0_STAMP,gds): b0.mk

# $(1) is the stage script, $(2) its environment
xfb_b0_openroad = mkdir -p $(XFB_B0_BUILD)/logs $(XFB_B0_BUILD)/reports && \
  XFB_BUILD=$(XFB_B0_BUILD) $(2) $(OPENROAD) -no_init -no_splash -exit -threads $(XFB_THREADS) \
    flow/$(1).tcl > $(XFB_B0_BUILD)/logs/$(1).log 2>&1 || \
  { tail -n 40 $(XFB_B0_BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(XFB_B0_BUILD)/logs/$(1).log"; exit 1; }

# Both modes at SS, TT and FF, a session each side by side (about 9 GB each);
# $(1) names the report, $(2) and $(3) are the database and its SPEF
xfb_b0_timing = status=0; for mode in func shift; do \
    XFB_BUILD=$(XFB_B0_BUILD) XFB_B0_TIMING_MODE=$$mode XFB_B0_TIMING_ODB=$(2) XFB_B0_TIMING_SPEF=$(3) \
    XFB_B0_TIMING_REPORT=$(XFB_B0_BUILD)/reports/b0_$(1)_$$mode.txt \
    $(OPENROAD) -no_init -no_splash -exit -threads $(XFB_THREADS) flow/b0_timing.tcl \
    > $(XFB_B0_BUILD)/logs/b0_timing_$(1)_$$mode.log 2>&1 & \
  done; for job in $$(jobs -p); do wait $$job || status=1; done; \
  for mode in func shift; do sed -n 2,5p $(XFB_B0_BUILD)/reports/b0_$(1)_$$mode.txt; done; exit $$status

$(XFB_B0_BUILD)/b0_func.odb: $(XFB_B0_START) $(XFB_B0_SPEF) $(call XFB_B0_STAMP,b0_eco)
	mkdir -p $(XFB_B0_BUILD)/logs $(XFB_B0_BUILD)/reports
	$(call xfb_b0_timing,before,$(XFB_B0_START),$(XFB_B0_SPEF))
	$(call xfb_b0_openroad,b0_eco,XFB_B0_START=$(XFB_B0_START) XFB_B0_START_SPEF=$(XFB_B0_SPEF))
	grep "^b0_eco:" $(XFB_B0_BUILD)/logs/b0_eco.log

$(XFB_B0_BUILD)/b0_eco.odb: $(XFB_B0_BUILD)/b0_func.odb $(XFB_B0_SPEF) $(call XFB_B0_STAMP,b0_shift)
	$(call xfb_b0_openroad,b0_shift,XFB_B0_START_SPEF=$(XFB_B0_SPEF))
	grep "^b0_shift:" $(XFB_B0_BUILD)/logs/b0_shift.log

# The detailed router allocates from many threads, hence jemalloc
$(XFB_B0_BUILD)/final.odb: $(XFB_B0_BUILD)/b0_eco.odb $(call XFB_B0_STAMP,b0_route)
	$(call xfb_b0_openroad,b0_route,$(xfb_env_detail_route))
	$(call xfb_b0_timing,after,$(XFB_B0_BUILD)/final.odb,$(XFB_B0_BUILD)/final.spef)

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------
# Streamed as A0's is, with the technology file next to B0's DEF
$(XFB_B0_BUILD)/final.gds: $(XFB_B0_BUILD)/final.odb $(call XFB_B0_STAMP,gds)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(XFB_B0_BUILD)/klayout.lyt --lef-files $(XFB_TECH_LEF) $(XFB_CELL_LEFS) $(XFB_MACRO_LEFS) \
	  --reference-dir $(XFB_B0_BUILD) > $(XFB_B0_BUILD)/logs/klayout_tech.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(XFB_TOP) -rd in_def=$(XFB_B0_BUILD)/final.def \
	  -rd in_files="$(XFB_CELL_GDS)" -rd seal_file="" -rd out_file=$(basename $@).new.gds \
	  -rd tech_file=$(XFB_B0_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(XFB_B0_BUILD)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(XFB_B0_BUILD)/logs/gds.log; echo "flow: b0 gds failed"; exit 1; }
	mv $(basename $@).new.gds $@

# ------------------------------------------------------------------
# Change budget
# ------------------------------------------------------------------
# Cells added and moved against 2% of A0's cells, by name, master and place
xfb_b0_count = XFB_B0_COUNT_BEFORE=$(XFB_B0_START) XFB_B0_COUNT_AFTER=$(1) XFB_B0_COUNT_REPORT=$(2) \
  $(OPENROAD) -no_init -no_splash -exit flow/b0_count.tcl

b0-count: $(XFB_B0_BUILD)/final.odb
	@mkdir -p $(XFB_B0_BUILD)/logs $(XFB_B0_BUILD)/reports
	@$(call xfb_b0_count,$(XFB_B0_BUILD)/final.odb,$(XFB_B0_BUILD)/reports/b0_count.txt) \
	  > $(XFB_B0_BUILD)/logs/b0_count.log 2>&1; status=$$?; \
	  if grep -q "^B0 COUNT" $(XFB_B0_BUILD)/logs/b0_count.log; then sed -n 1,9p $(XFB_B0_BUILD)/reports/b0_count.txt; \
	  else tail -n 20 $(XFB_B0_BUILD)/logs/b0_count.log; status=1; fi; \
	  grep "^B0 COUNT" $(XFB_B0_BUILD)/logs/b0_count.log; exit $$status

# A copy of A0 with cells added, moved, resized and removed one beyond the
# budget must fail, with each class counted as it was made, so a pass or a
# failure for another reason is the error
XFB_B0_BAD := $(XFB_B0_BUILD)/count_bad

b0-count-bad: $(XFB_B0_START)
	@mkdir -p $(XFB_B0_BUILD)/logs $(XFB_B0_BUILD)/reports
	@XFB_B0_COUNT_BEFORE=$(XFB_B0_START) XFB_B0_COUNT_BAD=$(XFB_B0_BAD).odb XFB_B0_COUNT_EXPECTED=$(XFB_B0_BAD).expected.txt \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/b0_count_bad.tcl > $(XFB_B0_BUILD)/logs/b0_count_bad_input.log 2>&1 || \
	  { tail -n 20 $(XFB_B0_BUILD)/logs/b0_count_bad_input.log; echo "b0: bad input not written"; exit 1; }
	@grep "^b0_count_bad" $(XFB_B0_BUILD)/logs/b0_count_bad_input.log
	@if $(call xfb_b0_count,$(XFB_B0_BAD).odb,$(XFB_B0_BAD).txt) > $(XFB_B0_BUILD)/logs/b0_count_bad.log 2>&1; then \
	  rm -f $(XFB_B0_BAD).odb; cat $(XFB_B0_BUILD)/logs/b0_count_bad.log; echo "b0: count passed the bad input"; exit 1; \
	elif ! grep -q "^B0 COUNT FAIL" $(XFB_B0_BUILD)/logs/b0_count_bad.log; then \
	  rm -f $(XFB_B0_BAD).odb; tail -n 20 $(XFB_B0_BUILD)/logs/b0_count_bad.log; echo "b0: count failed for another reason"; exit 1; \
	elif ! sed -n 4,7p $(XFB_B0_BAD).txt | diff - $(XFB_B0_BAD).expected.txt; then \
	  rm -f $(XFB_B0_BAD).odb; echo "b0: count classed the bad input's changes wrongly"; exit 1; \
	else rm -f $(XFB_B0_BAD).odb; sed -n 4,9p $(XFB_B0_BAD).txt; grep "^B0 COUNT" $(XFB_B0_BUILD)/logs/b0_count_bad.log; \
	  echo "b0: count rejected the bad input, as it must"; fi

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
b0-signoff: $(XFB_B0_BUILD)/final.gds
	$(SIGNOFF) run signoff/xfb_b0.toml -j $(THREADS)
