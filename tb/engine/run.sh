#!/bin/sh
# usage: tb/engine/run.sh [-o DIR]
set -eu

out=build/engine/tb
while getopts o: option; do
  case $option in
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
mkdir -p "$out"
sources=$(grep -v '^#' flow/ooc/lz_engine.f | tr '\n' ' ')

# the package has constants that one unit never uses
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lz_engine $sources

python3 tb/engine/make_cases.py --out "$out/cases"
verilator --binary --timing -j 3 -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_lz_engine $sources tb/engine/tb_lz_engine.sv -Mdir "$out/obj" -o tb_lz_engine > "$out/build.log"

failed=0
run() {
  log=$1
  shift
  if "$out/obj/tb_lz_engine" "$@" > "$out/$log.log" 2>&1 && grep -q '^PASS' "$out/$log.log"; then
    echo "pass $log"
  else
    echo "FAIL $log, see $out/$log.log"
    failed=1
  fi
}

for name in basic errors ties edges oneslot ecc abort fuzz rate; do
  run "$name" "+case=$out/cases/$name.txt"
done
for name in basic errors ties edges oneslot ecc fuzz; do
  run "$name-stall" "+case=$out/cases/$name.txt" +stall=30 +gap=30
done
run abort-reset "+case=$out/cases/abort.txt" +reset_at=1500
run fuzz-reset "+case=$out/cases/fuzz.txt" +reset_at=6000 +stall=10

grep 'B/cycle' "$out/rate.log"
exit $failed
