RX_BUILD := $(BUILD)/rx
RX_LIB := $(sort $(wildcard rtl/lib/*.sv))
RX_UNITS := link_rx pos_rx link_rx_side counter_unit pos_link
RX_SOURCES_link_rx := rtl/core/link_rx.sv
RX_SOURCES_pos_rx := rtl/core/pos_rx.sv
RX_SOURCES_link_rx_side := $(RX_LIB) rtl/core/link_rx.sv rtl/core/link_rx_side.sv rtl/core/counter_unit.sv
RX_SOURCES_counter_unit := $(RX_LIB) rtl/core/counter_unit.sv
RX_SOURCES_pos_link := $(RX_LIB) rtl/core/pos_rx.sv rtl/core/pos_link.sv
# the side's testbench takes its words through resampler intakes
RX_TB_SOURCES_link_rx_side := rtl/core/resampler_intake.sv

# The library takes the domain resets as asynchronous resets and the core uses them as
# synchronous ones. Both are released synchronously by the reset layer, so the mixed use
# is waived.
RX_LINT := verilator --lint-only -Wall -Wno-SYNCASYNCNET

# a testbench passes when its closing line reports no failure and at least one pass
RX_VERDICT = grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: unit-rx lint-rx unit-rx-planted ooc-rx
test: unit-rx
lint: lint-rx

lint-rx:
	$(foreach unit,$(RX_UNITS),$(RX_LINT) --top-module $(unit) $(RX_SOURCES_$(unit)) &&) true

unit-rx: lint-rx
	mkdir -p $(RX_BUILD)
	$(foreach unit,$(RX_UNITS),iverilog -g2012 -Wall -Wno-timescale -DCDC_RANDOM_DELAY \
	    -o $(RX_BUILD)/tb_$(unit).vvp $(RX_SOURCES_$(unit)) $(RX_TB_SOURCES_$(unit)) tests/unit/rx/tb_$(unit).sv &&) true
	cd $(RX_BUILD) && for unit in link_rx pos_rx link_rx_side counter_unit pos_link; do \
	    vvp -n tb_$$unit.vvp > tb_$$unit.log || exit 1; tail -n 3 tb_$$unit.log; \
	done
	cd $(RX_BUILD) && for log in tb_link_rx tb_pos_rx tb_link_rx_side tb_counter_unit tb_pos_link; do \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log.log | tail -n 1 | $(RX_VERDICT) || \
	    { echo "$$log did not pass"; exit 1; }; done
	cd $(RX_BUILD) && cat tb_link_rx.log tb_pos_rx.log tb_link_rx_side.log tb_counter_unit.log tb_pos_link.log | \
	    awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3 } END { printf "unit-rx: %d passed, %d failed\n", p, f }'

# each testbench must catch its planted fault; the fault is applied to a copy in the build folder
RX_PLANT := $(RX_BUILD)/planted

unit-rx-planted:
	mkdir -p $(RX_PLANT)
	sed "s/good_run == 2'd2/good_run == 2'd1/" rtl/core/link_rx.sv > $(RX_PLANT)/link_rx.sv
	sed "s/miss_run == 2'd3/miss_run == 2'd2/" rtl/core/pos_rx.sv > $(RX_PLANT)/pos_rx.sv
	sed "s/assign counts\[b\]\[19:16\] = offset;/assign counts[b][19:16] = 4'd0;/" \
	    rtl/core/link_rx_side.sv > $(RX_PLANT)/link_rx_side.sv
	sed "s/difference <= latest - stored\[35:32\];/difference <= latest > stored[35:32] ? latest - stored[35:32] : 4'd0;/" \
	    rtl/core/counter_unit.sv > $(RX_PLANT)/counter_unit.sv
	sed "s/2'd0:    stat_data <= sample_count/2'd0:    stat_data <= error_count/" \
	    rtl/core/pos_link.sv > $(RX_PLANT)/pos_link.sv
	for file in link_rx pos_rx link_rx_side counter_unit pos_link; do \
	    ! cmp -s $(RX_PLANT)/$$file.sv rtl/core/$$file.sv || { echo "fault not planted in $$file"; exit 1; }; done
	iverilog -g2012 -Wno-timescale -o $(RX_PLANT)/tb_link_rx.vvp $(RX_PLANT)/link_rx.sv tests/unit/rx/tb_link_rx.sv
	iverilog -g2012 -Wno-timescale -o $(RX_PLANT)/tb_pos_rx.vvp $(RX_PLANT)/pos_rx.sv tests/unit/rx/tb_pos_rx.sv
	iverilog -g2012 -Wno-timescale -o $(RX_PLANT)/tb_link_rx_side.vvp $(RX_LIB) rtl/core/link_rx.sv \
	    $(RX_PLANT)/link_rx_side.sv rtl/core/counter_unit.sv $(RX_TB_SOURCES_link_rx_side) tests/unit/rx/tb_link_rx_side.sv
	iverilog -g2012 -Wno-timescale -o $(RX_PLANT)/tb_counter_unit.vvp $(RX_LIB) $(RX_PLANT)/counter_unit.sv \
	    tests/unit/rx/tb_counter_unit.sv
	iverilog -g2012 -Wno-timescale -o $(RX_PLANT)/tb_pos_link.vvp $(RX_LIB) rtl/core/pos_rx.sv \
	    $(RX_PLANT)/pos_link.sv tests/unit/rx/tb_pos_link.sv
	cd $(RX_PLANT) && for unit in link_rx pos_rx link_rx_side counter_unit pos_link; do \
	    vvp -n tb_$$unit.vvp > tb_$$unit.log; grep -E "^[0-9]+ passed" tb_$$unit.log; \
	    if grep -E '^[0-9]+ passed, [0-9]+ failed$$' tb_$$unit.log | tail -n 1 | $(RX_VERDICT); then \
	        echo "tb_$$unit missed its planted fault"; exit 1; fi; done
	@echo "unit-rx-planted: every planted fault was caught"

# out-of-context place and route of each unit on four seeds, side by side, outside CI
RX_SEEDS := 1 2 3 4

ooc-rx:
	rm -rf $(RX_BUILD)/ooc
	mkdir -p $(RX_BUILD)/ooc
	$(foreach unit,$(RX_UNITS),$(foreach seed,$(RX_SEEDS),SEED=$(seed) flow/ooc/rx_units.sh $(unit) \
	    $(RX_BUILD)/ooc/$(unit)_seed$(seed) > $(RX_BUILD)/ooc/$(unit)_seed$(seed).txt 2>&1 &)) wait
	cd $(RX_BUILD)/ooc && for unit in $(RX_UNITS); do for seed in $(RX_SEEDS); do \
	    grep -E 'MHz|cells|no readable' $${unit}_seed$$seed.txt | grep -v '^ERROR' | sed "s/^/seed $$seed /"; done; done
	cd $(RX_BUILD)/ooc && for unit in $(RX_UNITS); do for seed in $(RX_SEEDS); do \
	    grep -q ' cells: ' $${unit}_seed$$seed.txt || { echo "$$unit seed $$seed gave no figures"; exit 1; }; done; done
	! grep -q MISSED $(RX_BUILD)/ooc/*_seed*.txt
