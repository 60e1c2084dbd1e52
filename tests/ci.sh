#!/usr/bin/env bash
# Landing checks
#
# Each step runs to the end. A step that fails counts as a failure unless its
# key stands in signoff/pending, where it is a listed miss with its reason.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
missed=0

listed() {
    grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

step() {
    local key=$1
    shift
    local log=build/ci/$key.log
    echo "== $key: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $key ($((SECONDS - start)) s)"
        passed=$((passed + 1))
        # Report the listed misses that a passing step's own checks printed
        local inner
        inner=$(grep -c "^MISS " "$log")
        if [ "$inner" -gt 0 ]; then
            grep "^MISS " "$log"
            missed=$((missed + inner))
        fi
    elif listed "$key"; then
        echo "MISS $key, listed in signoff/pending ($((SECONDS - start)) s)"
        tail -n 5 "$log"
        missed=$((missed + 1))
    else
        echo "FAIL $key ($((SECONDS - start)) s)"
        tail -n 40 "$log"
        failed=$((failed + 1))
    fi
}

# Function: lock, design, bench and mutants in the sign-off command
step signoff-function signoff run signoff/ima.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function -j 8

# Flow through global placement, with its own checks
step flow-place make place

# Placed design against the floorplan and scan targets
step floorplan-check make check-floorplan

# Scan chains flushed on the placed netlist, and control outputs known after reset
step scan-shift make scan-shift
step reset-xcheck make reset-xcheck

# Constraints and taps on the placed design in every mode
step signoff-early make early

# Equivalence of the last netlist of that flow with the RTL
step equivalence make equivalence

# The updated kit's views, and their check on damaged copies
step kit-update make kit-update
step kit-update-cases make kit-update-cases

# The floorplan, abstract, constraint, banned-cell and ECO-rules checks on their bad cases
step check-cases make check-cases

# The strict antenna check on its bad case (the blocks' GDS are checked outside CI)
step antenna-strict-case make antenna-strict-case

if [ "$missed" -gt 0 ]; then
    echo "$missed listed misses (signoff/pending)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
