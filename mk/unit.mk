# unit testbenches of the clock-crossing library and the ECP5 primitive models

UNIT_DIR      := $(BUILD)/unit
UNIT_LIB      := $(sort $(wildcard rtl/lib/*.sv))
# the multiplier model is the netlist testbench's, as only the netlist uses it
UNIT_MODELS   := $(sort $(wildcard sim/ecp5/*.v)) tests/tb/netlist/mult18x18d.v
UNIT_CDC      := async_fifo async_fifo_staged sync_gray sync_gray_split sync_pulse sync_handshake
UNIT_ECP5     := ehxplll edge_clock delayf gddrx2_loopback gddrx1_capture mult18x18d
UNIT_CDC_AUX  := tests/unit/cdc/clock_source.sv
UNIT_ECP5_AUX := tests/unit/ecp5_models/clock_probe.sv tests/unit/ecp5_models/prbs_check.sv

# A run passes only if the simulator exits cleanly and the testbench printed
# its closing count with no failure.
define unit_run
	@echo "unit: $(1)"
	@$(2) > $(3) 2>&1; status=$$?; \
	  grep -E '^FAIL|^[0-9]+ passed, [0-9]+ failed' $(3); \
	  if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed' $(3); then \
	    echo "unit: $(1) failed, see $(3)"; exit 1; fi
endef

.PHONY: unit unit-tools unit-verilator unit-verilator-tools
.PRECIOUS: $(UNIT_DIR)/cdc/%.vvp $(UNIT_DIR)/ecp5/%.vvp

unit-tools:
	@for tool in iverilog vvp; do \
	  command -v $$tool > /dev/null || { echo "unit: $$tool not found"; exit 1; }; done

$(UNIT_DIR)/cdc/%.vvp: tests/unit/cdc/tb_%.sv $(UNIT_CDC_AUX) $(UNIT_LIB) | unit-tools
	@mkdir -p $(@D)
	iverilog -g2012 -DCDC_RANDOM_DELAY -Itests/unit/cdc -o $@ $(UNIT_LIB) $(UNIT_CDC_AUX) $<

$(UNIT_DIR)/ecp5/%.vvp: tests/unit/ecp5_models/tb_%.sv $(UNIT_ECP5_AUX) $(UNIT_MODELS) | unit-tools
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $(UNIT_MODELS) $(UNIT_ECP5_AUX) $<

# each crossing runs with the faster clock on either side
unit-cdc-%: $(UNIT_DIR)/cdc/%.vvp | unit-tools
	$(call unit_run,$*,vvp -n $< +seed=1,$(UNIT_DIR)/cdc/$*.log)
	$(call unit_run,$* swapped clocks,vvp -n $< +seed=2 +swap,$(UNIT_DIR)/cdc/$*_swap.log)

unit-ecp5-%: $(UNIT_DIR)/ecp5/%.vvp | unit-tools
	$(call unit_run,$*,vvp -n $<,$(UNIT_DIR)/ecp5/$*.log)

unit: $(addprefix unit-cdc-,$(UNIT_CDC)) $(addprefix unit-ecp5-,$(UNIT_ECP5))
	@cat $(foreach t,$(UNIT_CDC),$(UNIT_DIR)/cdc/$(t).log $(UNIT_DIR)/cdc/$(t)_swap.log) \
	     $(foreach t,$(UNIT_ECP5),$(UNIT_DIR)/ecp5/$(t).log) | \
	  awk '/^[0-9]+ passed, [0-9]+ failed/ {p += $$1; f += $$3} END {printf "unit: %d passed, %d failed\n", p, f; exit f != 0}'

# SOFT_RESET requests into clock_reset, with the ECP5 models
SOFT_RESET_RTL    := rtl/io/clock_reset.sv rtl/io/io_reset_sync.sv rtl/io/io_bit_sync.sv rtl/io/io_clock_monitor.sv
SOFT_RESET_MODELS := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: unit-soft-reset
test: unit-soft-reset

$(UNIT_DIR)/soft_reset/tb_soft_reset.vvp: tests/unit/cdc/tb_soft_reset.sv $(UNIT_CDC_AUX) $(SOFT_RESET_RTL) \
  $(SOFT_RESET_MODELS) | unit-tools
	@mkdir -p $(@D)
	iverilog -g2012 -Itests/unit/cdc -o $@ $(SOFT_RESET_MODELS) $(SOFT_RESET_RTL) $(UNIT_CDC_AUX) $<

unit-soft-reset: $(UNIT_DIR)/soft_reset/tb_soft_reset.vvp | unit-tools
	$(call unit_run,soft_reset,vvp -n $< +seed=1,$(UNIT_DIR)/soft_reset/seed1.log)
	$(call unit_run,soft_reset seed 2,vvp -n $< +seed=2,$(UNIT_DIR)/soft_reset/seed2.log)

# the primitive models under Verilator, outside the default unit run
unit-verilator-tools:
	@command -v verilator > /dev/null || { echo "unit: verilator not found"; exit 1; }

unit-verilator-%: tests/unit/ecp5_models/tb_%.sv $(UNIT_ECP5_AUX) $(UNIT_MODELS) | unit-verilator-tools
	@mkdir -p $(UNIT_DIR)/verilator/$*
	verilator --binary --timing -j 4 --top-module tb_$* -Mdir $(UNIT_DIR)/verilator/$* -o tb \
	  $(UNIT_MODELS) $(UNIT_ECP5_AUX) $< > $(UNIT_DIR)/verilator/$*/build.log 2>&1 || \
	  { cat $(UNIT_DIR)/verilator/$*/build.log; exit 1; }
	$(call unit_run,$* in Verilator,$(UNIT_DIR)/verilator/$*/tb,$(UNIT_DIR)/verilator/$*/run.log)

unit-verilator: $(addprefix unit-verilator-,$(UNIT_ECP5))

# position interpolator: its testbench checked by its own reference of the arithmetic, and the out-of-context
# run of the position link and interpolator on four seeds, outside CI
POSITION_DIR     := $(BUILD)/position
POSITION_OOC     := $(BUILD)/ooc-position
POSITION_SOURCES := rtl/lib/dsp_multiply.sv rtl/core/pos_mac.sv rtl/core/pos_convert.sv rtl/core/pos_interp.sv
POSITION_SEEDS   := 1 2 3 4

.PHONY: unit-position ooc-position
test: unit-position

unit-position: | unit-tools
	@mkdir -p $(POSITION_DIR)
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module pos_interp $(POSITION_SOURCES)
	iverilog -g2012 -Wall -Wno-timescale -o $(POSITION_DIR)/tb_pos_interp.vvp $(POSITION_SOURCES) \
	  tests/unit/position/tb_pos_interp.sv
	cd $(POSITION_DIR) && rm -f pos_interp_trace.txt && vvp -n tb_pos_interp.vvp > tb_pos_interp.log
	cd $(POSITION_DIR) && $(PYTHON) $(CURDIR)/tests/unit/position/pos_interp_check.py pos_interp_trace.txt \
	  > pos_interp_check.log; tail -n 5 pos_interp_check.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(POSITION_DIR)/pos_interp_check.log || \
	  { echo "unit-position failed, see $(POSITION_DIR)/pos_interp_check.log"; exit 1; }

ooc-position:
	@rm -rf $(POSITION_OOC)
	@mkdir -p $(POSITION_OOC)
	$(foreach unit,pos_link pos_interp,$(foreach seed,$(POSITION_SEEDS),SEED=$(seed) flow/ooc/position.sh $(unit) \
	  $(POSITION_OOC)/$(unit)_seed$(seed) > $(POSITION_OOC)/$(unit)_seed$(seed).txt 2>&1 &)) wait
	cat $(POSITION_OOC)/*_seed*.txt
	$(PYTHON) flow/ooc/position_summary.py $(POSITION_OOC) $(POSITION_SEEDS)
	! grep -q MISSED $(POSITION_OOC)/*_seed*.txt
