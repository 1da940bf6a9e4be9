PINCHECK := $(PYTHON) scripts/pincheck.py
HANDOFF_PINS := $(PYTHON) scripts/handoff_pins.py

.PHONY: pincheck pinplan-tables handoff-pins ioring

test: pincheck

pincheck:
	mkdir -p $(BUILD)/pins
	$(PINCHECK) --rst $(BUILD)/pins/pinplan_tables.rst
	cmp -s $(BUILD)/pins/pinplan_tables.rst doc/pinplan_tables.rst || \
		{ echo "doc/pinplan_tables.rst is out of date, run make pinplan-tables"; exit 1; }
	rm -f $(BUILD)/pins/handoff_pins.rst
	$(HANDOFF_PINS) --output $(BUILD)/pins/handoff_pins.rst
	cmp -s $(BUILD)/pins/handoff_pins.rst doc/handoff_pins.rst || \
		{ echo "doc/handoff_pins.rst is out of date, run make handoff-pins"; exit 1; }
	$(PYTHON) tests/unit/test_pincheck.py
	$(PYTHON) tests/unit/test_handoff_pins.py
	$(PYTHON) tests/unit/test_check_ring.py

pinplan-tables:
	$(PINCHECK) --rst doc/pinplan_tables.rst

handoff-pins:
	$(HANDOFF_PINS) --output doc/handoff_pins.rst

ioring:
	flow/ioring/run.sh $(BUILD)/ioring
