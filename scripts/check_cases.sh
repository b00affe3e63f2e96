#!/bin/sh
# Runs each check of the flow on its bad input in tests/cases and expects it to fail with the named check.
set -u
FLOW_DIR="${FLOW_DIR:-build/flow}"
db="$FLOW_DIR/4_1_global.odb"
out="$FLOW_DIR/cases"
mkdir -p "$out"
failed=0

expect() {
    sed -n 's/^# expect: //p' "$1" | head -1
}
judge() {
    case="$1"; status="$2"; log="$3"; pattern="$4"
    if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
        echo "case $(basename "$case"): fails as expected ($pattern)"
    else
        echo "case $(basename "$case"): NOT CAUGHT (exit $status, looked for '$pattern' in $log)"
        failed=1
    fi
}

if [ ! -f "$db" ]; then
    echo "check_cases: $db is missing; run make flow-global first"
    exit 1
fi

# FLOORPLAN AND SCAN
for case in tests/cases/floorplan_*.tcl; do
    name=$(basename "$case" .tcl)
    CHECK_DB="$db" CHECK_PATCH="$case" openroad -no_init -exit scripts/check_floorplan.tcl > "$out/$name.log" 2>&1
    judge "$case" $? "$out/$name.log" "CHECK $(expect "$case"): FAIL"
done

# CONSTRAINTS THAT MATCH NOTHING
scripts/sdc_matches.sh tests/cases/sdc_unmatched.log > "$out/sdc_unmatched.log" 2>&1
judge tests/cases/sdc_unmatched.log $? "$out/sdc_unmatched.log" "match nothing"

# OPENS IN AN EXTRACTED NETWORK
# The same file less its cut net must pass, so that the case fails for the cut and not for the format.
python3 flow/spef_opens.py tests/cases/spef_open.spef > "$out/spef_open.log" 2>&1
judge tests/cases/spef_open.spef $? "$out/spef_open.log" "nets are open"
sed '/^\*D_NET \*2 /,/^\*END/d' tests/cases/spef_open.spef > "$out/spef_joined.spef"
if python3 flow/spef_opens.py "$out/spef_joined.spef" > "$out/spef_joined.log" 2>&1; then
    echo "case spef_joined: passes as expected"
else
    echo "case spef_joined: FAILED on a whole network, see $out/spef_joined.log"
    failed=1
fi

# UNCONSTRAINED ENDPOINTS AND UNBOUNDED CROSSINGS
for case in tests/cases/report_*.sed; do
    name=$(basename "$case" .sed)
    sed -f "$case" "$SDC_FILE" > "$out/$name.sdc"
    if cmp -s "$out/$name.sdc" "$SDC_FILE"; then
        echo "case $name: the edit changed nothing in $SDC_FILE"
        failed=1
        continue
    fi
    SIGNOFF_MODE=func REPORT_STAGE=4_1_global REPORT_DIR="$out/$name" SDC_FILE="$out/$name.sdc" \
        openroad -no_init -threads "${NUM_THREADS:-8}" -exit flow/report.tcl > "$out/$name.log" 2>&1
    judge "$case" $? "$out/$name.log" "$(expect "$case")"
done

exit $failed
