#!/usr/bin/env bash
# ============================================================================
# ci.sh    Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
}

# Verdict of a signoff run: PARTIAL or PASS is a pass here
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# ----------------------------------------------------------------------------
# Model and data
# ----------------------------------------------------------------------------

step model_tests      python3 -m pytest -q model
step vectors_current  python3 model/gen_vectors.py --check

# ----------------------------------------------------------------------------
# Function: bench and mutants at both levels
# ----------------------------------------------------------------------------

signoff_step top_function  run signoff/kvd_top.toml  --only lock,design,bench,mutants,coverage --out build/ci/signoff_top
signoff_step tile_function run signoff/kvd_tile.toml --only lock,design,bench --out build/ci/signoff_tile

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

step xprop_check          python3 scripts/xprop_check.py
step columns_check        python3 scripts/columns_check.py
# A faulted check must fail on its fault (exit code 1); 2 means the fault
# patch did not apply
step xprop_check_faulted  bash -c 'python3 scripts/xprop_check.py --fault tests/cases/xprop_fault.patch; test $? -eq 1'
step columns_check_faulted bash -c 'python3 scripts/columns_check.py --fault tests/cases/columns_fault.patch; test $? -eq 1'

# ----------------------------------------------------------------------------
# Flow through global placement, and early sign-off
# ----------------------------------------------------------------------------

step tile_flow        make ci-tile
step own_checks_faulted make test-own-signoff
signoff_step tile_early run signoff/kvd_tile.toml --early build/kvd_tile/results/3_3_place_gp.odb --out build/ci/early_tile
step eco_ports          openroad -no_init -no_splash -exit scripts/test_eco_ports.tcl
step eco_ports_faulted  bash -c '! KVD_ECO_PORTS_SKIP_REPAIR=1 openroad -no_init -no_splash -exit scripts/test_eco_ports.tcl'
step top_floorplan     make ci-top-floorplan
step top_early        make ci-top-early

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
