#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and count its result
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log"
  fi
}

# Check a sign-off verdict line, since --only ends in PARTIAL on success
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"' _ "$@"
}

# Reference model
step model python3 model/test_model.py

# Benches and mutants at every level
for level in lane filter sampler; do
  signoff_step "function-$level" "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/function-$level"
done

# Revised lane: the patched copy, its model checks, and the benches and mutants of both revised designs
step eco-source make eco-source
step model-eco python3 build/eco/src/model/test_model.py
for level in lane_eco sampler_eco; do
  signoff_step "function-$level" "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/function-$level"
done

# Lane flow through placement, with its floorplan and constraint checks
step place-lane make place-lane
step check-faults-lane make check-faults-lane
step check-floorplan-fault-lane make check-floorplan-fault-lane
step equiv-lane make equiv-lane

# Full-width matrix result register and flags after synthesis and placement
step result-register-synth python3 tests/check_result_register.py build/lane/synth.v
step result-register-placed python3 tests/check_result_register.py build/lane/placed.v
step result-register-fault bash -c 'tests/cases/lane_bad_result_register.sh build/lane/synth.v build/ci/bad_result.v && ! python3 tests/check_result_register.py build/ci/bad_result.v'

# Constraints of every level before routing
signoff_step early-lane signoff/lane.toml --early build/lane/placed.def --out "$out/early-lane"
step synth-filter make synth-filter
signoff_step early-filter signoff/filter.toml --early build/filter/synth.v --out "$out/early-filter"
step synth-sampler make synth-sampler placed-views
signoff_step early-sampler signoff/sampler.toml --early build/sampler/synth.v -D views=placed_views --out "$out/early-sampler"

# Compact derivative: the lane's placement with its floorplan check and its spare pool, each shown failing on a
# damaged copy, and the constraints of both levels before routing
step place-lane_compact make place-lane_compact
step check-floorplan-fault-lane_compact make check-floorplan-fault-lane_compact
step spares-lane_compact make spare-check-placed
step spares-fault-lane_compact make spare-check-fault SPARE_FAULT_ODB=build/lane_compact/placed.odb
signoff_step early-lane_compact signoff/lane_compact.toml --early build/lane_compact/placed.def --out "$out/early-lane_compact"
step synth-sampler_compact make synth-sampler_compact placed-views-lane_compact
signoff_step early-sampler_compact signoff/sampler_compact.toml --early build/sampler_compact/synth.v -D views=placed_views \
  --out "$out/early-sampler_compact"

# Full-range luma fix: its patched copy, the model checks, and the benches and mutants of the compact lane after
# the metal-only change. The compact top's benches take about two and a half more minutes, which CI has no room
# for, so only the whole sign-off runs them.
step eco-range-source make eco-range-source
step model-eco-range python3 build/eco_range/src/model/test_model.py
signoff_step function-lane_compact_eco signoff/lane_compact_eco.toml --only lock,design,bench,coverage,mutants \
  --out "$out/function-lane_compact_eco"

# Bump tables of both tops, as their generator writes them
step bumps bash -c 'python3 flow/scripts/bumps.py 344.52 172.26 --output build/ci/sampler_power.toml \
  && cmp build/ci/sampler_power.toml signoff/sampler_power.toml \
  && python3 flow/scripts/bumps.py 303.48 151.74 --row-offset -10.53 --output build/ci/sampler_compact_power.toml \
  && cmp build/ci/sampler_compact_power.toml signoff/sampler_compact_power.toml'

# The revised lane's outline and pin comparison, shown failing on a moved pin
step lef-check-fault make lef-check-fault LEF_FAULT_VIEW=build/lane/placed_views/lane.lef


echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
