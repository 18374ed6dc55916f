# Mebsuta-CRA build and check targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/mebsuta_cra.toml
PYTHON ?= python3

help:
	@echo "make ci        checks run on every landing (the README's test command)"
	@echo "make test      model tests and unit testbenches"
	@echo "make bench     sign-off's design and bench checks on the RTL"
	@echo "make model     Murphi model check of the protocol (outside CI)"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   every level from RTL to GDS, then every check"

build:
	mkdir -p build

# model and unit tests
test: build
	$(PYTHON) -m pytest -q tests --ignore=tests/netlist

# sign-off groups on the RTL
bench: build
	signoff run $(CONFIG) --only lock,design,bench

-include model/murphi/model.mk
-include flow/flow.mk

# checks of every landing
# The bench runs beside synthesis and placement, and both must pass.
PLACED_GP = build/flow/results/asap7/mebsuta_cra/base/3_3_place_gp.odb

ci: build
	$(PYTHON) -m pytest -q tests --ignore=tests/netlist
	rm -f build/ci_bench.status
	( signoff run $(CONFIG) --only lock,design,bench,mutants -j 6 --out build/signoff/ci_bench > build/ci_bench.log 2>&1; \
	  echo $$? > build/ci_bench.status ) & \
	$(MAKE) global_place && \
	$(PYTHON) -m pytest -q tests/netlist && \
	signoff run $(CONFIG) --early $(PLACED_GP) && \
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(dir $(PLACED_GP))2_1_floorplan.odb --placed $(PLACED_GP); \
	status=$$?; wait; cat build/ci_bench.log; \
	test $$status -eq 0 && test "$$(cat build/ci_bench.status)" = 0

.PHONY: help test bench ci
