#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
ci_start=$SECONDS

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

# Run the bench of version 1
# The mutants and coverage of versions 1 and 2 and of release 2.1 run in the
# whole sign-offs (make signoff, make signoff-eco and make signoff-lp). Those
# of the delivered RTL, releases 1.4 and 2.2, run here.
step function signoff run signoff/chest.toml --only lock,design,bench --out build/signoff/ci_function

# Patch the copies of interface version 2 and run its bench under both fixed
# layouts' configurations, which share the design file
step v2-sources make v2-sources
step v2-model python3 build/v2/model/test_model.py
step v2-function signoff run signoff/chest_eco.toml --only lock,design,bench --out build/signoff/ci_v2_function
step v2-compact-function signoff run signoff/chest_compact_eco.toml --only lock,design,bench --out build/signoff/ci_v2_compact_function

# Patch the copies of release 1.4: version 2 with the start and status fix,
# and run its bench
step fix-sources make fix-sources
step fix-function signoff run signoff/chest_fix.toml --only lock,design,bench --out build/signoff/ci_fix_function

# Patch the copies of release 1.5: release 1.4 with the busy status fix, and
# run its bench, mutants and coverage
step busy-sources make busy-sources
step busy-function signoff run signoff/chest_busy.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_busy_function

# Patch the spin's copies: version 2 with the power patches
step lp-sources make lp-sources

# Take the spin through placement
# The base outlines' synthesis, placement, equivalence, early, floorplan and
# spare steps moved to make signoff and make signoff-compact, whose sign-off
# holds the final layout to the constraints, taps and RTL. They took 18
# minutes, which with the spin's 9 would take CI well past about 20 minutes.
step lp-synthesis make lp-synth
step lp-placement make lp-place

# Prove the spin's placed netlist equal to its patched RTL
step lp-equivalence make lp-equiv-placed

# Hold the spin's placed design to its constraints, taps, floorplan and spares
step lp-early signoff run signoff/chest_lp.toml --early build/lp/place/chest.def --out build/signoff/ci_lp_early
step lp-floorplan make check-floorplan OUTLINE=compact LAYOUT_BUILD=build/lp
step lp-spares make spare-report OUTLINE=compact LAYOUT_BUILD=build/lp

# Run the version 2 bench on the spin's patched RTL under its configuration
step lp-function signoff run signoff/chest_lp.toml --only lock,design,bench --out build/signoff/ci_lp_function

# Patch the copies of release 2.2: the spin's with the start and status fix,
# and run its bench
step lpfix-sources make lpfix-sources
step lpfix-function signoff run signoff/chest_lp_fix.toml --only lock,design,bench --out build/signoff/ci_lpfix_function

# Patch the copies of release 2.3: release 2.2's with the busy status fix,
# and run its bench, mutants and coverage
step lpbusy-sources make lpbusy-sources
step lpbusy-function signoff run signoff/chest_lp_busy.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_lpbusy_function

# Prove the engine's surviving mutant equivalent on the delivered RTL
step busy-proof make busy-proof BUSY_RTL=build/v2lpbusy/rtl

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $((SECONDS - ci_start)) s in all"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
