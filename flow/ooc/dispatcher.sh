#!/bin/sh
# usage: flow/ooc/dispatcher.sh [dispatcher|lane|all]
set -eu
cd "$(dirname "$0")/../.."

unit=${1:-all}
out=${DISPATCHER_OOC_OUT:-build/dispatcher/ooc}
seeds=${SEEDS:-1 2 3 4}
status=0
mkdir -p "$out"

# dispatcher, core_clk only. 220 MHz rather than the third above 150 MHz, because the full device adds
# long routes to the dispatcher's decisions.
if [ "$unit" = dispatcher ] || [ "$unit" = all ]; then
  rm -f "$out"/dispatcher_seed*.json
  yosys -q -l "$out/dispatcher_synth.log" -p "
    read_slang rtl/pi_pkg.sv rtl/lib/register_slice.sv rtl/dispatcher.sv --top dispatcher
    synth_ecp5 -nowidelut -top dispatcher -json $out/dispatcher.json
    tee -q -o $out/dispatcher_stat.txt stat
  "
  for seed in $seeds; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 220 --placer static --seed "$seed" \
      --json "$out/dispatcher.json" --report "$out/dispatcher_seed$seed.json" \
      --log "$out/dispatcher_seed$seed.log" --quiet &
  done
  wait
  reports=""
  for seed in $seeds; do
    reports="$reports $out/dispatcher_seed$seed.json"
  done
  python3 flow/ooc/report.py --target 220 --ebr 0 $reports || status=1
fi

# lane with its engine and checker, both clocks a third above their own
if [ "$unit" = lane ] || [ "$unit" = all ]; then
  sources="rtl/pi_pkg.sv rtl/lib/gray_counter.sv rtl/lib/async_fifo.sv rtl/lib/cdc_sync.sv rtl/lib/cdc_handshake.sv rtl/lib/reset_sync.sv rtl/lib/register_slice.sv
    rtl/lz_fifo.sv rtl/lz_stage.sv rtl/lz_parse.sv rtl/lz_copy.sv rtl/lz_engine.sv rtl/sector_checker.sv rtl/lane.sv"
  yosys -q -l "$out/lane_synth.log" -p "
    read_slang $(echo $sources) --top lane
    synth_ecp5 -nowidelut -top lane -json $out/lane.json
    tee -q -o $out/lane_stat.txt stat
  "
  for seed in $seeds; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static --seed "$seed" \
      --json "$out/lane.json" --sdc flow/ooc/dispatcher_lane.sdc --report "$out/lane_seed$seed.json" \
      --sdf "$out/lane_seed$seed.sdf" --write "$out/lane_seed$seed.routed.json" \
      --log "$out/lane_seed$seed.log" --quiet &
  done
  wait

  # a port name of the SDC that matches nothing would leave its clock at nextpnr's 12 MHz default
  rm -f "$out/lane_clocks.txt"
  python3 flow/ooc/baseline.py --unit lane --dir "$out" --stat "$out/lane_stat.txt" --report "lane_seed{}.json" \
    --clock core_clk=200 --clock engine_clk=120 --summary "$out/lane_clocks.txt" $seeds || status=1

  lane_pass=0
  for seed in $seeds; do
    log="$out/lane_seed$seed.log"
    grep -E "Max frequency for clock|DP16KD:" "$log" | tail -3 | sed "s/^/seed$seed: /"
    if grep -q "Routing complete" "$log" \
       && [ "$(grep -c "Max frequency for clock.*PASS" "$log")" -ge 2 ] \
       && ! grep -q "Max frequency for clock.*FAIL" "$log"; then
      lane_pass=1
    fi
  done
  if [ "$(grep -c "DP16KD" "$out/lane_stat.txt")" -eq 0 ] || ! grep -Eq "^ +15 +DP16KD" "$out/lane_stat.txt"; then
    echo "FAIL: the lane does not map to 15 EBRs"
    status=1
  fi
  if [ $lane_pass -eq 0 ]; then
    echo "FAIL: no seed meets both lane clocks"
    status=1
  fi
fi

exit $status
