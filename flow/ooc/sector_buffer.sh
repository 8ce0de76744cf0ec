#!/bin/sh
# usage: flow/ooc/sector_buffer.sh [-o DIR] [seed ...]
set -eu

cd "$(dirname "$0")/../.."
out=build/buffer/ooc
if [ "${1:-}" = "-o" ]; then
  out=$2
  shift 2
fi
mkdir -p "$out"

rm -f "$out"/sector_buffer.json "$out"/pnr_*.log "$out"/report_*.json "$out"/routed_*.json "$out"/routed_*.sdf
yosys -q -l "$out/yosys.log" -p "script flow/ooc/sector_buffer.ys; tee -q -o $out/synth_stat.txt stat; write_json $out/sector_buffer.json"

seeds=${*:-1}
for seed in $seeds; do
  nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 \
    --json "$out/sector_buffer.json" --freq 200 --placer static --seed "$seed" \
    --report "$out/report_$seed.json" --write "$out/routed_$seed.json" --sdf "$out/routed_$seed.sdf" \
    --log "$out/pnr_$seed.log" >/dev/null 2>&1 &
done
status=0
wait || status=$?

python3 flow/ooc/sector_buffer.py "$out" $seeds || status=1
exit $status
