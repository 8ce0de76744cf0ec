#!/bin/sh
# usage: tb/buffer/mutate.sh
# every fault in the list, planted alone in a copy of the RTL, must make a bench fail
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/buffer/mutants}
rm -rf "$out"
mkdir -p "$out"

# name|file|sed expression
cat > "$out/list" <<'EOF'
delivered|buffer_arbiter.sv|s/delivered\[index\] <= hold_delivered + 5'd1;/delivered[index] <= hold_delivered + 5'd2;/
lane_kill|buffer_arbiter.sv|s/lookup_dead <= early_word \&\& |(early_select \& early_dead);/lookup_dead <= 1'b0;/
slot_return|buffer_arbiter.sv|s/hold_resolve <= lookup_status_owned \&\& (!check_queue || check_dead);/hold_resolve <= lookup_status_owned \&\& !check_queue;/
suppress|buffer_arbiter.sv|s/if (hold_lost) suppress\[index\] <= 1'b1;/if (hold_lost) suppress[index] <= 1'b0;/
readout_ecc|buffer_merger.sv|s/(sector_failed || readout_failed) << ST_ECC/sector_failed << ST_ECC/
sequence|buffer_merger.sv|s/tx_sequence <= tx_sequence + 8'd1;/tx_sequence <= tx_sequence + 8'd2;/
queue_first|buffer_merger.sv|s/choose_queue <= control_idle \&\& queue_available/choose_queue <= queue_available/
parity_flip|buffer_secded_decode.sv|s/flip\[71\] = odd \&\& syndrome_high\[0\] \&\& syndrome_low\[0\];/flip[71] = 1'b0;/
restart_flag|buffer_merger.sv|s/{53'h0, restart_active, 1'b0, locked, last_announced}/{53'h0, 1'b0, 1'b0, locked, last_announced}/
restart_at_once|buffer_merger.sv|s/ || (restart_active \&\& !restart_was)//
sequence_soft|buffer_merger.sv|s/if (epoch_rst) tx_sequence <= '0;/if (epoch_rst || rst) tx_sequence <= '0;/
end_table|buffer_arbiter.sv|s/end_tag = hold_uncorrectable ? hold_table_tag : hold_word\[31:16\];/end_tag = hold_word[31:16];/
credit_wait|buffer_merger.sv|s/ \&\& !(queue_head_record \&\& credit_busy);/;/
slot_lost|buffer_merger.sv|s/lost_count\[lane\] <= lost_count\[lane\] + 5'd1;/lost_count[lane] <= lost_count[lane] + 5'd0;/
inject_address|buffer_arbiter.sv|s/hold_inject <= buffer_armed \&\& !inject_buffer \&\& !buffer_fire \&\& check_inject;/hold_inject <= buffer_armed \&\& !inject_buffer \&\& !buffer_fire;/
head_flush|buffer_arbiter.sv|s/end else if (in_reset\[index\]) begin/end else if (1'b0) begin/
EOF

run_mutant() {
  name=$1
  file=$2
  expression=$3
  dir=$out/$name
  mkdir -p "$dir/rtl"
  cp rtl/pi_pkg.sv rtl/lib/register_slice.sv rtl/buffer_ebr.v rtl/buffer_bank.sv rtl/buffer_secded_decode.sv rtl/buffer_arbiter.sv \
    rtl/buffer_merger.sv rtl/sector_buffer.sv "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "FAIL $name: the fault did not apply" > "$dir/result"
    return
  fi
  rtl="$dir/rtl/pi_pkg.sv $dir/rtl/register_slice.sv $dir/rtl/buffer_ebr.v $dir/rtl/buffer_bank.sv $dir/rtl/buffer_secded_decode.sv
    $dir/rtl/buffer_arbiter.sv $dir/rtl/buffer_merger.sv $dir/rtl/sector_buffer.sv"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_buffer_secded -Mdir "$dir/secded" -o tb \
    $dir/rtl/pi_pkg.sv $dir/rtl/buffer_secded_decode.sv tb/buffer/tb_buffer_secded.sv > "$dir/build.log" 2>&1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sector_buffer -Mdir "$dir/buffer" -o tb $rtl tb/buffer/tb_sector_buffer.sv >> "$dir/build.log" 2>&1
  if [ ! -x "$dir/buffer/tb" ] || [ ! -x "$dir/secded/tb" ]; then
    echo "FAIL $name: does not build" > "$dir/result"
    return
  fi
  timeout 600 "$dir/secded/tb" > "$dir/secded.log" 2>&1
  timeout 600 "$dir/buffer/tb" +verilator+seed+1 > "$dir/buffer.log" 2>&1
  if grep -q "^PASS tb_buffer_secded" "$dir/secded.log" && grep -q "^PASS tb_sector_buffer" "$dir/buffer.log"; then
    echo "FAIL $name: not caught" > "$dir/result"
  else
    first=$(grep -h -m1 "ERROR\|FAIL" "$dir/secded.log" "$dir/buffer.log" | head -n 1)
    echo "PASS $name: caught ($first)" > "$dir/result"
  fi
}

# a few at a time, as the machine is shared
jobs=${JOBS:-3}
running=0
while IFS='|' read -r name file expression; do
  run_mutant "$name" "$file" "$expression" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done < "$out/list"
wait

status=0
while IFS='|' read -r name file expression; do
  cat "$out/$name/result"
  grep -q "^PASS" "$out/$name/result" || status=1
done < "$out/list"
exit $status
