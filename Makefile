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
	$(PYTHON) -m pytest -q tests

# sign-off groups on the RTL
bench: build
	signoff run $(CONFIG) --only lock,design,bench

-include model/murphi/model.mk
-include flow/flow.mk

# checks of every landing
PLACED_GP = build/flow/results/asap7/mebsuta_cra/base/3_3_place_gp.odb

ci: build
	$(PYTHON) -m pytest -q tests
	signoff run $(CONFIG) --only lock,design,bench
	$(MAKE) global_place
	signoff run $(CONFIG) --early $(PLACED_GP)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_GP)

.PHONY: help test bench ci
