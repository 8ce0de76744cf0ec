#!/bin/sh
# usage: tb/buffer/run.sh [verilator|icarus] [seed]
# Icarus runs the short form of the bench, which takes about ten minutes.
set -eu
cd "$(dirname "$0")/../.."

tool=${1:-verilator}
seed=${2:-1}
out=build/buffer/$tool
mkdir -p "$out"

rtl="rtl/pi_pkg.sv rtl/lib/register_slice.sv rtl/buffer_ebr.v rtl/buffer_bank.sv rtl/buffer_secded_decode.sv
  rtl/buffer_arbiter.sv rtl/buffer_merger.sv rtl/sector_buffer.sv"

case $tool in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_buffer_secded -Mdir "$out/secded" -o tb \
      rtl/pi_pkg.sv rtl/buffer_secded_decode.sv tb/buffer/tb_buffer_secded.sv > "$out/secded.build.log" 2>&1
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_sector_buffer -Mdir "$out/buffer" -o tb \
      $rtl tb/buffer/tb_sector_buffer.sv > "$out/buffer.build.log" 2>&1
    "$out/secded/tb" +verilator+seed+"$seed" | tee "$out/secded.log"
    "$out/buffer/tb" +verilator+seed+"$seed" | tee "$out/buffer.log"
    ;;
  icarus)
    iverilog -g2012 -o "$out/secded.vvp" rtl/pi_pkg.sv rtl/buffer_secded_decode.sv tb/buffer/tb_buffer_secded.sv \
      > "$out/secded.build.log" 2>&1
    iverilog -g2012 -s tb_sector_buffer -o "$out/buffer.vvp" $rtl tb/buffer/tb_sector_buffer.sv \
      > "$out/buffer.build.log" 2>&1
    vvp -n "$out/secded.vvp" | tee "$out/secded.log"
    vvp -n "$out/buffer.vvp" +short | tee "$out/buffer.log"
    ;;
  *)
    echo "usage: tb/buffer/run.sh [verilator|icarus] [seed]" >&2
    exit 2
    ;;
esac

grep -q "^PASS tb_buffer_secded" "$out/secded.log"
grep -q "^PASS tb_sector_buffer" "$out/buffer.log"
