#!/usr/bin/env bash
# the steps of continuous integration, each counted, every step run
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
FLOW_DIR=${FLOW_DIR:-build/flow}
SIGNOFF_CONFIG=signoff/bongora_rsd.toml
mkdir -p "$CI_DIR"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name"
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: pass in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -30 "$CI_DIR/$name.log"
    echo "== $name: FAIL in $(( $(date +%s) - start )) s, log $CI_DIR/$name.log"
  fi
}

# every sign-off configuration includes the locked limits and the shared
# [[retimed]] entry, and the check refuses one that does not
step configurations bash -c "python3 scripts/check_configs.py && \
  ! python3 scripts/check_configs.py tests/cases/config_without_retimed.toml"

# models and unit benches
step model python3 -m unittest discover -s model
step vectors python3 model/gen_vectors.py --check
for unit in datapath engine replay ingress regs; do
  step "unit-$unit" make --no-print-directory "unit-$unit"
done

# sign-off on the sources: lock, design, bench, mutants and coverage
step function signoff run "$SIGNOFF_CONFIG" -j 4 --only lock,design,bench,mutants,coverage --out "$CI_DIR/function"

# the ECO of release 1.1: its patched copy, then lock, design and bench
step eco1-function bash -c "make --no-print-directory eco1-src && \
  signoff run signoff/bongora_rsd_eco1.toml -j 4 --only lock,design,bench --out $CI_DIR/eco1-function"

# the power recovery of release 1.2: its configuration's lock and design (its
# bench is ECO 1's, run above), and the comparison of the kit's
# threshold-voltage twins, which must also refuse a twin with a moved pin
step power1-config bash -c "make --no-print-directory eco1-src && \
  signoff run signoff/bongora_rsd_power1.toml -j 4 --only lock,design --out $CI_DIR/power1-config"
step vt-twins bash -c "python3 scripts/check_vt_pairs.py --out $CI_DIR/vt_pairs.tsv \
  --lef \$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef && \
  ! python3 scripts/check_vt_pairs.py --out $CI_DIR/vt_pairs_moved_pin.tsv \
  --lef tests/cases/vt_pairs_moved_pin/cell_{R,L,SL}.lef"

# four-state reset check
step xcheck make --no-print-directory xcheck

# synthesis and its proof, placement, the placed netlist's proof,
# floorplan and scan targets
step synthesis make --no-print-directory equiv
step placement make --no-print-directory flow FLOW_DIR="$FLOW_DIR"
step equivalence make --no-print-directory equiv-placed PLACED_DB="$FLOW_DIR/6_detail_place.odb"
step floorplan make --no-print-directory check-floorplan FLOW_DIR="$FLOW_DIR"

# speed grade 1200: its patched copy, lock, design, bench, mutants and
# coverage, its units, the project's thirteen RTL runs with the assertions
# that the bench binds into the dispatch and the RAM wrappers (the long
# random run among them, which sign-off's limit of 12 runs leaves out), the
# two mutants that survive sign-off's draw, which those assertions must
# catch, and the four-state check, then synthesis and its proof, placement
# in the 1.0 floorplan, the placed netlist's proof, the floorplan against
# 1.0's and the one period in every constraint
step g1200-function bash -c "make --no-print-directory g1200-src && \
  signoff run signoff/bongora_rsd_1200.toml -j 4 --only lock,design,bench,mutants,coverage --out $CI_DIR/g1200-function"
for unit in engine replay; do
  step "g1200-unit-$unit" make --no-print-directory "g1200-unit-$unit"
done
step g1200-bench make --no-print-directory g1200-bench
step g1200-mutants make --no-print-directory g1200-mutants
step g1200-xcheck make --no-print-directory g1200-xcheck
step g1200-synthesis make --no-print-directory g1200-equiv
step g1200-placement make --no-print-directory g1200-flow
step g1200-equivalence make --no-print-directory g1200-equiv-placed
step g1200-floorplan make --no-print-directory g1200-check-placed-floorplan
step g1200-period make --no-print-directory g1200-check-period

# release 2.1: the spare-cell configuration's lock and design, ECO 2's
# patched copy with its lock, design, bench, the project's RTL runs with the
# bound assertions, the three mutants that survive sign-off's draw, which
# they must catch, the four-state check, and its presetn_stopped run on
# release 2.0, which must fail
step spare-config bash -c "make --no-print-directory g1200-src && \
  signoff run signoff/bongora_rsd_1200_spare.toml -j 4 --only lock,design --out $CI_DIR/spare-config"
