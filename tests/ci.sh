#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results="$out/results.txt"
: > "$results"

# Run one named step and record its result
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log"
  fi
}

# Wait until another group has written its end mark
wait_for_group() {
  while [ ! -e "$out/group-$1.done" ]; do
    sleep 5
  done
}

# Check a sign-off verdict line, since --only ends in PARTIAL on success
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"' _ "$@"
}

# Source copies of the revised lane, the full-range fix, the 1.2 GHz grade, its curve accuracy revision and
# the revision's lengthened request synchronizer, which the groups below share, so they are made first and alone
step eco-source make eco-source
step eco-range-source make eco-range-source
step grade-source make grade-source
step accuracy-source make accuracy-source
step sync-source make sync-source

# Reference model and the benches of the closed design, and the hand-off keep-out check on its cases
group_models() {
  step keepout-cases make handoff-keepout-cases
  step model python3 model/test_model.py
  for level in lane filter sampler; do
    signoff_step "function-$level" "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/function-$level"
  done
}

# Model checks of the full-range fix, and the benches and mutants of the revised designs, of the compact lane
# after the metal-only change and of the grade's lane. The compact top's and the grade's top and filter benches take about six more minutes, which
# CI has no room for, so only the whole sign-off runs them.
group_functions() {
  step model-eco-range python3 build/eco_range/src/model/test_model.py
  for level in lane_eco sampler_eco lane_compact_eco lane_1200; do
    signoff_step "function-$level" "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/function-$level"
  done
}

# Flow of the closed design through placement, with its checks, and the constraints of its levels before
# routing
group_flow() {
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

  # The compact top's synthesis and constraints before routing, on the compact lane's placed views, once the
  # compact group has placed that lane and this group has written the closed filter's placed views
  wait_for_group compact
  step synth-sampler_compact make synth-sampler_compact placed-views-lane_compact
  signoff_step early-sampler_compact signoff/sampler_compact.toml --early build/sampler_compact/synth.v -D views=placed_views \
    --out "$out/early-sampler_compact"

  # The revised lane's outline and pin comparison, shown failing on a moved pin
  step lef-check-fault make lef-check-fault LEF_FAULT_VIEW=build/lane/placed_views/lane.lef
}

# Compact derivative: the lane's placement with its floorplan check and its spare pool, each shown failing on a
# damaged copy, and the lane's constraints before routing
group_compact() {
  step place-lane_compact make place-lane_compact
  step check-floorplan-fault-lane_compact make check-floorplan-fault-lane_compact
  step spares-lane_compact make spare-check-placed
  step spares-fault-lane_compact make spare-check-fault SPARE_FAULT_ODB=build/lane_compact/placed.odb
  signoff_step early-lane_compact signoff/lane_compact.toml --early build/lane_compact/placed.def --out "$out/early-lane_compact"
}

# 1.2 GHz grade: placement of both partitions with the lane's floorplan check shown failing on a damaged copy,
# the top's synthesis on their placed views, the constraints of all three levels before routing, and the bump
# tables of every top as their generator writes them
group_grade() {
  step place-lane_1200 make place-lane_1200
  step check-floorplan-fault-lane_1200 make check-floorplan-fault-lane_1200
  signoff_step early-lane_1200 signoff/lane_1200.toml --early build/lane_1200/placed.def --out "$out/early-lane_1200"
  step place-filter_1200 make place-filter_1200
  signoff_step early-filter_1200 signoff/filter_1200.toml --early build/filter_1200/placed.def --out "$out/early-filter_1200"
  step synth-sampler_1200 make synth-sampler_1200 placed-views-1200
  signoff_step early-sampler_1200 signoff/sampler_1200.toml --early build/sampler_1200/synth.v -D views=placed_views \
    --out "$out/early-sampler_1200"
  # Constraints of the curve accuracy revision before routing: its synthesized top on the grade lane's
  # placed views, whose pins and outline the revision keeps
  step synth-sampler_1200_eco make synth-sampler_1200_eco
  signoff_step early-sampler_1200_eco signoff/sampler_1200_eco.toml --early build/sampler_1200_eco/synth.v \
    -D lane=lane_1200 -D views=placed_views --out "$out/early-sampler_1200_eco"
  # Constraints of the top with the lengthened request synchronizer, on the same views
  step synth-sampler_1200_sync make synth-sampler_1200_sync
  signoff_step early-sampler_1200_sync signoff/sampler_1200_sync.toml --early build/sampler_1200_sync/synth.v \
    -D lane=lane_1200 -D views=placed_views --out "$out/early-sampler_1200_sync"
  step bumps bash -c 'python3 flow/scripts/bumps.py 344.52 172.26 --output build/ci/sampler_power.toml \
    && cmp build/ci/sampler_power.toml signoff/sampler_power.toml \
    && python3 flow/scripts/bumps.py 303.48 151.74 --row-offset -10.53 --output build/ci/sampler_compact_power.toml \
    && cmp build/ci/sampler_compact_power.toml signoff/sampler_compact_power.toml \
    && python3 flow/scripts/bumps.py 313.2 156.6 --row-offset -8.1 --output build/ci/sampler_1200_power.toml \
    && cmp build/ci/sampler_1200_power.toml signoff/sampler_1200_power.toml'
}

# The revised model's checks, which balance the groups' times, and the curve accuracy revision of the grade:
# its model checks, the table's accuracy over both curves with the
# damaged table, the revised lane's bench with coverage and mutants, two runs of the revised sampler bench that
# read ID and convert through the new map, with the old ID shown failing, the register run of the sampler bench
# through the lengthened request synchronizer, and the lane's constraints on its synthesized netlist
group_revision() {
  step model-eco python3 build/eco/src/model/test_model.py
  step model-accuracy python3 build/accuracy/src/model/test_model.py
  step accuracy-check make accuracy-check
  step accuracy-check-fault make accuracy-check-fault
  step sampler-bench-1200-eco make sampler-bench-1200-eco
  step sampler-bench-1200-eco-fault make sampler-bench-1200-eco-fault
  step sampler-bench-1200-sync make sampler-bench-1200-sync
  step register-timing make register-timing
  step register-timing-fault make register-timing-fault
  signoff_step function-lane_1200_eco signoff/lane_1200_eco.toml --only lock,design,bench,coverage,mutants \
    --out "$out/function-lane_1200_eco"
  step synth-lane_1200_eco make synth-lane_1200_eco
  signoff_step early-lane_1200_eco signoff/lane_1200_eco.toml --early build/lane_1200_eco/synth.v --out "$out/early-lane_1200_eco"
}

# Run the six groups side by side, each writing its own transcript, and show each when it ends
rm -f "$out"/group-*.done
for group in models functions flow compact grade revision; do
  { "group_$group"; touch "$out/group-$group.done"; } > "$out/group-$group.txt" 2>&1 &
done
wait
for group in models functions flow compact grade revision; do
  echo
  echo "== group $group"
  cat "$out/group-$group.txt"
done

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo
if [ "$failed" -gt 0 ]; then
  echo "failed: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
