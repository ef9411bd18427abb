# Sign-off run and the project's own sign-off scripts, included by the top-level Makefile

SIGNOFF_CHECKS_BUILD ?= build/checks/signoff
CHECK_STAGE ?= final
PORT_SIGNOFF_OUT ?= build/signoff/port
TOP_SIGNOFF_OUT ?= build/signoff/top
SIGNOFF_SCRIPTS := tests/signoff

# Inputs of the scripts at the final stage: the sign-off run's database,
# netlist and parasitics where it wrote them, else the flow's own.
# CHECK_STAGE=placed takes the placed databases, with parasitics estimated
# from placement and ideal clocks, to try the scripts before routing.
signed = $(and $(wildcard $(1)/layout/final.odb),$(wildcard $(1)/layout/final.v),$(wildcard $(1)/parasitics/SS.spef),$(wildcard $(1)/parasitics/FF.spef))
ifeq ($(CHECK_STAGE),placed)
CHECK_ESTIMATED := 1
CHECK_PORT_DB ?= $(PORT)/6_place.odb
CHECK_TOP_DB ?= $(TOP)/6_place.odb
CHECK_PORT_NETLIST ?= $(SIGNOFF_CHECKS_BUILD)/extract/rgr_port/final.v
CHECK_PORT_SPEF ?= $(SIGNOFF_CHECKS_BUILD)/extract/rgr_port/final.spef
CHECK_TOP_NETLIST ?= $(SIGNOFF_CHECKS_BUILD)/extract/rgr_top/final.v
CHECK_TOP_SPEF ?= $(SIGNOFF_CHECKS_BUILD)/extract/rgr_top/final.spef
else
CHECK_PORT_DB ?= $(if $(call signed,$(PORT_SIGNOFF_OUT)),$(PORT_SIGNOFF_OUT)/layout/final.odb,$(PORT)/final.odb)
CHECK_PORT_NETLIST ?= $(if $(call signed,$(PORT_SIGNOFF_OUT)),$(PORT_SIGNOFF_OUT)/layout/final.v,$(PORT)/final.v)
CHECK_PORT_SPEF ?= $(if $(call signed,$(PORT_SIGNOFF_OUT)),$(PORT_SIGNOFF_OUT)/parasitics/{corner}.spef,$(PORT)/final.spef)
CHECK_TOP_DB ?= $(if $(call signed,$(TOP_SIGNOFF_OUT)),$(TOP_SIGNOFF_OUT)/layout/final.odb,$(TOP)/final.odb)
CHECK_TOP_NETLIST ?= $(if $(call signed,$(TOP_SIGNOFF_OUT)),$(TOP_SIGNOFF_OUT)/layout/final.v,$(TOP)/final.v)
CHECK_TOP_SPEF ?= $(if $(call signed,$(TOP_SIGNOFF_OUT)),$(TOP_SIGNOFF_OUT)/parasitics/{corner}.spef,$(TOP)/final.spef)
endif

.PHONY: signoff signoff-checks signoff-faults check-extract check-crossings check-crossings-fault check-flat check-flat-fault check-measured check-measured-fault

# Netlist and parasitics of a placed database, again whenever the database is newer
# The databases are not prerequisites, so that a check never starts the flow.
EXTRACT = CHECK_THREADS=1 openroad -no_init -no_splash -threads 1 -exit $(SIGNOFF_SCRIPTS)/extract.tcl
check-extract:
ifeq ($(CHECK_STAGE),placed)
	@for level in rgr_port rgr_top; do \
	  database=$$([ $$level = rgr_port ] && echo $(CHECK_PORT_DB) || echo $(CHECK_TOP_DB)); \
	  out=$(SIGNOFF_CHECKS_BUILD)/extract/$$level; \
	  if [ ! -f $$out/final.spef ] || [ $$database -nt $$out/final.spef ] || [ $(SIGNOFF_SCRIPTS)/extract.tcl -nt $$out/final.spef ]; then \
	    mkdir -p $$out; \
	    echo "extract: $$level from $$database"; \
	    CHECK_LEVEL=$$level CHECK_DB=$$database CHECK_OUT=$$out $(EXTRACT) > $$out/extract.log 2>&1 || { tail -n 20 $$out/extract.log; exit 1; }; \
	  fi; \
	done
endif

