#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAILED after $((SECONDS - start)) s"
    fi
}

# Check the model and that the committed cases are its output
step model python3 model/test_model.py
step cases bash -c "rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases && diff -r -x README.rst build/ci/cases tests/cases"

# Run the bench, the mutants and coverage under sign-off
step function signoff run signoff/chest.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Patch the copies of interface version 2 and run its bench, mutants and
# coverage under both fixed layouts' configurations, which share the design file
step v2-sources make v2-sources
step v2-model python3 build/v2/model/test_model.py
step v2-function signoff run signoff/chest_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_v2_function
step v2-compact-function signoff run signoff/chest_compact_eco.toml --only lock,design,bench --out build/signoff/ci_v2_compact_function

# Run the flow through placement
step synthesis make synth
step placement make place

# Prove the placed netlist equal to the RTL
step equivalence make equiv-placed

# Hold the placed design to the constraints and taps
step early signoff run signoff/chest.toml --early build/place/chest.def --out build/signoff/ci_early

# Hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

# Report the spare cells and their reach on the placed design
step spares make spare-report

# Take the compact outline through placement from the same synthesis, and
# hold it to its constraints, taps and floorplan targets
step compact-placement make place OUTLINE=compact
step compact-early signoff run signoff/chest_compact.toml --early build/compact/place/chest.def --out build/signoff/ci_compact_early
step compact-floorplan make check-floorplan OUTLINE=compact
step compact-spares make spare-report OUTLINE=compact

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
