#!/bin/bash
# Continuous-integration checks, in order; prints one line a check and a
# closing count. Every check runs even when an earlier one failed, except
# where it needs that check's output.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# reference model and unit tests
check model_tests python3 -m pytest -q tests/model
check unit_requant make -C tests/unit/requant
check unit_align tests/unit/align/run.sh
check unit_link tests/unit/link/run.sh build/ci/unit_link
check unit_regs tests/unit/regs/run.sh
check unit_occ tests/occ/run.sh
check xprop tests/xprop/run.sh

# sign-off checks on the sources: lock, design, bench, mutants and coverage
# of the 6-lane block, lock, design and bench of the 8-lane derivative
check signoff_function signoff run signoff/organza_psl.toml -j 8 --out build/ci/signoff_function \
  --only lock,design,bench,mutants,coverage
check signoff_x8_function signoff run signoff/organza_psl_x8.toml -j 8 --out build/ci/signoff_x8_function \
  --only lock,design,bench

# revision 2: the patch applies to a copy of the sources, and the lock,
# design and bench of the patched 6-lane block pass
check eco_sources make eco-sources
check signoff_eco1_function signoff run signoff/organza_psl_eco1.toml -j 8 --out build/ci/signoff_eco1_function \
  --only lock,design,bench

# revision 3: its patch applies after revision 2's, and the lock, design and
# bench of the patched 6-lane block pass
check eco2_sources make eco2-sources
check signoff_eco2_function signoff run signoff/organza_psl_eco2.toml -j 8 --out build/ci/signoff_eco2_function \
  --only lock,design,bench

# revision 4: its patch applies after revisions 2 and 3, and the lock,
# design and bench of the low-power block pass
check lp_sources make lp-sources
check signoff_lp_function signoff run signoff/organza_psl_lp.toml -j 8 --out build/ci/signoff_lp_function \
  --only lock,design,bench

# revision 4: held macro read data at the units, and the top testbench with
# one history clock gate opened a cycle late
check unit_lp_hold make lp-unit
check unit_lp_hold_negative make lp-unit-negative
check lp_fault make lp-fault

# the flow through global placement, its equivalence check and the early sign-off
check flow make ci-flow
check equivalence make equivalence
check equivalence_placed make equivalence-placed
check equivalence_placed_negative make equivalence-placed-negative
check signoff_early signoff run signoff/organza_psl.toml -j 8 --early build/flow/4_global_place.def
check floorplan make check-floorplan
check floorplan_negative make check-floorplan-negative

# the derivative through placement, its floorplan check and its early sign-off
check x8_flow make ci-flow LEVEL=organza_psl_x8
check x8_signoff_early signoff run signoff/organza_psl_x8.toml -j 8 --early build/organza_psl_x8/flow/4_global_place.def

echo
if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
