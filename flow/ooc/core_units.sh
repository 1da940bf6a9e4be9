#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:?usage: core_units.sh UNIT OUTPUT_FOLDER}
out=$(realpath -m "${2:?usage: core_units.sh UNIT OUTPUT_FOLDER}")
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

# the static placer never legalizes the 64 block RAMs of the swath buffer out of context (its RAM overlap
# stays at 25 %), so that unit is placed by HeAP
placer=static
case "$unit" in
  lane_framer)  sources=(rtl/core/lane_framer.sv) ;;
  tx_side)      sources=(rtl/lib/reset_copy.sv rtl/core/lane_framer.sv rtl/core/tx_side.sv) ;;
  swath_buffer) sources=(rtl/lib/*.sv rtl/core/swath_buffer_bank.sv rtl/core/swath_buffer_segment.sv
                         rtl/core/swath_buffer.sv)
                placer=heap ;;
  regbank)      sources=(rtl/lib/*.sv rtl/core/regbank.sv) ;;
  *) echo "core_units.sh: unknown unit $unit" >&2; exit 2 ;;
esac

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -m slang -q -l "$out/synth.log" \
    -p "read_slang --empty-blackboxes -v $cells -v flow/cells/dp16kd_blackbox.sv --top $unit ${sources[*]}; synth_ecp5 -top $unit -run :map_gates; script flow/map_ecp5.ys; \
        write_json $out/$unit.synth.json; tee -o $out/synth_stat.txt stat"
"${PYTHON:-python3}" flow/carry_trim.py "$out/$unit.synth.json" "$out/$unit.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer "$placer" \
    --json "$out/$unit.json" --pre-pack flow/ooc/core_clocks.py --seed "$seed" \
    --report "$out/report.json" -l "$out/pnr.log" -q

"${PYTHON:-python3}" flow/ooc/core_summary.py "$out/report.json" "$unit"
