#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/regs/tb}
mkdir -p "$out"
sources="$root/rtl/pi_pkg.sv $root/rtl/reg_pkg.sv $root/rtl/lib/cdc_sync.sv $root/rtl/lib/reset_sync.sv
  $root/rtl/lib/cdc_handshake.sv $root/rtl/lib/gray_counter.sv $root/rtl/lib/async_fifo.sv $root/rtl/lib/injection_crossing.sv $root/rtl/event_counters.sv $root/rtl/qspi_slave.sv
  $root/rtl/lookup_port.sv $root/rtl/reg_block.sv $root/tb/regs/tb_reg_block.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_reg_block -I"$root/tb/regs" \
  -Mdir "$out/verilator" -o tb_reg_block $sources > "$out/verilator_build.log" 2>&1 \
  || { tail -n 20 "$out/verilator_build.log"; echo "FAIL: verilator build"; exit 1; }
"$out/verilator/tb_reg_block" > "$out/verilator.log" 2>&1 || true
tail -n 3 "$out/verilator.log"

iverilog -g2012 -I"$root/tb/regs" -o "$out/tb_reg_block.vvp" -s tb_reg_block $sources > "$out/icarus_build.log" 2>&1 \
  || { tail -n 20 "$out/icarus_build.log"; echo "FAIL: icarus build"; exit 1; }
vvp -n "$out/tb_reg_block.vvp" > "$out/icarus.log" 2>&1 || true
tail -n 3 "$out/icarus.log"

status=0
for log in "$out/verilator.log" "$out/icarus.log"; do
  if grep -q '^PASS$' "$log" && ! grep -q '^ERROR' "$log"; then echo "pass: $log"; else echo "FAIL: $log"; status=1; fi
done
exit $status
