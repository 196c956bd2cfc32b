# ----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of Forsythia-XFB
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all ci ci-signoff ci-xcheck ci-latency signoff model help

all: place

help:
	@echo "make ci         CI subset: lock, design, bench, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make place      synthesis to detailed placement"
	@echo "make signoff    every level from a clean checkout, sign-off and the own checks"
	@echo "make model      protocol models (outside CI)"

include flow.mk
-include model.mk

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

ci: ci-signoff ci-flow ci-early ci-xcheck ci-latency

ci-signoff:
	$(SIGNOFF) run signoff/xfb.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function

# Constraints and taps on the database that CI placed
ci-early: ci-flow
	$(SIGNOFF) run signoff/xfb.toml --early $(BUILD)/xfb/ci/scan_stitch.odb -j $(THREADS) --out $(BUILD)/signoff/ci-early

# Four-state simulation: no control output unknown after reset
ci-xcheck:
	bash tests/xcheck.sh

# The bench's latency check, seen to fail under a bound one below the worst
ci-latency:
	bash tests/latency_bad.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The flow ends at detailed placement for now, so the whole run reports the
# routed database, GDS and netlists as missing; those rows stand in
# signoff/pending.
signoff: place ci-xcheck
	$(SIGNOFF) run signoff/xfb.toml -j $(THREADS)
