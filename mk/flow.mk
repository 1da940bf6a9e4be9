FULL_BUILD := $(BUILD)/full
CORE_BUILD := $(BUILD)/core
# the first seed is the committed one and the next three are counted, the last two only shown; on netlist Z20
# seeds 6, 2 and 4 meet every clock and seed 6 has the most margin (Z14 committed seed 1, Z8 to Z13 seed 3,
# release 1.0 seed 4 of netlist Z5)
FULL_SEEDS := 6 1 3 2 4 5
# release stops a seed on a missed clock; quick routes it anyway and writes its picture and bitstream
FULL_MODE ?= release
FULL_NETLIST := $(FULL_BUILD)/line_assembler.json
FLOW_HOST := rtl/host/host_pkg.sv $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/host_*.sv)))
FLOW_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/io/*.sv rtl/core/*.sv rtl/core/*.svh rtl/top/*.sv)) $(FLOW_HOST)
FLOW_LINT_SOURCES := $(sort $(wildcard sim/ecp5/*.v rtl/lib/*.sv)) $(FLOW_HOST) \
	$(sort $(wildcard rtl/core/*.sv rtl/top/*.sv)) $(filter-out rtl/io/ioring_top.sv,$(sort $(wildcard rtl/io/*.sv)))
CORE_UNITS := lane_framer tx_side swath_buffer regbank
CORE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4

# a testbench passes only with its closing line and no failure; a missing line is a failure
core_passed = grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(1) || { echo "$(1): no passing result line"; exit 1; }

.PHONY: lint synth pack-check pack-quick full ooc-core unit-core unit-buffer unit-tx unit-regbank flow-check regbank-proof

test: unit-core flow-check

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl/core flow/lint.vlt $(FLOW_LINT_SOURCES) \
		--top-module line_assembler_top

synth: $(FULL_NETLIST)

$(FULL_NETLIST): $(FLOW_RTL) flow/synth.tcl flow/map_ecp5.ys flow/cells/carry_map.v flow/carry_trim.py \
		flow/cells/dp16kd_blackbox.sv
	mkdir -p $(FULL_BUILD)
	SYNTH_OUT=$(FULL_BUILD) yosys -m slang -q -l $(FULL_BUILD)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/carry_trim.py $(FULL_BUILD)/line_assembler.synth.json $@
	$(PYTHON) flow/utilisation.py $(FULL_BUILD)/synth_stat.txt

# nextpnr packs the netlist with the floorplan, and the packed cells are held to the area budget
pack-check: $(FULL_NETLIST)
	rm -f $(FULL_BUILD)/pack.log
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/line_assembler.lpf --pre-pack flow/floorplan.py \
		--json $(FULL_NETLIST) --pack-only -q -l $(FULL_BUILD)/pack.log
	$(PYTHON) flow/pack_check.py $(FULL_BUILD)/pack.log

pack-quick: $(FULL_NETLIST)
	flow/pnr.sh quick 1 $(FULL_NETLIST) $(FULL_BUILD)/quick

# the runs go side by side because nextpnr uses one core
# each seed gets the routed crossing check and its bitstream's SHA-256; the timing table judges every seed on its
# clocks, hold, crossing check and bitstream, and passes when the committed seed and one of the three counted
# seeds meet them all
full: $(FULL_NETLIST)
	for seed in $(FULL_SEEDS); do \
		flow/pnr.sh $(FULL_MODE) $$seed $(FULL_NETLIST) $(FULL_BUILD)/seed$$seed > $(FULL_BUILD)/seed$$seed.out 2>&1 & \
	done; wait
	for seed in $(FULL_SEEDS); do \
		rm -f $(FULL_BUILD)/seed$$seed/line_assembler.sha256; \
		$(call crossings_routed,$(FULL_BUILD)/seed$$seed/report.json,$(FULL_BUILD)/seed$$seed) \
			> $(FULL_BUILD)/seed$$seed/crossing.txt 2>&1; \
		if [ -f $(FULL_BUILD)/seed$$seed/line_assembler.bit ]; then \
			sha256sum $(FULL_BUILD)/seed$$seed/line_assembler.bit > $(FULL_BUILD)/seed$$seed/line_assembler.sha256; fi; \
	done
	$(PYTHON) flow/timing_table.py --committed $(FULL_BUILD)/seed$(firstword $(FULL_SEEDS)) \
		--table $(FULL_BUILD)/timing.txt $(foreach seed,$(wordlist 2,$(words $(FULL_SEEDS)),$(FULL_SEEDS)),$(FULL_BUILD)/seed$(seed))

ooc-core:
	mkdir -p $(CORE_BUILD)
	pids=; for unit in $(CORE_UNITS); do \
		flow/ooc/core_units.sh $$unit $(CORE_BUILD)/ooc/$$unit > $(CORE_BUILD)/ooc-$$unit.out 2>&1 & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(CORE_BUILD)/ooc-*.out; exit $$status

unit-core: unit-buffer unit-tx unit-regbank

flow-check:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/flow/test_flow_scripts.py tests/unit/flow/test_carry.py \
		tests/unit/flow/test_floorplan.py tests/unit/flow/test_pack_check.py

# Verilator's DFG pass leaves the buffer's ready outputs stale where the testbench reads them, so the
# buffer testbench is built without it
unit-buffer:
	mkdir -p $(CORE_BUILD)/unit
	$(CORE_VERILATOR) -fno-dfg --top-module swath_buffer_tb --Mdir $(CORE_BUILD)/unit/buffer -o swath_buffer_tb \
		rtl/lib/sync_bit.sv rtl/lib/sync_gray.sv rtl/lib/reset_bridge.sv rtl/lib/reset_copy.sv rtl/core/swath_buffer_bank.sv \
		rtl/core/swath_buffer_segment.sv rtl/core/swath_buffer.sv rtl/core/lane_framer.sv rtl/core/tx_side.sv \
		tests/unit/buffer/swath_buffer_tb.sv > $(CORE_BUILD)/unit/buffer.build.log 2>&1
	$(CORE_BUILD)/unit/buffer/swath_buffer_tb | tee $(CORE_BUILD)/unit/buffer.log
	@$(call core_passed,$(CORE_BUILD)/unit/buffer.log)

unit-tx:
	mkdir -p $(CORE_BUILD)/unit
	iverilog -g2012 -o $(CORE_BUILD)/unit/tx.vvp rtl/lib/reset_copy.sv rtl/core/lane_framer.sv rtl/core/tx_side.sv \
		tests/unit/tx/tx_side_tb.sv 2> $(CORE_BUILD)/unit/tx.build.log
	vvp -n $(CORE_BUILD)/unit/tx.vvp | tee $(CORE_BUILD)/unit/tx.log
	@$(call core_passed,$(CORE_BUILD)/unit/tx.log)

unit-regbank:
	mkdir -p $(CORE_BUILD)/unit
	iverilog -g2012 -o $(CORE_BUILD)/unit/regbank.vvp rtl/lib/sync_bit.sv rtl/lib/reset_bridge.sv rtl/lib/reset_copy.sv \
		rtl/lib/sync_handshake.sv rtl/core/counter_unit.sv rtl/core/regbank.sv tests/unit/regbank/regbank_tb.sv \
		2> $(CORE_BUILD)/unit/regbank.build.log
	vvp -n $(CORE_BUILD)/unit/regbank.vvp | tee $(CORE_BUILD)/unit/regbank.log
	@$(call core_passed,$(CORE_BUILD)/unit/regbank.log)
	sby -f -d $(CORE_BUILD)/unit/regbank_small tests/unit/regbank/regbank_bound.sby small > /dev/null
	grep -q '^PASS ' $(CORE_BUILD)/unit/regbank_small/status
	-sby -f -d $(CORE_BUILD)/unit/regbank_small_tight tests/unit/regbank/regbank_bound.sby small_tight > /dev/null
	grep -q '^FAIL ' $(CORE_BUILD)/unit/regbank_small_tight/status

# the full-size proof of the register access bound (a k-induction of a few seconds) and its failing twin, outside CI
regbank-proof:
	mkdir -p $(CORE_BUILD)/unit
	sby -f -d $(CORE_BUILD)/unit/regbank_full tests/unit/regbank/regbank_bound.sby full > $(CORE_BUILD)/unit/regbank_full.log
	grep -q '^PASS ' $(CORE_BUILD)/unit/regbank_full/status
	-sby -f -d $(CORE_BUILD)/unit/regbank_full_tight tests/unit/regbank/regbank_bound.sby full_tight \
		> $(CORE_BUILD)/unit/regbank_full_tight.log
	grep -q '^FAIL ' $(CORE_BUILD)/unit/regbank_full_tight/status