# Every path between clk_core, clk_half and clk_port at both levels
CROSSINGS = python3 $(SIGNOFF_SCRIPTS)/crossings.py
crossing_parasitics = $(if $(CHECK_ESTIMATED),--placed,--parasitics '$(1)')
check-crossings:
	@status=0; \
	$(CROSSINGS) --level rgr_port --db $(CHECK_PORT_DB) $(call crossing_parasitics,$(CHECK_PORT_SPEF)) --out $(SIGNOFF_CHECKS_BUILD)/crossings || status=1; \
	$(CROSSINGS) --level rgr_top --db $(CHECK_TOP_DB) $(call crossing_parasitics,$(CHECK_TOP_SPEF)) --out $(SIGNOFF_CHECKS_BUILD)/crossings || status=1; \
	exit $$status

# The partition with clk_port 1 ns late, which must fail on hold
check-crossings-fault:
	@mkdir -p $(SIGNOFF_CHECKS_BUILD)/crossings_fault
	@$(CROSSINGS) --level rgr_port --db $(CHECK_PORT_DB) $(call crossing_parasitics,$(CHECK_PORT_SPEF)) \
	  --extra-sdc tests/cases/late_port_clock.sdc --out $(SIGNOFF_CHECKS_BUILD)/crossings_fault \
	  > $(SIGNOFF_CHECKS_BUILD)/crossings_fault/run.log 2>&1; status=$$?; \
	grep -A3 "^verdict" $(SIGNOFF_CHECKS_BUILD)/crossings_fault/run.log; \
	if [ "$$status" = 1 ] && grep -q "negative hold slack" $(SIGNOFF_CHECKS_BUILD)/crossings_fault/run.log; then \
	  echo "check-crossings-fault: PASS (the late clock was caught)"; \
	else \
	  echo "check-crossings-fault: FAIL (exit status $$status, expected 1 and negative hold slack)"; \
	  exit 1; \
	fi

# Flat timing of the top with every partition copy
FLAT = python3 $(SIGNOFF_SCRIPTS)/flat.py $(if $(CHECK_ESTIMATED),--ideal) \
  --top-netlist $(CHECK_TOP_NETLIST) --top-parasitics '$(CHECK_TOP_SPEF)' --port-parasitics '$(CHECK_PORT_SPEF)'
check-flat: check-extract
	$(FLAT) --port-netlist $(CHECK_PORT_NETLIST) --out $(SIGNOFF_CHECKS_BUILD)/flat

# The partition's synthesized netlist against its layout's parasitics, which must fail
check-flat-fault: check-extract
	@mkdir -p $(SIGNOFF_CHECKS_BUILD)/flat_fault
	@$(FLAT) --port-netlist $(PORT)/1_synth.v --out $(SIGNOFF_CHECKS_BUILD)/flat_fault \
	  > $(SIGNOFF_CHECKS_BUILD)/flat_fault/run.log 2>&1; status=$$?; \
	grep -A3 "^verdict" $(SIGNOFF_CHECKS_BUILD)/flat_fault/run.log; \
	if [ "$$status" = 1 ] && grep -q "loaded drivers without parasitics" $(SIGNOFF_CHECKS_BUILD)/flat_fault/run.log; then \
	  echo "check-flat-fault: PASS (the stale netlist was caught)"; \
	else \
	  echo "check-flat-fault: FAIL (exit status $$status, expected 1 and loaded drivers without parasitics)"; \
	  exit 1; \
	fi

# Targets that signoff does not measure; the clock arrivals come from check-flat
MEASURED = python3 $(SIGNOFF_SCRIPTS)/targets.py --latency $(SIGNOFF_CHECKS_BUILD)/flat/SS.latency.tsv \
  --port-signoff $(PORT_SIGNOFF_OUT) --top-signoff $(TOP_SIGNOFF_OUT)
check-measured:
	$(MEASURED) --port-db $(CHECK_PORT_DB) --top-db $(CHECK_TOP_DB) --out $(SIGNOFF_CHECKS_BUILD)/targets

# A top with one channel too wide and a pin out of order, and sign-off IR
# results whose drops add up to more than the limit, which must all fail
MEASURED_FAULT = python3 $(SIGNOFF_SCRIPTS)/targets.py --latency $(SIGNOFF_CHECKS_BUILD)/flat/SS.latency.tsv \
  --port-signoff tests/cases/ir_share/port --top-signoff tests/cases/ir_share/top
