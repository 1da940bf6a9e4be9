SIM_BUILD := $(BUILD)/sim
HOST_RTL := rtl/host/host_pkg.sv $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/host_*.sv)))
SIM_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(filter-out rtl/io/ioring_top.sv,$(sort $(wildcard rtl/io/*.sv))) \
	$(HOST_RTL) $(sort $(wildcard rtl/core/*.sv)) rtl/top/line_assembler_top.sv
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
SIM_TB := tests/tb/rgmii_host.sv tests/tb/tb_top.sv
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_TB)
SIM_DEPENDS := $(SIM_SOURCES) $(wildcard rtl/core/*.svh) flow/lint.vlt tests/tb/tb.vlt tests/tb/tb_reset_ports.svh
SIM_JOBS ?= 15
SIM_TIMEOUT ?= 600

SIM_RESET_CASES := reset_rx_left reset_rx_right reset_position reset_tx_left reset_tx_right reset_proc \
	reset_eth_rx reset_eth_tx
SIM_CI_CASES := stagger_equal stagger_alternating stagger_ramp stagger_random stagger_neighbours_48 \
	velocity_plus5 velocity_minus5 velocity_profile vibration flat_seams drop_laggard drop_laggard_permanent \
	drop_non_owner drop_leader clock_stop_left clock_stop_right clock_stop_both position_drop clock_stop_position \
	position_drop_slew_limit bad_crc bad_columns bad_columns_swaths \
	swaths_rgmii swaths_earliest swath_origin_latency swaths_grid_latency position_drop_origin \
	position_relock_second_start position_relock_at_start position_relock_at_start_latency \
	swath_start_latency_window drop_relock_latency swath_start_latency_fill swath_start_relock_hold \
	$(SIM_RESET_CASES) $(HOST_CASES)
SIM_SHORT_CASE := stagger_equal
# the netlist runs the short case, a beamlet drop and a case configured over RGMII
SIM_NETLIST_CASES := stagger_equal drop_non_owner stagger_neighbours_48
SIM_NETLIST_JOBS ?= 0

# The C++ is built at -O2 (never -march=native). The lint waivers of the design apply, and the
# testbench adds its own in tests/tb/tb.vlt.
VERILATOR_O2 := --binary --timing -O2 -j 0 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O2 -MAKEFLAGS OPT_GLOBAL=-O2
VERILATOR_SIM := verilator $(VERILATOR_O2) --top-module tb_top -Irtl/core flow/lint.vlt tests/tb/tb.vlt

# the position clock starts 1 to 17 ns into the run in steps of 4/3 ns
POSITION_PHASE_CASES := position_drop position_drop_slew_limit
POSITION_STARTS_PS := 1000,2333,3667,5000,6333,7667,9000,10333,11667,13000,14333,15667,17000

.PHONY: sim sim-ci sim-long coverage sim-x sim-netlist sim-selftest sim-tools sim-reset-cases sim-cases-check \
	position-phases

sim-tools:
	@for tool in verilator iverilog vvp yosys yosys-config $(PYTHON); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

$(SIM_BUILD)/verilator/Vtb: $(SIM_DEPENDS) | sim-tools
	rm -rf $(SIM_BUILD)/verilator
	mkdir -p $(SIM_BUILD)
	$(VERILATOR_SIM) -Mdir $(SIM_BUILD)/verilator -o Vtb $(SIM_SOURCES) > $(SIM_BUILD)/verilator.log 2>&1 || \
		{ tail -40 $(SIM_BUILD)/verilator.log; exit 1; }

$(SIM_BUILD)/coverage/Vtb: $(SIM_DEPENDS) | sim-tools
	rm -rf $(SIM_BUILD)/coverage
	mkdir -p $(SIM_BUILD)
	$(VERILATOR_SIM) --coverage-line +define+TB_COVERAGE -Mdir $(SIM_BUILD)/coverage -o Vtb $(SIM_SOURCES) \
		> $(SIM_BUILD)/coverage.log 2>&1 || { tail -40 $(SIM_BUILD)/coverage.log; exit 1; }

sim: $(SIM_BUILD)/verilator/Vtb
	@test -n "$(CASE)" || { echo "usage: make sim CASE=<name>"; exit 1; }
	$(PYTHON) scripts/run_case.py $(CASE) --sim $< --run $(SIM_BUILD)/runs/$(notdir $(CASE)) --timeout 3600

sim-cases-check:
	rm -rf $(SIM_BUILD)/reset_cases
	$(PYTHON) tests/gen_reset_cases.py --out $(SIM_BUILD)/reset_cases
	for name in $(SIM_RESET_CASES); do \
		diff -rq $(SIM_BUILD)/reset_cases/$$name tests/cases/$$name || \
			{ echo "tests/cases/$$name is out of date, run make sim-reset-cases"; exit 1; }; \
	done

sim-ci: $(SIM_BUILD)/verilator/Vtb sim-cases-check
	$(PYTHON) scripts/run_ci.py --sim $< --runs $(SIM_BUILD)/ci --jobs $(SIM_JOBS) --timeout $(SIM_TIMEOUT) \
		$(SIM_CI_CASES)

position-phases: $(SIM_BUILD)/verilator/Vtb
	rm -rf $(SIM_BUILD)/phases
	$(PYTHON) scripts/run_ci.py --sim $< --runs $(SIM_BUILD)/phases --jobs $(SIM_JOBS) --timeout $(SIM_TIMEOUT) \
		--position-starts $(POSITION_STARTS_PS) $(POSITION_PHASE_CASES)

sim-long: $(SIM_BUILD)/verilator/Vtb
	rm -rf $(SIM_BUILD)/long
	$(PYTHON) tests/gen_cases.py --long --out $(SIM_BUILD)/long
	$(PYTHON) scripts/run_case.py $(SIM_BUILD)/long/long_plus5 --sim $< --run $(SIM_BUILD)/long/run \
		--timeout 7200 --rates

coverage: $(SIM_BUILD)/coverage/Vtb
	-$(PYTHON) scripts/run_ci.py --sim $< --runs $(SIM_BUILD)/coverage_runs --jobs $(SIM_JOBS) \
		--timeout $(SIM_TIMEOUT) $(SIM_CI_CASES)
	$(PYTHON) scripts/sim_coverage.py --runs $(SIM_BUILD)/coverage_runs --out $(SIM_BUILD)/coverage_report \
		--minimum 90 $(SIM_CI_CASES)

sim-x: $(SIM_DEPENDS) | sim-tools
	mkdir -p $(SIM_BUILD)/icarus
	iverilog -g2012 -o $(SIM_BUILD)/icarus/tb.vvp -s tb_top -Irtl/core $(SIM_SOURCES) \
		> $(SIM_BUILD)/icarus/iverilog.log 2>&1 || \
		{ grep -v "sorry: constant selects" $(SIM_BUILD)/icarus/iverilog.log | head -20; exit 1; }
	$(PYTHON) scripts/run_case.py $(SIM_SHORT_CASE) --sim $(SIM_BUILD)/icarus/tb.vvp \
		--run $(SIM_BUILD)/icarus/run --end-ns 100000 --bench "xcheck 1" --no-compare --timeout 1800

# the memory shapes run first, as they are quick and show the block RAM model against its RTL
sim-netlist: | sim-tools
	$(PYTHON) tests/unit/netlist/run_unit.py --build $(SIM_BUILD)/netlist_unit
	$(PYTHON) scripts/sim_netlist.py --build $(SIM_BUILD)/netlist --jobs $(SIM_NETLIST_JOBS) --case $(SIM_NETLIST_CASES)

sim-selftest: | sim-tools
	mkdir -p $(SIM_BUILD)/standin
	verilator $(VERILATOR_O2) --top-module tb_top tests/tb/tb.vlt -Mdir $(SIM_BUILD)/standin/verilator \
		-o Vtb $(SIM_TB) tests/tb/standin/line_assembler_top.sv > $(SIM_BUILD)/standin/verilator.log 2>&1 || \
		{ tail -40 $(SIM_BUILD)/standin/verilator.log; exit 1; }
	iverilog -g2012 -o $(SIM_BUILD)/standin/tb.vvp -s tb_top $(SIM_TB) tests/tb/standin/line_assembler_top.sv
	$(PYTHON) tests/tb/standin/selftest.py $(SIM_BUILD)/standin/runs --verilator $(SIM_BUILD)/standin/verilator/Vtb \
		--icarus $(SIM_BUILD)/standin/tb.vvp

sim-reset-cases:
	$(PYTHON) tests/gen_reset_cases.py
