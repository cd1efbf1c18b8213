#!/usr/bin/env bash
# Runs each named make target in turn, logs it, and ends with a count.
set -u
cd "$(dirname "$0")/.."
logs=build/checks/logs
mkdir -p "$logs"
passed=0
failed=0
listed=0
failures=()

# A target whose name stands as a key in signoff/pending is a listed miss:
# it still runs and prints, but its failure does not fail the whole.
listed_miss() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    elif listed_miss "$target"; then
        status="MISS (listed in signoff/pending)"
        listed=$((listed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    echo "$status $target ($(( $(date +%s) - start )) s)"
    if [ "$status" != PASS ]; then
        tail -n 30 "$logs/$target.log" | sed 's/^/    /'
    fi
done

echo
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
[ "$listed" -eq 0 ] || echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
