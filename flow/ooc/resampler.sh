#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:?usage: resampler.sh OUTPUT_FOLDER}")
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

sources=(rtl/core/resampler.sv rtl/core/resampler_*.sv rtl/lib/dsp_multiply.sv)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -m slang -q -l "$out/synth.log" \
    -p "read_slang --empty-blackboxes -v $cells -I rtl/core --top resampler ${sources[*]}; synth_ecp5 -top resampler -run :map_gates; script flow/map_ecp5.ys; \
        write_json $out/resampler.synth.json; tee -o $out/synth_stat.txt stat"
"${PYTHON:-python3}" flow/carry_trim.py "$out/resampler.synth.json" "$out/resampler.json"

# a third above the 112.5 MHz proc_clk; a missed target stops nextpnr after the report is written
rm -f "$out/report.json"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 150 \
    --json "$out/resampler.json" --pre-pack flow/ooc/resampler_floorplan.py --seed "$seed" \
    --report "$out/report.json" -l "$out/pnr.log" -q || status=$?

"${PYTHON:-python3}" flow/ooc/resampler_summary.py "$out/report.json" || status=1
exit $status
