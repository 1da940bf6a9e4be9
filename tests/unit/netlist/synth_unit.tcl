yosys -import

# the read and synthesis settings of flow/synth.tcl on one unit, renamed so that the netlist can run beside its RTL
set top $::env(UNIT_TOP)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

read_slang --keep-hierarchy --empty-blackboxes -v $cells -v flow/cells/dp16kd_blackbox.sv -I rtl/core \
    --top $top {*}$::env(UNIT_SOURCES)
hierarchy -top $top

synth_ecp5 -top $top -run :map_gates
script flow/map_ecp5.ys
tee -o $::env(UNIT_OUT)/synth_stat.txt stat
yosys rename $top ${top}_netlist
write_verilog -noattr $::env(UNIT_OUT)/netlist.v
