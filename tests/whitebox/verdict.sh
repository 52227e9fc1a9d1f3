#!/bin/sh
# outcome of one white-box run from its log: pass, caught (a check printed its
# own failure), bench (the bench failed, the checks passed) or broken (the run
# did not reach the checks' summaries); written to LABEL.verdict beside the log
set -u
log=$1
bench=$2
status=$3
seconds=$4
label=$5
verdict_file=${log%.log}.verdict

if [ "$bench" = engine ]; then engines=1; else engines=4; fi
stores=$(grep -c '^store check u_eng[0-3]: ' "$log")
store_fail=$(grep -c '^store check u_eng[0-3]: .*: FAIL$' "$log")
carry_fail=$(grep -c '^counter carry 2^[0-9]*: .*: FAIL$' "$log")
if [ "$bench" = own ]; then
  ended=$(grep -c '^whitebox [a-z_]*: \(PASS\|FAIL\)$' "$log")
  bench_pass=$(grep -c '^whitebox [a-z_]*: PASS$' "$log")
else
  ended=$(grep -c '^BENCH \(PASS\|FAIL\)' "$log")
  bench_pass=$(grep -c '^BENCH PASS$' "$log")
fi

if [ "$status" -ne 0 ] || [ "$stores" -ne "$engines" ] || [ "$ended" -ne 1 ]; then
  verdict=broken
elif [ "$store_fail" -gt 0 ] || [ "$carry_fail" -gt 0 ]; then
  verdict=caught
elif [ "$bench_pass" -ne 1 ]; then
  verdict=bench
else
  verdict=pass
fi
echo "$verdict" > "$verdict_file"

# the run's own summary lines, shortened
detail=$(grep -h '^counter carry\|^whitebox index_wrap:\|^BENCH' "$log" | head -1)
writes=$(sed -n 's/^store check u_eng[0-3]: \([0-9]*\) writes and \([0-9]*\) bin-full drops.* \([0-9]*\) errors: .*/\1 \2 \3/p' "$log" |
  awk '{w += $1; d += $2; e += $3} END {printf "%d writes and %d bin-full drops compared, %d store errors", w, d, e}')
[ "$stores" -eq 1 ] && unit=engine || unit=engines
echo "whitebox $label: $verdict in $seconds s ($writes in $stores $unit; $detail)"
