#!/usr/bin/env bash
# Runs the whole sign-off on each configuration named before '--', then the
# project's scripts named after it, and ends on every verdict.
set -u
cd "$(dirname "$0")/.."
configs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    configs+=("$1")
    shift
done
[ $# -gt 0 ] && shift
mkdir -p build/signoff
verdicts=()
status=0

# SIGN-OFF RUNS
# One at a time by default (SIGNOFF_PARALLEL), at 8 jobs (SIGNOFF_JOBS). Two
# whole runs side by side at 4 jobs each took at most 40.6 GB of the
# machine's 48 GB on the 88,000 cells of run 31, and on the 100,000 of
# release 1.3's layouts the machine's memory limit stopped one of two, with
# a views check beside them (run 36).
run_one() {
    local config=$1 name
    name=$(basename "$config" .toml)
    signoff run "$config" -j "${SIGNOFF_JOBS:-8}" > "build/signoff/$name.log" 2>&1
}
running=0
for config in "${configs[@]}"; do
    if [ "$running" -ge "${SIGNOFF_PARALLEL:-1}" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_one "$config" &
    running=$((running + 1))
done
wait
for config in "${configs[@]}"; do
    name=$(basename "$config" .toml)
    log=build/signoff/$name.log
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    [ -n "$verdict" ] || verdict="SIGNOFF ERROR $name: no verdict in $log"
    case "$verdict" in
        "SIGNOFF PASS"*) ;;
        *) status=1 ;;
    esac
    verdicts+=("$verdict")
done

# PROJECT SCRIPTS
scripts/run_checks.sh "$@" > build/signoff/scripts.txt 2>&1 || status=1
cat build/signoff/scripts.txt

echo
echo "VERDICTS"
for verdict in "${verdicts[@]}"; do
    echo "$verdict"
done
echo "scripts: $(tail -n 1 build/signoff/scripts.txt)"
exit $status
