#!/bin/sh
# usage: flow/ooc/baseline.sh [UNIT...]
# units: sector_checker, dispatcher, register_unit (all three when none is given)
set -eu
cd "$(dirname "$0")/../.."

out=build/baseline
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
status=0

for unit in ${*:-sector_checker dispatcher register_unit}; do
  # the dispatcher is timed at 220 MHz rather than a third above core_clk, because the full
  # device adds long routes to its decisions
  case $unit in
    sector_checker) timing="--freq 120"; clocks="clk=120" ;;
    dispatcher)     timing="--freq 220"; clocks="core_clk=220" ;;
    register_unit)  timing="--sdc flow/ooc/register_unit.sdc"; clocks="reg_clk=67 core_clk=200 engine_clk=120" ;;
    *)
      echo "FAIL $unit: no such unit" | tee -a "$summary"
      status=1
      continue
      ;;
  esac
  dir=$out/$unit
  rm -rf "$dir"
  mkdir -p "$dir"

  # synthesis
  # an instance port left unconnected is an error, so that nothing of the unit is optimised away
  if ! yosys -q -l "$dir/synth.log" -p "
    read_slang -Werror=unconnected-port $(grep -v '^#' "flow/ooc/$unit.f" | tr '\n' ' ') --top $unit
    synth_ecp5 -nowidelut -top $unit -json $dir/$unit.json
    tee -q -o $dir/stat.txt stat
  " >/dev/null 2>&1; then
    echo "FAIL $unit: synthesis, see $dir/synth.log" | tee -a "$summary"
    status=1
    continue
  fi

  # place and route, four seeds side by side
  # timing is allowed to fail, because these figures are recorded, not judged
  jobs=""
  for seed in 1 2 3 4; do
    timeout "${PNR_TIMEOUT:-3600}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --placer static --seed "$seed" $timing --timing-allow-fail \
      --json "$dir/$unit.json" --report "$dir/seed$seed.json" --log "$dir/seed$seed.log" --quiet \
      >/dev/null 2>&1 &
    jobs="$jobs $seed:$!"
  done
  for job in $jobs; do
    code=0
    wait "${job#*:}" || code=$?
    if [ $code -ne 0 ]; then
      echo "FAIL $unit seed ${job%%:*}: nextpnr exit $code, see $dir/seed${job%%:*}.log" | tee -a "$summary"
      status=1
    fi
  done

  # figures
  clock_options=""
  for clock in $clocks; do
    clock_options="$clock_options --clock $clock"
  done
  python3 flow/ooc/baseline.py --unit "$unit" --dir "$dir" $clock_options --summary "$summary" 1 2 3 4 || status=1
done

if [ $status -ne 0 ]; then
  echo "FAIL baseline, see $summary"
  exit 1
fi
echo "baseline figures in $summary"