check-measured-fault:
	@mkdir -p $(SIGNOFF_CHECKS_BUILD)/targets_fault
	@CHECK_DB=$(CHECK_TOP_DB) CHECK_OUT=$(SIGNOFF_CHECKS_BUILD)/targets_fault/rgr_top.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/misplaced_top.tcl > $(SIGNOFF_CHECKS_BUILD)/targets_fault/case.log 2>&1 \
	  || (tail -n 20 $(SIGNOFF_CHECKS_BUILD)/targets_fault/case.log; exit 1)
	@$(MEASURED_FAULT) --top-db $(SIGNOFF_CHECKS_BUILD)/targets_fault/rgr_top.odb --out $(SIGNOFF_CHECKS_BUILD)/targets_fault \
	  > $(SIGNOFF_CHECKS_BUILD)/targets_fault/run.log 2>&1; status=$$?; \
	grep "plain channel\|pin order\|drop, top" $(SIGNOFF_CHECKS_BUILD)/targets_fault/run.log | grep -v "failed:"; \
	if [ "$$status" = 1 ] && grep -q "widest plain channel.*FAIL" $(SIGNOFF_CHECKS_BUILD)/targets_fault/run.log \
	  && grep -q "south pin order.*FAIL" $(SIGNOFF_CHECKS_BUILD)/targets_fault/run.log \
	  && grep -q "VDD drop, top at partitions plus partition.*FAIL" $(SIGNOFF_CHECKS_BUILD)/targets_fault/run.log; then \
	  echo "check-measured-fault: PASS (the wide channel, the misplaced pin and the added drops were caught)"; \
	else \
	  echo "check-measured-fault: FAIL (exit status $$status, expected 1, a wide channel, a pin out of order and a drop over 3%)"; \
	  exit 1; \
	fi

# The project's own scripts, each run even when one before it fails
# The scan shift simulation runs on the databases of the same stage.
SIGNOFF_SCAN_STAGE := $(if $(filter placed,$(CHECK_STAGE)),6_place,final)

# Each script on its bad input, each run even when one before it fails
# Take the scan database as it stands (-o), so that the fault runs never
# start the flow. A missing database fails the scan fault run.
signoff-faults:
	@status=0; \
	for target in check-crossings-fault check-flat-fault check-measured-fault check-scan-fault check-divider-fault check-xprop-fault; do \
	  echo "signoff-faults: $$target"; \
	  $(MAKE) --no-print-directory $$target SCAN_STAGE=$(SIGNOFF_SCAN_STAGE) -o $(PORT)/$(SIGNOFF_SCAN_STAGE).odb \
	    || { status=1; echo "signoff-faults: $$target failed"; }; \
	done; \
	exit $$status

signoff-checks:
	@mkdir -p $(SIGNOFF_CHECKS_BUILD)
	@rm -f $(SIGNOFF_CHECKS_BUILD)/crossings/*.summary $(SIGNOFF_CHECKS_BUILD)/flat/flat.summary $(SIGNOFF_CHECKS_BUILD)/targets/targets.summary
	@status=0; \
	for target in check-crossings check-flat check-measured check-scan-port check-scan-top check-divider check-xprop; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target SCAN_STAGE=$(SIGNOFF_SCAN_STAGE) || { status=1; echo "signoff: $$target failed"; }; \
	done; \
	cat $(SIGNOFF_CHECKS_BUILD)/crossings/*.summary $(SIGNOFF_CHECKS_BUILD)/flat/flat.summary $(SIGNOFF_CHECKS_BUILD)/targets/targets.summary \
	  > $(SIGNOFF_CHECKS_BUILD)/signoff.txt 2>/dev/null; \
	cat $(SIGNOFF_CHECKS_BUILD)/signoff.txt; \
	exit $$status

# Full sign-off, outside CI: the partition to GDS and through signoff, then
# the top, then the scripts. Each step runs in a make of its own, so that the
# scripts find the sign-off runs' outputs, and every step runs even when one
# before it fails.
signoff:
	@status=0; \
	for target in final-port gds-port signoff-port final-top gds-top signoff-top signoff-checks; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "signoff: $$target failed"; }; \
	done; \
	for run in $(PORT_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT); do \
	  python3 -c "import json, sys; print(sys.argv[1], 'SIGNOFF', json.load(open(sys.argv[1] + '/report.json'))['verdict'])" $$run \
	    2>/dev/null || echo "$$run: no sign-off report"; \
	done; \
	exit $$status
