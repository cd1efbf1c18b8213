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
# One at a time, since a whole run takes most of the machine's memory.
for config in "${configs[@]}"; do
    name=$(basename "$config" .toml)
    log=build/signoff/$name.log
    signoff run "$config" -j "${SIGNOFF_JOBS:-8}" > "$log" 2>&1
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
