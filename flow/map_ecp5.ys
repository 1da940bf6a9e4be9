# synth_ecp5 from its gate mapping on. Callers run `synth_ecp5 -top TOP -run :map_gates` first. Adders with a
# constant carry-in are mapped by flow/cells/carry_map.v before the standard mapping takes the rest, and
# flow/carry_trim.py then opens the carry pins that the chains do not use.
techmap -map flow/cells/carry_map.v
synth_ecp5 -run map_gates:
