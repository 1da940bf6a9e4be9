CROSSINGS_BUILD := $(BUILD)/crossings
CROSSING_CHECK := $(PYTHON) scripts/crossing_check.py

# routed-delay check of a place-and-route result: $(call crossings_routed,REPORT_JSON,OUTPUT_FOLDER)
crossings_routed = $(CROSSING_CHECK) routed --report $(1) --summary $(2)/crossings_routed.tsv

.PHONY: crossings crossings-table crossings-routed crossings-unit

test: crossings-unit

crossings-unit:
	$(PYTHON) tests/unit/test_crossing_check.py

crossings:
	mkdir -p $(CROSSINGS_BUILD)
	$(CROSSING_CHECK) rst --out $(CROSSINGS_BUILD)/crossings_table.rst
	cmp -s $(CROSSINGS_BUILD)/crossings_table.rst doc/crossings_table.rst || \
		{ echo "doc/crossings_table.rst is out of date, run make crossings-table"; exit 1; }
	$(CROSSING_CHECK) elaborate --out $(CROSSINGS_BUILD)/elaborated.json
	$(CROSSING_CHECK) structural --netlist $(CROSSINGS_BUILD)/elaborated.json --listing $(CROSSINGS_BUILD)/crossings.tsv

crossings-table:
	$(CROSSING_CHECK) rst --out doc/crossings_table.rst

CROSSINGS_REPORT ?= $(BUILD)/full/seed$(firstword $(FULL_SEEDS))/report.json

crossings-routed:
	mkdir -p $(CROSSINGS_BUILD)
	$(call crossings_routed,$(CROSSINGS_REPORT),$(CROSSINGS_BUILD))
