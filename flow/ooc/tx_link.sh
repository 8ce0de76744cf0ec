#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/links/ooc
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/pi_pkg.sv rtl/lib/register_slice.sv rtl/tx_link.sv"

# the I/O cells can only be placed next to pads, so they are cut out and their pins become ports
yosys -q -l "$out/tx_link_seed$seed.synth.log" -p "
  read_slang --empty-blackboxes $cells $(echo $sources) --top tx_link
  synth_ecp5 -nowidelut -top tx_link
  expose -evert -sep _ t:ODDRX2F
  write_json $out/tx_link_seed$seed.netlist.json
"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/tx_link_seed$seed.netlist.json" --sdc flow/ooc/tx_link.sdc \
  --report "$out/tx_link_seed$seed.json" --log "$out/tx_link_seed$seed.log"

# every clock must have met 200 MHz, which also catches a constraint that matched no port
log=$out/tx_link_seed$seed.log
grep -E "Total LUT4s|TRELLIS_FF:|DP16KD:" "$log"
grep "Max frequency for clock" "$log" | tail -n 1 > "$out/tx_link_seed$seed.fmax"
cat "$out/tx_link_seed$seed.fmax"
test "$(grep -c "PASS at 200.00 MHz" "$out/tx_link_seed$seed.fmax")" -eq 1
