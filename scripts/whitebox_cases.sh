#!/usr/bin/env bash
# The bench's white-box checks on their kept bad cases; with names, only those cases
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
base=${WHITEBOX_CASES_BUILD:-build/vscripts/whitebox_cases}

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    for patch in tests/cases/whitebox/*.patch; do
        [ -e "$patch" ] && cases+=("$(basename "$patch" .patch)")
    done
fi
if [ ${#cases[@]} -eq 0 ]; then
    echo "WHITEBOX CASES FAIL: no kept cases in tests/cases/whitebox"
    exit 1
fi

# Each case is a copy of the RTL with its patch, on which the run that its .expected file names
# (line 1) must fail and print the text on line 2.
failures=0
for name in "${cases[@]}"; do
    patch=tests/cases/whitebox/$name.patch
    expected=tests/cases/whitebox/$name.expected
    work=$base/$name
    if [ ! -s "$patch" ] || [ ! -s "$expected" ]; then
        echo "FAIL  $name: no patch or no expected failure"
        failures=$((failures + 1))
        continue
    fi
    run=$(sed -n 1p "$expected")
    text=$(sed -n 2p "$expected")

    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    if ! patch -d "$work/rtl" -p1 --fuzz=0 < "$patch" > "$work/patch.log" 2>&1; then
        cat "$work/patch.log"
        echo "FAIL  $name: the patch does not apply"
        failures=$((failures + 1))
        continue
    fi

    start=$SECONDS
    BENCH_BUILD="$root/$work/bench" tb/run.sh "$work"/rtl/*.sv > "$work/bench.log" 2>&1
    log=$work/bench/$run.log
    if [ ! -s "$log" ]; then
        tail -5 "$work/bench.log"
        echo "FAIL  $name: $run did not run"
        failures=$((failures + 1))
    elif ! grep -qE "^FAIL +$run " "$work/bench.log"; then
        echo "FAIL  $name: $run passed the bad case"
        failures=$((failures + 1))
    elif ! grep -qF -- "$text" "$log"; then
        echo "FAIL  $name: $run failed, but not with: $text"
        failures=$((failures + 1))
    else
        echo "pass  $name ($((SECONDS - start)) s): $run fails with: $text"
    fi
done

if [ $failures -gt 0 ]; then
    echo "WHITEBOX CASES FAIL: $failures of ${#cases[@]} cases"
    exit 1
fi
echo "the white-box checks failed on all ${#cases[@]} kept cases, as they must"
