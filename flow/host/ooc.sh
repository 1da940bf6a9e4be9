#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/host/ooc}
shift || true
seeds=${*:-1 2 3 4}
mkdir -p "$out"

sources=(rtl/host/host_pkg.sv rtl/lib/*.sv)
for file in rtl/host/host_*.sv; do
    [ "$file" = rtl/host/host_pkg.sv ] || sources+=("$file")
done

yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} --top host_port; synth_ecp5 -top host_port -run :map_gates; script flow/map_ecp5.ys; \
    write_json $out/host_port.synth.json; tee -o $out/utilisation.txt stat"
"${PYTHON:-python3}" flow/carry_trim.py "$out/host_port.synth.json" "$out/host_port.json"

# one nextpnr per seed, side by side
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/host_port.json" \
        --out-of-context --placer static --freq 167 --pre-pack flow/host/ooc_clocks.py \
        --seed "$seed" --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" > /dev/null 2>&1 &
done
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done

"${PYTHON:-python3}" flow/host/ooc_summary.py "$out" $seeds
exit $status
