#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:?usage: run.sh OUTPUT_FOLDER}")
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

sources=(rtl/io/*.sv)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -m slang -q -l "$out/synth.log" -p "read_slang --empty-blackboxes -v $cells --top ioring_top ${sources[*]}; synth_ecp5 -top ioring_top -run :map_gates; \
    script flow/map_ecp5.ys; write_json $out/ioring.synth.json"
"${PYTHON:-python3}" flow/carry_trim.py "$out/ioring.synth.json" "$out/ioring.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/ioring.json" --lpf constr/line_assembler.lpf \
    --freq 250 --seed "$seed" --report "$out/report.json" --write "$out/routed.json" \
    --textcfg "$out/ioring.config" -l "$out/pnr.log" -q

ecppack --compress "$out/ioring.config" "$out/ioring.bit"

"${PYTHON:-python3}" flow/ioring/check_ring.py --out "$out"
"${PYTHON:-python3}" flow/ioring/check_delays.py --out "$out"
"${PYTHON:-python3}" flow/ioring/draw_placement.py "$out/routed.json" "$out/placement.png"
