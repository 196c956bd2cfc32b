# ----------------------------------------------------------------------------
# own_checks.mk : scan shift, SLVT share and hold buffer checks
# ----------------------------------------------------------------------------
XFB_OWN_ODB  ?= $(XFB_BUILD)/final.odb
XFB_OWN_OUT  ?= $(XFB_BUILD)/own_checks
XFB_OWN_CASE := tests/cases/own_checks_bad_cells.tcl

.PHONY: own-checks own-checks-scan own-checks-cells own-checks-bad

own-checks: own-checks-scan own-checks-cells own-checks-bad

# Chains of the database, and a copy with one chain cut that must fail
own-checks-scan:
	XFB_SCAN_OUT=$(XFB_OWN_OUT)/scan_shift bash tests/scan_shift.sh $(XFB_OWN_ODB)

# $(1) is the log name and $(2) the environment
xfb_own_cells = mkdir -p $(XFB_OWN_OUT) && \
  $(2) XFB_OWN_ODB=$(XFB_OWN_ODB) $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/own_checks.tcl \
    > $(XFB_OWN_OUT)/$(1).log 2>&1

own-checks-cells:
	@$(call xfb_own_cells,cells); status=$$?; cat $(XFB_OWN_OUT)/cells.log; \
	  grep -q "^OWN CHECKS PASSED" $(XFB_OWN_OUT)/cells.log || status=1; exit $$status

# The same database altered by the bad case must fail on both limits, so a
# pass or a failure for another reason is the error
own-checks-bad:
	@if $(call xfb_own_cells,cells_bad,XFB_OWN_CASE=$(XFB_OWN_CASE)); then \
	  cat $(XFB_OWN_OUT)/cells_bad.log; echo "own_checks: passed $(XFB_OWN_CASE)"; exit 1; \
	elif ! grep -q "^FAIL  slvt:" $(XFB_OWN_OUT)/cells_bad.log || ! grep -q "^FAIL  hold: .* hold buffers of" $(XFB_OWN_OUT)/cells_bad.log; then \
	  tail -n 20 $(XFB_OWN_OUT)/cells_bad.log; echo "own_checks: failed for another reason on $(XFB_OWN_CASE)"; exit 1; \
	else grep "^FAIL" $(XFB_OWN_OUT)/cells_bad.log; \
	  echo "own_checks: rejected $(XFB_OWN_CASE), as it must"; fi
