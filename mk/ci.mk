FAULT_WORK := $(BUILD)/faults
FAULT_CASES := stagger_alternating vibration drop_non_owner reset_tx_left position_drop

.PHONY: ci faults fault-sim

ci: lint test crossings sim-ci pack-check ioring faults

faults:
	rm -rf $(FAULT_WORK)
	mkdir -p $(FAULT_WORK)
	$(PYTHON) scripts/faults.py run --work $(FAULT_WORK)

# the check that a fault in the RTL must trip: the model comparison on a few short cases
fault-sim: $(BUILD)/sim/verilator/Vtb
	$(PYTHON) scripts/run_ci.py --sim $< --runs $(BUILD)/sim/fault_runs --jobs 4 --timeout $(SIM_TIMEOUT) \
		$(FAULT_CASES)

test: unit
