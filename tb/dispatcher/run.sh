#!/bin/sh
# usage: tb/dispatcher/run.sh [SEED...]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${DISPATCHER_TB_OUT:-$root/build/dispatcher/tb}
rtl=${DISPATCHER_RTL:-$root/rtl/dispatcher.sv}
sources="$root/rtl/pi_pkg.sv $root/rtl/lib/register_slice.sv $rtl $root/tb/dispatcher/tb_dispatcher.sv"
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_dispatcher \
  -Mdir "$out/verilator" -o tb_dispatcher $sources > "$out/verilator_build.log" 2>&1
seeds=${*:-1 2 3}
for seed in $seeds; do
  "$out/verilator/tb_dispatcher" +verilator+seed+$seed > "$out/verilator_seed$seed.log"
  tail -n 6 "$out/verilator_seed$seed.log" | grep -v '^-' || true
  grep -qx PASS "$out/verilator_seed$seed.log"
done

# lane stubs without the lane-side registers
"$out/verilator/tb_dispatcher" +verilator+seed+4 +lane_delay=0 > "$out/verilator_nodelay.log"
tail -n 6 "$out/verilator_nodelay.log" | grep -v '^-' || true
grep -qx PASS "$out/verilator_nodelay.log"

# longer random runs, with seeds known to meet a DATA header in the cycle of an early end
for seed in 31 42; do
  "$out/verilator/tb_dispatcher" +verilator+seed+$seed +case=random +rounds=25 > "$out/verilator_random$seed.log"
  tail -n 6 "$out/verilator_random$seed.log" | grep -v '^-' || true
  grep -qx PASS "$out/verilator_random$seed.log"
done

iverilog -g2012 -o "$out/tb_dispatcher.vvp" -s tb_dispatcher $sources 2> "$out/icarus_build.log"
vvp -n "$out/tb_dispatcher.vvp" +rounds=2 > "$out/icarus.log"
tail -n 3 "$out/icarus.log"
grep -qx PASS "$out/icarus.log"

# lane with its engine and checker, in Verilator only because Icarus cannot elaborate the engine
lane_sources="$root/rtl/pi_pkg.sv $root/rtl/lib/gray_counter.sv $root/rtl/lib/async_fifo.sv $root/rtl/lib/cdc_sync.sv $root/rtl/lib/cdc_handshake.sv
  $root/rtl/lib/reset_sync.sv $root/rtl/lib/register_slice.sv $root/rtl/lz_fifo.sv $root/rtl/lz_stage.sv
  $root/rtl/lz_parse.sv $root/rtl/lz_copy.sv $root/rtl/lz_engine.sv $root/rtl/sector_checker.sv
  ${LANE_RTL:-$root/rtl/lane.sv} $root/tb/dispatcher/tb_lane.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_lane \
  -Mdir "$out/lane" -o tb_lane $lane_sources > "$out/lane_build.log" 2>&1
"$out/lane/tb_lane" > "$out/lane.log"
tail -n 4 "$out/lane.log" | grep -v '^-' || true
grep -qx PASS "$out/lane.log"
