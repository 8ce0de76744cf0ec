#!/bin/sh
set -u
[ "$#" -eq 4 ] || { echo "usage: run_check.sh <simulator> <log dir> <time limit in s> <check>"; exit 2; }
simulator=$1
logs=$2
limit=$3
name=$4
log="$logs/$name.log"

timeout "$limit" "$simulator" "+check=$name" > "$log" 2>&1
code=$?

verdicts=$(grep -c -E "^(PASS|FAIL) $name( |\$)" "$log")
line=$(grep -m 1 -E "^(PASS|FAIL) $name( |\$)" "$log")
if [ "$code" -eq 124 ]; then
  line="FAIL $name wall-clock time-out after $limit s"
elif [ "$verdicts" -ne 1 ]; then
  line="FAIL $name $verdicts verdict lines, exit code $code"
elif [ "$code" -ne 0 ]; then
  line="FAIL $name exit code $code"
fi
echo "$line"
[ "${line#PASS}" != "$line" ]
