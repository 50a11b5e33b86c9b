# ===========================================================================
# Makefile  Build, test and implementation targets
# ===========================================================================
SHELL  := /bin/bash
PYTHON ?= python3
SEEDS  ?= 1 2 3 4

.PHONY: test lint model-test prim-test unit-test tb-smoke synth pack \
        full crossings hold pnr ooc-fit trial-io multiboot netlist coverage resolution clean

# ---------------------------------------------------------------------------
# CI test command
# ---------------------------------------------------------------------------
test:
	scripts/run_checks.sh

lint:
	scripts/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

prim-test:
	tests/prim/run.sh

unit-test:
	tb/fit/run.sh
	tb/link/run.sh
	tb/core/run.sh
	tb/flash/run.sh
	tb/arbiter/run.sh

tb-smoke:
	tb/top/run.sh smoke build/vectors/smoke real

synth:
	flow/synth.sh

pack: synth
	PACK_ONLY=1 flow/pnr.sh

# ---------------------------------------------------------------------------
# Full-size runs, outside CI
# ---------------------------------------------------------------------------
full:
	SEEDS="$(SEEDS)" flow/full.sh

crossings:
	$(PYTHON) scripts/check_crossings.py --signals $(foreach seed,$(SEEDS),build/pnr/seed$(seed)/report.json)

hold:
	$(PYTHON) scripts/check_hold.py $(foreach seed,$(SEEDS),build/pnr/seed$(seed)/routed.sdf)

pnr: synth
	flow/pnr.sh

ooc-fit:
	flow/ooc_fit.sh

trial-io:
	flow/trial_io.sh

multiboot:
	flow/multiboot.sh

netlist:
	tb/netlist/run.sh

coverage:
	scripts/coverage.sh

resolution:
	PYTHONPATH=model $(PYTHON) -m ltf.resolution --candidates 100000 --seed 1 --out runs/model-resolution.md

clean:
	rm -rf build/*
