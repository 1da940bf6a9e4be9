HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/host/host_pkg.sv $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/host_*.sv)))
HOST_LIB := $(sort $(wildcard rtl/lib/*.sv))
HOST_TB := rtl/io/rgmii_io.sv sim/ecp5/delayg.v sim/ecp5/iddrx1f.v sim/ecp5/oddrx1f.v tests/unit/host/tb_host_port.sv
HOST_FRAMES := $(HOST_BUILD)/frames

HOST_CASES := host_arp host_registers host_bad_frames host_other_source host_replay host_mdio host_soft_reset \
	host_proc_reset

.PHONY: unit-host unit-host-faults lint-host ooc-host host-cases host-cases-check

test: unit-host host-cases-check
lint: lint-host

lint-host:
	verilator --lint-only -Wall rtl/host/host.vlt $(HOST_RTL) $(HOST_LIB) --top-module host_port

$(HOST_FRAMES)/manifest.txt: tests/cases/host/make_frames.py
	$(PYTHON) tests/cases/host/make_frames.py $(HOST_FRAMES)

unit-host: $(HOST_FRAMES)/manifest.txt
	mkdir -p $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/tb_host_port.vvp -s tb_host_port $(HOST_RTL) $(HOST_LIB) $(HOST_TB)
	vvp -n $(HOST_BUILD)/tb_host_port.vvp +frames=$(HOST_FRAMES) | tee $(HOST_BUILD)/tb_host_port.log
	grep -qx "[0-9]* passed, 0 failed" $(HOST_BUILD)/tb_host_port.log

unit-host-faults: $(HOST_FRAMES)/manifest.txt
	$(PYTHON) tests/unit/host/planted_faults.py --rtl rtl/host --frames $(HOST_FRAMES) \
		--build $(HOST_BUILD)/faults --library $(HOST_LIB) --extra $(HOST_TB) --jobs 6

ooc-host:
	flow/host/ooc.sh $(HOST_BUILD)/ooc

host-cases:
	$(PYTHON) tests/cases/host_cases.py

host-cases-check:
	rm -rf $(HOST_BUILD)/cases
	$(PYTHON) tests/cases/host_cases.py --out $(HOST_BUILD)/cases
	for name in $(HOST_CASES); do \
		diff -rq $(HOST_BUILD)/cases/$$name tests/cases/$$name || \
			{ echo "tests/cases/$$name is out of date, run make host-cases"; exit 1; }; \
	done
