# ----------------------------------------------------------------------------
# reports.mk : reports for finding causes; none of them is a check
# ----------------------------------------------------------------------------
# Included after flow.mk, whose build variables it uses.
.PHONY: clock-pins clock-pins-grt pin-map drc-map

# Register clock pin slews at TT against the sign-off's 60 ps, grouped by
# their clock nets, on the routed database and on the second repair's
# global route
XFB_CLOCK_PIN_LIMIT ?= 60
xfb_clock_pins = @mkdir -p $(XFB_BUILD)/reports $(XFB_BUILD)/logs && \
  XFB_CLOCK_CORNER=typ XFB_CLOCK_PIN_LIMIT=$(XFB_CLOCK_PIN_LIMIT) XFB_CHECK_ODB=$(1) XFB_CHECK_SPEF=$(2) \
  XFB_CLOCK_PIN_REPORT=$(XFB_BUILD)/reports/$(3).txt \
  $(OPENROAD) -no_init -no_splash -exit flow/clock_pins.tcl > $(XFB_BUILD)/logs/$(3).log 2>&1 || \
  { tail -n 20 $(XFB_BUILD)/logs/$(3).log; echo "flow: clock_pins failed"; exit 1; }; \
  head -n 30 $(XFB_BUILD)/reports/$(3).txt

clock-pins: $(call XFB_ODB,final)
	$(call xfb_clock_pins,$(call XFB_ODB,final),$(XFB_BUILD)/final.spef,clock_pins)

clock-pins-grt: $(call XFB_ODB,grt_repair2)
	$(call xfb_clock_pins,$(call XFB_ODB,grt_repair2),global_route,clock_pins_grt)

# Where the detailed router's violations lie, against the signal pins and
# masters of each 10 um tile of the database that it routed
XFB_PIN_MAP_STAGE ?= grt_repair2
pin-map: $(call XFB_ODB,$(XFB_PIN_MAP_STAGE))
	@mkdir -p $(XFB_BUILD)/reports $(XFB_BUILD)/logs
	XFB_CHECK_ODB=$(call XFB_ODB,$(XFB_PIN_MAP_STAGE)) XFB_PIN_MAP=$(XFB_BUILD)/reports/pin_map.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/pin_map.tcl > $(XFB_BUILD)/logs/pin_map.log 2>&1 || \
	  { tail -n 20 $(XFB_BUILD)/logs/pin_map.log; echo "flow: pin_map failed"; exit 1; }
	@tail -n 1 $(XFB_BUILD)/logs/pin_map.log

drc-map: pin-map
	$(PYTHON_EXE) flow/drc_map.py $(XFB_BUILD)/reports/detail_route.drc.rpt $(XFB_BUILD)/reports/pin_map.txt \
	  > $(XFB_BUILD)/reports/drc_map.txt
	@cat $(XFB_BUILD)/reports/drc_map.txt
