yosys -import

set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/full"}]
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
set host [lsearch -all -inline -not [lsort [glob rtl/host/host_*.sv]] *host_pkg.sv]
set sources [concat rtl/host/host_pkg.sv $host [lsort [glob rtl/lib/*.sv rtl/io/*.sv rtl/core/*.sv rtl/top/*.sv]]]

# the core keeps its own level of hierarchy so that its units are counted apart; read_slang names each
# instance's module after its path
read_slang --keep-hierarchy --empty-blackboxes -v $cells -v flow/cells/dp16kd_blackbox.sv -I rtl/core \
    --top line_assembler_top {*}$sources
hierarchy -top line_assembler_top
setattr -mod -set keep_hierarchy 1 line_assembler_core*
# the stall sum is counted apart, as the figures of the fifth round's record were taken with it
setattr -mod -set keep_hierarchy 1 stall_sum*

# The sixteen resamplers' registers that follow the broadcast inputs are alike, and merged they would each drive
# every strip of the floorplan from one point (the swath clear some 3,000 flip-flops), so they are kept.
yosys proc
setattr -set keep 1 {*/c:$driver$local_reset} {*/c:$driver$*start_copy} {*/c:$driver$*abort_copy}
setattr -set keep 1 {resampler*/c:$driver$local_*} {resampler*/c:$driver$answer_*_held} {resampler*/c:$driver$*_seen} \
    {resampler*/c:$driver$now_*} {resampler*/c:$driver$head_write} {resampler*/c:$driver$buffer_full}
# The delay taps are written with the DELAY registers and would merge with them, which takes the read choice to
# the pins.
setattr -set keep 1 {regbank*/c:$driver$delay*}
# The row progress broadcast and the register bank's line copies are one register per strip or per page group,
# so that no net spans the die.
setattr -set keep 1 {row_progress*/c:$driver$live_floor} {row_progress*/c:$driver$start_limit} \
    {row_progress*/c:$driver$any_live} {row_progress*/c:$driver$fill_tick} {regbank*/c:$driver$line_copy*}
# Each swath buffer segment has its own copy of its side's read slot and column, beside its block RAMs.
setattr -set keep 1 {swath_buffer*/c:$driver$read_stage*}
# Each reset synchronizer has its own copy of the power-on state; two of them load the same condition.
setattr -set keep 1 {clock_reset*/c:$driver$*_hold}

synth_ecp5 -top line_assembler_top -run :map_gates
# ABC9 maps for the least depth of the deepest cone unless it is given a target, so removing the deepest cone by
# a register (the stall sum) remapped the whole core for less depth and took 1,100 more LUTs. The target is the
# depth that the core had before, in ABC9's units of the ECP5 LUT delays.
scratchpad -set abc9.D 3400
script flow/map_ecp5.ys
tee -o $out/synth_stat.txt stat
write_json $out/line_assembler.synth.json
