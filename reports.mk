# ----------------------------------------------------------------------------
# reports.mk : reports for finding causes; none of them is a check
# ----------------------------------------------------------------------------
# Included after flow.mk, whose build variables it uses.
.PHONY: clock-pins clock-pins-grt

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
