MODEL_BUILD := $(BUILD)/model_py
MODEL_CASES := stagger_equal stagger_alternating stagger_ramp stagger_random stagger_neighbours_48 \
	velocity_plus5 velocity_minus5 velocity_profile vibration flat_seams drop_laggard drop_non_owner \
	drop_leader clock_stop_left clock_stop_right clock_stop_both drop_laggard_permanent position_drop \
	clock_stop_position bad_crc swaths_rgmii swaths_earliest

.PHONY: cases cubic-table model-test cases-check long-case long-model

test: model-test

cases:
	$(PYTHON) tests/gen_cases.py

cubic-table:
	$(PYTHON) model/cubic_table.py --svh rtl/core/cubic_table.svh

model-test: cases-check
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_model_table.py tests/unit/test_model_crc.py \
		tests/unit/test_model_receivers.py tests/unit/test_model_datapath.py tests/unit/test_model_position.py \
		tests/unit/test_model_compare.py

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(MODEL_BUILD)/cases > /dev/null
	for name in $(MODEL_CASES); do \
		diff -rq $(MODEL_BUILD)/cases/$$name tests/cases/$$name || \
			{ echo "tests/cases/$$name is out of date, run make cases"; exit 1; }; \
	done

long-case:
	$(PYTHON) tests/gen_cases.py --long --out $(MODEL_BUILD)/long

long-model: long-case
	$(PYTHON) model/emulate_run.py $(MODEL_BUILD)/long/long_plus5 $(MODEL_BUILD)/long/run
	$(PYTHON) scripts/compare_run.py $(MODEL_BUILD)/long/long_plus5 $(MODEL_BUILD)/long/run
