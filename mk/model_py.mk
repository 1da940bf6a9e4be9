MODEL_BUILD := $(BUILD)/model_py
MODEL_CASES := stagger_equal stagger_alternating stagger_ramp stagger_random stagger_neighbours_48 \
	velocity_plus5 velocity_minus5 velocity_profile vibration flat_seams drop_laggard drop_non_owner \
	drop_leader clock_stop_left clock_stop_right clock_stop_both drop_laggard_permanent position_drop \
	position_drop_slew_limit clock_stop_position bad_crc bad_columns bad_columns_swaths swaths_rgmii swaths_earliest \
	swath_origin_latency swaths_grid_latency position_drop_origin position_relock_second_start \
	position_relock_at_start position_relock_at_start_latency swath_start_latency_window drop_relock_latency \
	swath_start_latency_fill swath_start_relock_hold

.PHONY: cases cubic-table model-test cases-check cubic-table-check long-case long-model

test: model-test

cases:
	$(PYTHON) tests/gen_cases.py

cubic-table:
	$(PYTHON) model/cubic_table.py --svh rtl/core/cubic_table.svh

model-test: cases-check cubic-table-check
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_model_table.py tests/unit/test_model_crc.py \
		tests/unit/test_model_receivers.py tests/unit/test_model_datapath.py tests/unit/test_model_position.py \
		tests/unit/test_model_bad_columns.py tests/unit/test_model_compare.py

# SLEW_LIMIT of the register bank comes from the row time of the model's register layer
cubic-table-check:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/cubic_table.py --svh $(MODEL_BUILD)/cubic_table.svh
	cmp -s $(MODEL_BUILD)/cubic_table.svh rtl/core/cubic_table.svh || \
		{ echo "rtl/core/cubic_table.svh is out of date, run make cubic-table"; exit 1; }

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
