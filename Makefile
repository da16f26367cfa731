SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF := signoff run signoff/fsc_chip.toml -j $(THREADS)

.PHONY: all ci model-test bench bench-only mutants early floorplan-check signoff rtl-alone clean

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# CHECKS RUN IN CI
model-test:
	python3 model/fsc_model.py --self-test

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-only:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

early: build/flow/4_1_gpl.odb
	$(SIGNOFF) --early build/flow/4_1_gpl.odb --out build/signoff/early

floorplan-check: build/flow/4_1_gpl.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

ci: model-test bench bench-predictors ci-flow early floorplan-check

# FULL SIGN-OFF
# Rebuilds every stage from the RTL to the GDS and the hand-off views, then runs the sign-off
# command and the own checks. Both run even if one fails, so every miss is listed.
signoff: gds views
	status=0; \
	$(SIGNOFF) --out build/signoff/fsc_chip || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The sign-off command's rtl check run on its own, with nothing else in the same run; a quick
# look at the RTL against the final netlist while working. Not part of make signoff.
# It fails unless the command exits 0 and prints its rtl check as passed.
rtl-alone:
	mkdir -p build/signoff; set -o pipefail; \
	$(SIGNOFF) --only rtl --out build/signoff/rtl 2>&1 | tee build/signoff/rtl.log; \
	grep -q '^PASS  rtl ' build/signoff/rtl.log

clean:
	rm -rf build/flow build/signoff
