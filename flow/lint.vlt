`verilator_config

// behavioural models of the ECP5 primitives, used only to resolve the cells
lint_off -file "*sim/ecp5/*"

// the synchronizers of rtl/lib reset asynchronously and most units synchronously; every reset comes from a
// reset synchronizer of clock_reset, which asserts it asynchronously and releases it synchronously
lint_off -rule SYNCASYNCNET

// unused outputs of ECP5 primitives are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/io/*"

// the stall sum shares the register bank's file, because only the whole-design flow keeps it apart
lint_off -rule DECLFILENAME -file "*rtl/core/regbank.sv" -match "*stall_sum*"
