# Mebsuta-CRA build and check targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/mebsuta_cra.toml
PYTHON ?= python3

help:
	@echo "make ci        checks run on every landing (the README's test command)"
	@echo "make test      model tests and unit testbenches"
	@echo "make bench     sign-off's design and bench checks on the RTL"
	@echo "make workload-seeds  the bench's workload and line-rate runs on many seeds and depths"
	@echo "make model     Murphi model check of the protocol (outside CI)"
	@echo "make model-messages  message model runs alone"
	@echo "make place     flow through detailed placement"
	@echo "make sizes     cells, flops and area of each unit (synthesis with the units kept)"
	@echo "make signoff   every level from RTL to GDS, then every check"
	@echo "make handoff   the top level's views of a run's final database, each read back (HANDOFF_FROM=build folder)"

build:
	mkdir -p build

# model and unit tests
test: build
	$(PYTHON) -m pytest -q tests --ignore=tests/netlist

# sign-off groups on the RTL
bench: build
	signoff run $(CONFIG) --only lock,design,bench

# sustained throughput beyond the bench's own seed
workload-seeds: build
	$(PYTHON) scripts/workload_seeds.py

-include model/murphi/model.mk
-include flow/flow.mk
include flow/handoff/handoff.mk

# every stage to GDS, the whole sign-off and the project's own checks
signoff: build
	bash scripts/signoff_all.sh

# checks of every landing
ci: build
	bash scripts/ci_checks.sh

.PHONY: help test bench workload-seeds ci signoff
