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

# A register is kept by a pattern on its name, so each pattern carries the number of flip-flop cells that it
# matches after proc, and synthesis stops on fewer: a renamed register would otherwise lose its keep unnoticed.
proc keep_registers {out patterns} {
    foreach {pattern expected} $patterns {
        select -write $out/keep_selection.txt $pattern
        set file [open $out/keep_selection.txt]
        set found [llength [split [string trim [read $file]] "\n"]]
        close $file
        log "keep: $pattern matches $found cells, at least $expected expected"
        if {$found < $expected} {
            error "keep pattern $pattern matches $found cells, fewer than the $expected expected"
        }
        setattr -set keep 1 $pattern
    }
}

yosys proc

# The sixteen resamplers' registers that follow the broadcast inputs are alike, and merged they would each drive
# every strip of the floorplan from one point (the swath clear some 3,000 flip-flops), so they are kept.
keep_registers $out {
    {*/c:$driver$local_reset}                 97
    {*/c:$driver$*start_copy}                 31
    {*/c:$driver$*abort_copy}                 16
    {resampler*/c:$driver$local_*}            160
    {resampler*/c:$driver$answer_*_held}      48
    {resampler*/c:$driver$*_seen}             192
    {resampler*/c:$driver$now_*}              32
    {resampler*/c:$driver$head_write}         16
    {resampler*/c:$driver$buffer_full}        16
}

# The delay taps are written with the DELAY registers and would merge with them, which takes the read choice to
# the pins. Each tap has a reset copy and a write stage of its own, fed from a copy of the word per side.
keep_registers $out {
    {regbank*/c:$driver$delay*}               93
}
# The bank's write word for the shadows and taps, its copies per half of the die and each beamlet group's write
# stage would merge with the read copies' word and with each other, which drives every shadow and tap from one
# register.
keep_registers $out {
    {regbank*/c:$driver$late_*}                       7
    {regbank*/c:$driver$beamlet_group*.group_*}       32
}
# Each half of the die has its own copy of the bank's request for its map RAM, and each pair of strips its own
# lane of the map copy, so that no net of the map spans the die.
keep_registers $out {
    {regbank*/c:$driver$map_half*_copy}               10
    {regbank*/c:$driver$map_half*lane_*}              48
}
# The row progress broadcast, the register bank's line copies and its read copies of the shadows, with their own
# write data and selects, are registers of their own per strip, page group or setting, so that no net spans the
# die.
keep_registers $out {
    {row_progress*/c:$driver$live_floor}      1
    {row_progress*/c:$driver$start_limit}     1
    {row_progress*/c:$driver$any_live}        1
    {row_progress*/c:$driver$fill_tick}       1
    {regbank*/c:$driver$line_settings}       1
    {regbank*/c:$driver$line_delays}         1
    {regbank*/c:$driver$line_counts}         1
    {regbank*/c:$driver$line_links}          1
    {regbank*/c:$driver$read_*}              65
}
# Each swath buffer segment has its own copy of its side's read slot and column, beside its block RAMs.
keep_registers $out {
    {swath_buffer*/c:$driver$read_stage*}     48
}
# Each group of four strips takes the interpolator's answers from a copy of its own.
keep_registers $out {
    {line_assembler_core*/c:$driver$answer_copy_*}  13
}
# The swath pulses and the run level pass a kept copy per group of four strips and one for the central units, and
# the active settings of each group of four beamlets take START from a copy of their own.
keep_registers $out {
    {line_assembler_core*/c:$driver$start_group*}   4
    {line_assembler_core*/c:$driver$abort_group*}   4
    {line_assembler_core*/c:$driver$*_centre}       3
    {regbank*/c:$driver$start_taken_group*}         4
}
# The interpolator's choice of query reads a copy of query_ready of its own.
keep_registers $out {
    {pos_interp*/c:$driver$ready_copy}              1
}
# Each reset synchronizer has its own copy of the power-on state; two of them load the same condition.
keep_registers $out {
    {clock_reset*/c:$driver$*_hold}           8
}

synth_ecp5 -top line_assembler_top -run :map_gates
# ABC9 maps for the least depth of the deepest cone unless it is given a target, so removing the deepest cone by
# a register (the stall sum) remapped the whole core for less depth and took 1,100 more LUTs. The target is the
# depth that the core had before, in ABC9's units of the ECP5 LUT delays.
scratchpad -set abc9.D 3400
script flow/map_ecp5.ys
tee -o $out/synth_stat.txt stat
write_json $out/line_assembler.synth.json
