# Own simulation checks, included by the top-level Makefile

CHECKS_BUILD ?= build/checks

.PHONY: check-divider check-divider-fault check-xprop check-xprop-fault

# Divided-clock edges against the generated-clock definitions
check-divider:
	python3 tests/divider/run_divider.py --build $(CHECKS_BUILD)/divider

# Broken divider, which must fail with a short phase
check-divider-fault:
	@mkdir -p $(CHECKS_BUILD)
	@python3 tests/divider/run_divider.py --fault --build $(CHECKS_BUILD)/divider_fault 2>&1 \
	  | tee $(CHECKS_BUILD)/divider_fault.log; status=$${PIPESTATUS[0]}; \
	if [ "$$status" = 1 ] && grep -q "shorter than nominal" $(CHECKS_BUILD)/divider_fault.log; then \
	  echo "check-divider-fault: PASS (the broken divider was caught)"; \
	else \
	  echo "check-divider-fault: FAIL (exit status $$status, expected 1 and a phase shorter than nominal)"; \
	  exit 1; \
	fi

# Control outputs of the whole top after the power-up sequence
check-xprop:
	python3 tests/xcheck/run_xcheck.py --build $(CHECKS_BUILD)/xcheck

# mgmt_ack without its reset value, which must be reported unknown
check-xprop-fault:
	@mkdir -p $(CHECKS_BUILD)
	@python3 tests/xcheck/run_xcheck.py --fault --build $(CHECKS_BUILD)/xcheck_fault 2>&1 \
	  | tee $(CHECKS_BUILD)/xcheck_fault.log; status=$${PIPESTATUS[0]}; \
	if [ "$$status" = 1 ] && grep -q "unknown output mgmt_ack " $(CHECKS_BUILD)/xcheck_fault.log; then \
	  echo "check-xprop-fault: PASS (the missing reset was caught)"; \
	else \
	  echo "check-xprop-fault: FAIL (exit status $$status, expected 1 and mgmt_ack unknown)"; \
	  exit 1; \
	fi
