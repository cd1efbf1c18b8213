#!/usr/bin/env bash
# The test command's streams. The function checks (CI_FUNCTION) run beside the
# layout flow (CI_LAYOUT). Once the layout is built, its checks run in three
# streams side by side: sign-off's layout checks (CI_SIGNOFF), the hand-off
# views (CI_VIEWS) and the project's scripts (CI_SCRIPTS). Each stream is
# logged to build/checks/ci_NAME.txt, and the run ends on every count. Where
# the layout fails, the streams that need it are counted as failed, not run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

stream() {
    scripts/run_checks.sh $2 > "build/checks/ci_$1.txt" 2>&1
}

not_run() {
    {
        for target in $2; do
            echo "FAIL $target (not run: the layout flow failed)"
        done
        echo
        echo "0 passed, $(echo $2 | wc -w) failed"
    } > "build/checks/ci_$1.txt"
    return 1
}

stream function "$CI_FUNCTION" &
function_pid=$!

status=0
if stream layout "$CI_LAYOUT"; then
    stream signoff "$CI_SIGNOFF" & signoff_pid=$!
    stream views "$CI_VIEWS" & views_pid=$!
    stream scripts "$CI_SCRIPTS" || status=1
    wait $signoff_pid || status=1
    wait $views_pid || status=1
else
    status=1
    not_run signoff "$CI_SIGNOFF"
    not_run views "$CI_VIEWS"
    not_run scripts "$CI_SCRIPTS"
fi
wait $function_pid || status=1

for name in function layout signoff views scripts; do
    echo "${name^^}"
    cat "build/checks/ci_$name.txt"
    echo
done
passed=0
failed=0
listed=0
for name in function layout signoff views scripts; do
    file=build/checks/ci_$name.txt
    passed=$((passed + $(grep -c '^PASS ' "$file")))
    failed=$((failed + $(grep -c '^FAIL ' "$file")))
    listed=$((listed + $(grep -c '^MISS ' "$file")))
done
echo "total: $passed passed, $failed failed, $listed listed misses"
echo "CI $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
