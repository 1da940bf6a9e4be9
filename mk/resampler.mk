RESAMPLER_BUILD := $(BUILD)/resampler
RESAMPLER_SOURCES := rtl/core/resampler.sv $(filter-out rtl/core/resampler.sv,$(sort $(wildcard rtl/core/resampler_*.sv))) \
	rtl/lib/dsp_multiply.sv
RESAMPLER_LINT := verilator --lint-only -Wall -Irtl/core
RESAMPLER_SEEDS := 1 2 3 4

# a run passes when its closing line reports no failure and at least one pass
RESAMPLER_VERDICT = grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: unit-resampler lint-resampler unit-resampler-planted ooc-resampler
test: unit-resampler
lint: lint-resampler

lint-resampler:
	$(RESAMPLER_LINT) --top-module resampler $(RESAMPLER_SOURCES)
	$(RESAMPLER_LINT) --top-module seam_store rtl/core/seam_store.sv

unit-resampler: lint-resampler
	mkdir -p $(RESAMPLER_BUILD)
	$(PYTHON) tests/unit/resampler/run_unit.py --build $(RESAMPLER_BUILD)/unit > $(RESAMPLER_BUILD)/unit.log 2>&1; \
	    cat $(RESAMPLER_BUILD)/unit.log
	tail -n 1 $(RESAMPLER_BUILD)/unit.log | $(RESAMPLER_VERDICT)

# each case must catch its own planted fault, applied to a copy of the sources in the build folder
unit-resampler-planted:
	mkdir -p $(RESAMPLER_BUILD)
	$(PYTHON) tests/unit/resampler/run_unit.py --faults --build $(RESAMPLER_BUILD)/unit > $(RESAMPLER_BUILD)/planted.log 2>&1; \
	    cat $(RESAMPLER_BUILD)/planted.log
	tail -n 1 $(RESAMPLER_BUILD)/planted.log | $(RESAMPLER_VERDICT)

# out-of-context place and route at 150 MHz on four seeds, side by side, outside CI
ooc-resampler:
	mkdir -p $(RESAMPLER_BUILD)/ooc
	$(foreach seed,$(RESAMPLER_SEEDS),SEED=$(seed) flow/ooc/resampler.sh $(RESAMPLER_BUILD)/ooc/seed$(seed) \
	    > $(RESAMPLER_BUILD)/ooc/seed$(seed).txt 2>&1 &) wait
	cd $(RESAMPLER_BUILD)/ooc && for seed in $(RESAMPLER_SEEDS); do \
	    grep -E '^resampler ' seed$$seed.txt | sed "s/^/seed $$seed /"; done
	cd $(RESAMPLER_BUILD)/ooc && for seed in $(RESAMPLER_SEEDS); do \
	    grep -q '^resampler cells: ' seed$$seed.txt || { echo "seed $$seed gave no figures"; exit 1; }; done
	! grep -q MISSED $(RESAMPLER_BUILD)/ooc/seed*.txt
