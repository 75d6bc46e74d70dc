#!/usr/bin/env bash
# Runs the power breakdown on the tiny cases. The good case must pass with the units of
# good/expected_units.tsv, and each bad case must stop with its instance listed.
set -u

here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/power_breakdown.py"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

report() {
    if [ "$2" -eq 0 ]; then
        echo "PASS  $1"
    else
        echo "FAIL  $1"
        failures=$((failures + 1))
    fi
}

# good case
python3 "$script" "$here/good" --instances "$work/good.tsv" >"$work/good.out" 2>"$work/good.err"
report "good: exit status 0" $?
grep -q "unassigned 0$" "$work/good.out"
report "good: summary with unassigned 0" $?
while IFS=$'\t' read -r instance unit; do
    awk -F'\t' -v instance="$instance" -v unit="$unit" \
        '$1 == instance && $3 == unit { found = 1 } END { exit !found }' "$work/good.tsv" 2>/dev/null
    report "good: $instance in $unit" $?
done < <(tail -n +2 "$here/good/expected_units.tsv")

# bad cases and the instance each must name
for entry in unassigned:_010_ missing:_011_ extra:_012_; do
    case=${entry%%:*}
    instance=${entry#*:}
    python3 "$script" "$here/$case" >"$work/$case.out" 2>"$work/$case.err"
    status=$?
    [ "$status" -ne 0 ]
    report "$case: exit status non-zero ($status)" $?
    grep -qx "  $instance" "$work/$case.err"
    report "$case: $instance listed" $?
    sed -n '1,2s/^/      /p' "$work/$case.err"
done

echo "$failures failed"
[ "$failures" -eq 0 ]
