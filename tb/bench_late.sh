#!/bin/sh
clean_bench=$1
late_bench=$2
log_dir=$3
period=$4
mkdir -p "$log_dir"

# BOTH RUNS
for kind in clean late; do
  if [ $kind = clean ]; then bench=$clean_bench; else bench=$late_bench; fi
  start=$(date +%s.%N)
  "$bench" +test=lockout +period_ns="$period" > "$log_dir/lockout_$kind.log" 2>&1
  end=$(date +%s.%N)
  printf 'lockout on the %s framer: %.1f s\n' $kind "$(echo "$end - $start" | bc)"
done

# LONGEST FIRST WAIT
longest() {
  sed -n 's/^lockout: longest wait before the first payload word with no table on the other link \([0-9]*\) and \([0-9]*\) cycles, bound \([0-9]*\)$/\1 \2 \3/p' "$1"
}
set -- $(longest "$log_dir/lockout_clean.log") $(longest "$log_dir/lockout_late.log")
if [ $# -ne 6 ]; then
  echo "bench-late: no wait figures in $log_dir/lockout_clean.log or lockout_late.log"
  exit 1
fi
clean_wait=$(( $1 > $2 ? $1 : $2 ))
late_wait=$(( $4 > $5 ? $4 : $5 ))
bound=$3
echo "longest wait before the first payload word: $clean_wait cycles on the clean framer, $late_wait on the late one, bound $bound"
status=0

# CLEAN FRAMER MEETS THE BOUND EXACTLY
last=$(grep -Ev '^(- |SIGNOFF |$)' "$log_dir/lockout_clean.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log_dir/lockout_clean.log"; then
  echo "bench-late: lockout fails on the clean framer"
  grep "BENCH FAIL" "$log_dir/lockout_clean.log" | head -n 3
  status=1
fi
if [ "$clean_wait" -ne "$bound" ] || [ "$late_wait" -ne $((bound + 1)) ]; then
  echo "bench-late: the waits are not the bound and one cycle more"
  status=1
fi

# LATE FRAMER FAILS ON THE GAP CHECKS ALONE
gap='idle cycles in a row up to cycle|no word in cycle [0-9]* inside the frame of slice'
grep "BENCH FAIL at" "$log_dir/lockout_late.log" | head -n 3
if ! grep -Eq "BENCH FAIL at .*($gap)" "$log_dir/lockout_late.log"; then
  echo "bench-late: lockout gives no gap failure on the late framer"
  status=1
fi
if grep "BENCH FAIL at" "$log_dir/lockout_late.log" | grep -Evq "$gap"; then
  echo "bench-late: lockout fails on the late framer for another reason"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "bench-late: lockout passes on the clean framer and fails on the late one, as it must"
fi
exit $status
