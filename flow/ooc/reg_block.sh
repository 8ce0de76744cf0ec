#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

seeds=${*:-1}
out=build/regs/ooc
mkdir -p "$out"
common="rtl/pi_pkg.sv rtl/reg_pkg.sv rtl/lib/cdc_sync.sv rtl/lib/reset_sync.sv rtl/lib/cdc_handshake.sv"
rm -f "$out"/*.json "$out"/*.log "$out"/*.txt

yosys -q -l "$out/reg_block.synth.log" -p "
  read_slang $common rtl/lib/gray_counter.sv rtl/lib/async_fifo.sv rtl/lib/injection_crossing.sv rtl/event_counters.sv rtl/qspi_slave.sv \
    rtl/lookup_port.sv rtl/reg_block.sv --top reg_block
  synth_ecp5 -nowidelut -top reg_block -json $out/reg_block.netlist.json
  tee -q -o $out/reg_block.stat.txt stat
"

# the core and lane counter sets are timed at a third above core_clk and engine_clk
yosys -q -l "$out/core_counters.synth.log" -p "
  read_slang $common rtl/event_counters.sv --top event_counters -G N=23 -G ALERT_MASK=23'h340000
  synth_ecp5 -nowidelut -top event_counters -json $out/core_counters.netlist.json
  tee -q -o $out/core_counters.stat.txt stat
"
yosys -q -l "$out/lane_counters.synth.log" -p "
  read_slang $common rtl/event_counters.sv --top event_counters -G N=6 -G ALERT_MASK=6'h2a
  synth_ecp5 -nowidelut -top event_counters -json $out/lane_counters.netlist.json
  tee -q -o $out/lane_counters.stat.txt stat
"
printf 'create_clock -period 5.0 -name clk [get_ports clk]\ncreate_clock -period 14.9 -name reg_clk [get_ports reg_clk]\n' \
  > "$out/core_counters.sdc"
printf 'create_clock -period 8.3 -name clk [get_ports clk]\ncreate_clock -period 14.9 -name reg_clk [get_ports reg_clk]\n' \
  > "$out/lane_counters.sdc"

pids=""
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/reg_block.netlist.json" --sdc flow/ooc/reg_block.sdc \
    --report "$out/reg_block_seed$seed.json" --log "$out/reg_block_seed$seed.log" --quiet &
  pids="$pids $!"
done
for unit in core_counters lane_counters; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/$unit.netlist.json" --sdc "$out/$unit.sdc" \
    --report "$out/${unit}_seed1.json" --log "$out/${unit}_seed1.log" --quiet &
  pids="$pids $!"
done
status=0
for pid in $pids; do wait "$pid" || status=1; done

# every clock must be timed at the period of its SDC, because a port name that matches nothing leaves
# nextpnr's 12 MHz default in its place without an error
python3 flow/ooc/baseline.py --unit reg_block --dir "$out" --stat "$out/reg_block.stat.txt" --report "reg_block_seed{}.json" \
  --clock clk=67.11 --clock core_clk=200 --summary "$out/clocks.txt" $seeds || status=1
python3 flow/ooc/baseline.py --unit core_counters --top event_counters --dir "$out" --stat "$out/core_counters.stat.txt" \
  --report "core_counters_seed{}.json" --clock clk=200 --clock reg_clk=67.11 --summary "$out/clocks.txt" 1 || status=1
python3 flow/ooc/baseline.py --unit lane_counters --top event_counters --dir "$out" --stat "$out/lane_counters.stat.txt" \
  --report "lane_counters_seed{}.json" --clock clk=120.48 --clock reg_clk=67.11 --summary "$out/clocks.txt" 1 || status=1

# every clock must reach its constraint, and the block must use exactly one EBR
for report in "$out"/*_seed*.json; do
  jq -r --arg name "$(basename "$report" .json)" '
    (.fmax | to_entries[] | "\($name) \(.key) \(.value.achieved) \(.value.constraint)"),
    "\($name) LUT \(.utilization.TRELLIS_COMB.used) FF \(.utilization.TRELLIS_FF.used) RAMW \(.utilization.TRELLIS_RAMW.used) EBR \(.utilization.DP16KD.used)"
  ' "$report" || status=1
done > "$out/summary.txt"
cat "$out/summary.txt"
reports=$(ls "$out"/*_seed*.json | wc -l)
[ "$reports" -eq $(( $(echo $seeds | wc -w) + 2 )) ] || { echo "FAIL: $reports reports"; status=1; }
awk '$3 ~ /^[0-9.]+$/ && $4 ~ /^[0-9.]+$/ && $3 + 0 < $4 + 0 { print "FAIL: " $0; bad = 1 } END { exit bad }' \
  "$out/summary.txt" || status=1
grep '^reg_block.* EBR ' "$out/summary.txt" | awk '$NF != 1 { print "FAIL: " $0; bad = 1 } END { exit bad }' || status=1
[ $status -eq 0 ] && echo "PASS reg_block ooc" || echo "FAIL reg_block ooc"
exit $status
