#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:?usage: position.sh UNIT OUTPUT_FOLDER}
out=$(realpath -m "${2:?usage: position.sh UNIT OUTPUT_FOLDER}")
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

case "$unit" in
  pos_link)   sources=(rtl/lib/*.sv rtl/core/pos_rx.sv rtl/core/pos_link.sv) ;;
  pos_interp) sources=(rtl/lib/dsp_multiply.sv rtl/core/pos_mac.sv rtl/core/pos_convert.sv rtl/core/pos_interp.sv) ;;
  *) echo "position.sh: unknown unit $unit" >&2; exit 2 ;;
esac

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -m slang -q -l "$out/synth.log" \
    -p "read_slang --empty-blackboxes -v $cells --top $unit ${sources[*]}; synth_ecp5 -top $unit -run :map_gates; script flow/map_ecp5.ys; \
        write_json $out/$unit.synth.json; tee -o $out/synth_stat.txt stat"
"${PYTHON:-python3}" flow/carry_trim.py "$out/$unit.synth.json" "$out/$unit.json"

# a missed target stops nextpnr after it has written the report, so the figures are printed either way
rm -f "$out/report.json"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$unit.json" --pre-pack flow/ooc/rx_clocks.py --seed "$seed" \
    --report "$out/report.json" -l "$out/pnr.log" -q || status=$?

"${PYTHON:-python3}" flow/ooc/rx_summary.py "$out/report.json" "$unit" || status=1
exit $status
