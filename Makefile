# Merganser-RGR build

SHELL := /bin/bash
THREADS ?= 4
RATE_SEEDS ?= 2000
export FLOW_THREADS := $(THREADS)

.PHONY: all test ci bench model signoff clean-build rate-seeds
all: place-port place-top

include flow/flow.mk
-include model/model.mk
include tests/checks.mk
-include tests/scan/scan.mk
-include tests/signoff/signoff.mk

# Reference model tests
test-model:
	python3 -m pytest -q tests

# Testbench, coverage and mutants through the sign-off command
bench:
	signoff run signoff/rgr_top.toml --only lock,design,bench -v

# Throughput floors over RATE_SEEDS seeds of each case, outside CI
rate-seeds:
	signoff run signoff/rgr_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/rates
	python3 tests/rates/rate_seeds.py build/signoff/rates/bench/obj/bench --jobs $(THREADS) --seeds $(RATE_SEEDS)

# Checks that CI runs on every landing
ci: test-model ci-function ci-flow ci-early

ci-function:
	signoff run signoff/rgr_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_top
	signoff run signoff/rgr_port.toml -j $(THREADS) --only lock,design --out build/signoff/ci_port

ci-flow: flow-ci check-targets check-targets-fault

# Floorplan and scan targets of the placed partition
TARGET_CHECK = FLOW_LEVEL=rgr_port openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/target_checks.tcl
check-targets: flow-ci
	FLOW_CHECK_DB=$(FLOW_BUILD)/rgr_port/5_gplace.odb $(TARGET_CHECK)

# The same checks on the floorplan database, before scan and placement, must fail
check-targets-fault: flow-ci
	@echo "checks: the floorplan database must fail the target checks"
	@if FLOW_CHECK_DB=$(FLOW_BUILD)/rgr_port/2_floorplan.odb $(TARGET_CHECK) > $(FLOW_BUILD)/rgr_port/logs/target_fault.log 2>&1; then echo "target checks passed a bad input"; exit 1; fi
	@grep -q "flops are not scan flops" $(FLOW_BUILD)/rgr_port/logs/target_fault.log
	@echo "checks: the bad input failed as expected"

ci-early: flow-ci build/flow/rgr_top/1_synth.v
	signoff run signoff/rgr_port.toml -j $(THREADS) --early build/flow/rgr_port/5_gplace.odb --out build/signoff/early_port
	signoff run signoff/rgr_top.toml -j $(THREADS) --early build/flow/rgr_top/1_synth.v --out build/signoff/early_top
