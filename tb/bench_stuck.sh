#!/bin/sh
bench=$1
log_dir=$2
period=$3
mkdir -p "$log_dir"

# ONE RUN PER MASK
# Bit 8 must be caught. Bit 9 is mutant 10, which no run can reach, and its result is only printed.
for mask in 000 100 200; do
  start=$(date +%s.%N)
  "$bench" +test=hot +stuck_mask=$mask +period_ns="$period" > "$log_dir/hot_$mask.log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -Ev '^(- |SIGNOFF |$)' "$log_dir/hot_$mask.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log_dir/hot_$mask.log"; then result=pass; else result=fail; fi
  blocks=$(sed -n 's/^FIGURE quotas_full_channel_blocks \([0-9]*\)$/\1/p' "$log_dir/hot_$mask.log")
  printf 'hot with lane 1 occupancy mask %s: %s, %s blocks read, %.1f s\n' $mask $result "${blocks:-no}" \
    "$(echo "$end - $start" | bc)"
  eval "result_$mask=$result"
done
grep "BENCH FAIL at" "$log_dir/hot_100.log" | head -n 3
status=0

if [ "$result_000" != pass ]; then
  echo "bench-stuck: hot fails on the copy with nothing stuck"
  status=1
fi
message='but the occupancy read before the close was'
if ! grep -q "BENCH FAIL at .*$message" "$log_dir/hot_100.log"; then
  echo "bench-stuck: hot gives no occupancy failure with bit 8 stuck"
  status=1
fi
if grep "BENCH FAIL at" "$log_dir/hot_100.log" | grep -vq "$message"; then
  echo "bench-stuck: hot fails with bit 8 stuck for another reason"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "bench-stuck: hot catches bit 8 of the lane 1 occupancy stuck at 0, as it must"
fi
exit $status
