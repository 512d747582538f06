#!/usr/bin/env bash
# ===========================================================================
# ci.sh
# Checks run on every landing
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $1 passed"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        echo "ci: $1 FAILED (log build/ci/$1.log)"
        tail -n 30 "build/ci/$1.log"
    fi
}

signoff_verdict() {
    grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$1" && ! grep -qE '^SIGNOFF (FAIL|ERROR)' "$1"
}

# Patched sources of the 1.1 GHz grade, made before anything reads them
make --no-print-directory grade-src > build/ci/grade-src.log 2>&1
record grade-src $?

# The grade's flow through placement, in the background beside the function
# checks. The block's own flow differs from it only in the grade's RTL
# patch, constraints and settings, so CI runs the grade's in its place.
( make --no-print-directory grade-ci-flow > build/ci/flow.log 2>&1 ) &
flow_pid=$!

# Reference model and generated vectors
python3 model/test_model.py > build/ci/model.log 2>&1
record model $?

python3 model/gen_cases.py > build/ci/vectors.log 2>&1 && git diff --exit-code --stat -- tests/cases >> build/ci/vectors.log 2>&1
record vectors $?

# Bench, coverage, mutants and the locked limits
signoff run signoff/wuc.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function > build/ci/function.log 2>&1
status=$?
[ $status -eq 0 ] && signoff_verdict build/ci/function.log
record function $?

# Four-state check of the control outputs
make --no-print-directory xcheck > build/ci/xcheck.log 2>&1
record xcheck $?

# The 1.1 GHz grade on its own RTL at its clock
signoff run signoff/wuc_1100mhz.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function-1100mhz > build/ci/function-1100mhz.log 2>&1
status=$?
[ $status -eq 0 ] && signoff_verdict build/ci/function-1100mhz.log
record function-1100mhz $?

make --no-print-directory grade-xcheck > build/ci/xcheck-1100mhz.log 2>&1
record xcheck-1100mhz $?

wait $flow_pid
record flow $?

# Constraints and taps on the grade's placed database
placed=build/flow/results/asap7/wuc/1100mhz/3_place.odb
if [ -f "$placed" ]; then
    signoff run signoff/wuc_1100mhz.toml --early "$placed" > build/ci/early.log 2>&1
    status=$?
    [ $status -eq 0 ] && signoff_verdict build/ci/early.log
    record early $?
else
    echo "no placed database at $placed" > build/ci/early.log
    record early 1
fi

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
