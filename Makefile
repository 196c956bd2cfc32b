# ----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of Forsythia-XFB
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all ci ci-signoff ci-xcheck ci-latency latency-five latency-lag signoff b0-trial model help

all: place

help:
	@echo "make ci         CI subset: lock, design, bench, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make place      synthesis to detailed placement"
	@echo "make route      clock tree, routing, fill, GDS and the hand-off views"
	@echo "make signoff    every result from a clean checkout to GDS, the own checks, B0 trial and sign-off"
	@echo "make model      protocol models (outside CI)"

include flow.mk
-include model.mk

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

ci: ci-signoff ci-flow ci-early ci-xcheck ci-latency

ci-signoff:
	$(SIGNOFF) run signoff/xfb.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci-function

# Constraints and taps on the database that CI placed
ci-early: ci-flow
	$(SIGNOFF) run signoff/xfb.toml --early $(BUILD)/xfb/ci/scan_stitch.odb -j $(THREADS) --out $(BUILD)/signoff/ci-early

# Four-state simulation: no control output unknown after reset
ci-xcheck:
	bash tests/xcheck.sh

# The bench's latency check, seen to fail under a bound one below the worst
ci-latency:
	bash tests/latency_bad.sh

# Five lines from one cycle against the latency bound: a listed miss, which
# fails until the queue takes the fifth line within 12 cycles
latency-five:
	bash tests/latency_five.sh

# Lines behind cycles that take two packer steps at the full input rate, and
# five lines one cycle after such a cycle: a listed miss, which fails while
# each such cycle delays every later line by one more cycle
latency-lag:
	bash tests/latency_lag.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Every result from a clean checkout: A0's flow to GDS and its views, the
# supply feed and the own checks, then B0's ECO on a copy of A0's database
# with its budget count and views, and both whole sign-off runs. Each step
# runs even when one before it fails, and the target fails if any did.
XFB_SIGNOFF_STEPS    := power-sources clock-check own-checks ci-xcheck ci-latency latency-five latency-lag
XFB_B0_SIGNOFF_STEPS := b0 b0-count b0-count-bad views-b0

signoff: route
	@status=0; for step in $(XFB_SIGNOFF_STEPS) $(XFB_B0_SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "== $$step failed"; }; \
	done; \
	$(SIGNOFF) run signoff/xfb.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/xfb_b0.toml -j $(THREADS) || status=1; exit $$status

# B0's hold and transition margins on the A0 routed database
b0-trial: $(XFB_BUILD)/final.odb
	XFB_CHECK_ODB=$(XFB_BUILD)/final.odb XFB_CHECK_SPEF=$(XFB_BUILD)/final.spef \
	  XFB_B0_REPORT=$(XFB_BUILD)/reports/b0_trial.txt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/b0_trial.tcl > $(XFB_BUILD)/logs/b0_trial.log 2>&1 || \
	  { tail -n 20 $(XFB_BUILD)/logs/b0_trial.log; echo "flow: b0_trial failed"; exit 1; }
	cat $(XFB_BUILD)/reports/b0_trial.txt

include own_checks.mk
include reports.mk
include b0.mk
include snapshot.mk