step eco2-function bash -c "make --no-print-directory eco2-src && \
  signoff run signoff/bongora_rsd_1200_eco2.toml -j 4 --only lock,design,bench --out $CI_DIR/eco2-function"
step eco2-bench make --no-print-directory eco2-bench
step eco2-mutants make --no-print-directory eco2-mutants
step eco2-xcheck make --no-print-directory eco2-xcheck
step eco2-synthesis make --no-print-directory eco2-equiv
step eco2-bench-release-2-0 make --no-print-directory eco2-bench-release-2-0

# release 3.0, the portrait derivative: its configuration's lock and design
# (its bench is ECO 2's, run above), synthesis of ECO 2's sources, placement
# in the portrait floorplan with spare cells, and the floorplan check, which
# must also refuse the grade's landscape placement and a grid with M5 straps
# across the ram column
step portrait-config bash -c "make --no-print-directory eco2-src && \
  signoff run signoff/bongora_rsd_1200_portrait.toml -j 4 --only lock,design --out $CI_DIR/portrait-config"
step portrait-placement make --no-print-directory portrait-flow
step portrait-equivalence make --no-print-directory portrait-equiv-placed
step portrait-floorplan make --no-print-directory portrait-check-placed-floorplan
step portrait-floorplan-refusals make --no-print-directory portrait-check-floorplan-refusals \
  PORTRAIT_LANDSCAPE_DB=build/g1200/flow/6_detail_place.odb

# ECO 3 (releases 1.3, 2.2 and 3.1) on both source lines: the patched
# copies with lock, design and bench, the project's RTL runs, the switch-over
# run on the RTL without the ECO, which must fail, the mutants that survive
# sign-off's draw, the four-state check, and synthesis with its proof. The
# ECO's layouts are metal-only changes of routed databases, which CI does
# not build.
step eco3-1x-function bash -c "make --no-print-directory eco3-1x-src && \
  signoff run signoff/bongora_rsd_eco3.toml -j 4 --only lock,design,bench --out $CI_DIR/eco3-1x-function"
step eco3-1x-bench make --no-print-directory eco3-1x-bench
step eco3-1x-bench-release-1-2 make --no-print-directory eco3-1x-bench-release-1-2
step eco3-1x-xcheck make --no-print-directory eco3-1x-xcheck
step eco3-1x-synthesis make --no-print-directory eco3-1x-equiv
step eco3-function bash -c "make --no-print-directory eco3-src && \
  signoff run signoff/bongora_rsd_1200_portrait_eco3.toml -j 4 --only lock,design,bench --out $CI_DIR/eco3-function"
step eco3-config signoff run signoff/bongora_rsd_1200_eco3.toml -j 4 --only lock,design --out "$CI_DIR/eco3-config"
step eco3-bench make --no-print-directory eco3-bench
step eco3-bench-release-3-0 make --no-print-directory eco3-bench-release-3-0
step eco3-mutants make --no-print-directory eco3-mutants
step eco3-xcheck make --no-print-directory eco3-xcheck
step eco3-synthesis make --no-print-directory eco3-equiv
# Early sign-off of every configuration that CI places or synthesizes, on
# its placed DEF or its synthesized netlist. The runs read only what the
# steps above built, so they run side by side, two jobs each.
early_step() {
  step "$1" signoff run "signoff/$2.toml" -j 2 --early "$3" --out "$CI_DIR/$1"
}
early_step early bongora_rsd "$FLOW_DIR/6_detail_place.def" > "$CI_DIR/early.out" 2>&1 &
early_step g1200-early bongora_rsd_1200 build/g1200/flow/6_detail_place.def > "$CI_DIR/g1200-early.out" 2>&1 &
early_step portrait-early bongora_rsd_1200_portrait build/portrait/flow/6_detail_place.def \
  > "$CI_DIR/portrait-early.out" 2>&1 &
early_step eco3-1x-early bongora_rsd_eco3 build/eco3/synth_1x/bongora_rsd.v > "$CI_DIR/eco3-1x-early.out" 2>&1 &
early_step eco3-early bongora_rsd_1200_eco3 build/eco3/synth/bongora_rsd.v > "$CI_DIR/eco3-early.out" 2>&1 &
early_step eco3-portrait-early bongora_rsd_1200_portrait_eco3 build/eco3/synth/bongora_rsd.v \
  > "$CI_DIR/eco3-portrait-early.out" 2>&1 &
wait
for name in early g1200-early portrait-early eco3-1x-early eco3-early eco3-portrait-early; do
  cat "$CI_DIR/$name.out"
  if grep -q "^== $name: pass in" "$CI_DIR/$name.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
