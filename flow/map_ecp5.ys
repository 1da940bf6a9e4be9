# synth_ecp5 from its gate mapping on. Callers run `synth_ecp5 -top TOP -run :map_gates` first.

# adders with a constant carry-in, before the standard mapping takes the rest
techmap -map flow/cells/carry_map.v
synth_ecp5 -run map_gates:map_ffs

# synth_ecp5's own flip-flop mapping, except that a synchronous set or reset shared by fewer than eight flip-flops
# goes into the D logic. nextpnr puts the flip-flops of one tile on one LSR net, so a small reset set needs
# tiles of its own, and the placer had moved such flip-flops up to 120 tiles from their logic.
opt_clean
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x -minsrst 8
opt_merge
techmap -D NO_LUT -map +/lattice/cells_map_trellis.v
opt_expr -undriven -mux_undef
simplemap
lattice_gsr
attrmvcp -copy -attr syn_useioff
opt_clean

synth_ecp5 -run map_luts:
