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

# the patches of revisions 2, 3 and 4 apply, each to a copy of the sources
# patched by the ones before it
check eco_sources make eco-sources
check eco2_sources make eco2-sources
check lp_sources make lp-sources

# revision 4: held macro read data at the units, and the top testbench with
# one history clock gate opened a cycle late
check unit_lp_hold make lp-unit
check unit_lp_hold_negative make lp-unit-negative
check lp_fault make lp-fault

# revisions 5 and 6: the change and its tests apply to the sources of
# revisions 3 and 4, the lock, design and bench of each 6-lane block pass,
# and the register and link unit benches pass on the revision 5 sources
check rev5_sources make rev5-sources
check signoff_rev5_function signoff run signoff/organza_psl_rev5.toml -j 8 --out build/ci/signoff_rev5_function \
  --only lock,design,bench
check rev5_unit make rev5-unit
check rev6_sources make rev6-sources
check signoff_rev6_function signoff run signoff/organza_psl_lp_rev6.toml -j 8 --out build/ci/signoff_rev6_function \
  --only lock,design,bench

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
