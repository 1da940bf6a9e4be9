#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:?usage: pnr.sh quick|release SEED NETLIST OUTPUT_FOLDER}
seed=${2:?usage: pnr.sh quick|release SEED NETLIST OUTPUT_FOLDER}
netlist=$(realpath "${3:?usage: pnr.sh quick|release SEED NETLIST OUTPUT_FOLDER}")
out=$(realpath -m "${4:?usage: pnr.sh quick|release SEED NETLIST OUTPUT_FOLDER}")
mkdir -p "$out"
cd "$root"

# a seed that stops early must not leave the products of an earlier run behind
rm -f "$out"/report.json "$out"/routed.json "$out"/line_assembler.config "$out"/line_assembler.bit "$out"/placement.png

# the quick run only proves that the image places, routes and packs; timing is judged by the release run
case "$mode" in
  quick)   options=(--timing-allow-fail) ;;
  release) options=() ;;
  *) echo "pnr.sh: unknown mode $mode" >&2; exit 2 ;;
esac

# The static placer legalises the block RAMs only when the floorplan fixes them. With the floorplan it gave the
# first complete route (router2 in 7 minutes), where every HeAP placement left router2 diverging, so it is the
# default; PLACER=heap takes HeAP with three threads of parallel refinement.
# router2 is used because router1 had routed under half of the arcs after 51 minutes
placer=${PLACER:-static}
case "$placer" in
  heap)   options+=(--placer heap --threads 3 --parallel-refine) ;;
  static) options+=(--placer static) ;;
  *) echo "pnr.sh: unknown placer $placer" >&2; exit 2 ;;
esac
# the detailed net timings give the routed crossing check the arrival at every endpoint; they change no result
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/line_assembler.lpf --pre-pack flow/floorplan.py \
    --router router2 --seed "$seed" "${options[@]}" ${PNR_EXTRA:-} --detailed-timing-report --json "$netlist" \
    --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/line_assembler.config" -l "$out/pnr.log" -q

# a small picture of the placement for the run record
"${PYTHON:-python3}" flow/draw_placement.py "$out/routed.json" "$out/placement.png"

database=${TRELLIS_DB:-$(dirname "$(command -v ecppack)")/../share/trellis/database}
ecppack --db "$database" --compress "$out/line_assembler.config" "$out/line_assembler.bit"
