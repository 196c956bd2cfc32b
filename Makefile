# ----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of Forsythia-XFB
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all ci ci-signoff signoff model help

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

ci: ci-signoff ci-flow

ci-signoff:
	$(SIGNOFF) run signoff/xfb.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function
