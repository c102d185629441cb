#!/bin/bash
# Landing checks: each step passes or fails on its own, and the last line counts them.
# Independent groups run side by side with pinned thread counts: the three function levels
# at 3 cores each, the section after the ECO and then the 900 ps grade's early checks at 2,
# and the section's placement with the early checks at 4.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out/status"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$out/status/$name"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > "$out/status/$name"
  fi
  cat "$out/status/$name"
}

# LOCKED LIMITS AND MODELS
step lock signoff lock
step model python3 model/sja_model.py
step cases python3 model/make_cases.py --check

# SECOND BENCH
step ring-frame-bench make ring-frame-bench

# FUNCTION AT EVERY LEVEL
for level in sja_section sja_agg sja_top; do
  step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/$level.function" -j 3 &
done

# FUNCTION OF THE SECTION AFTER THE ECO, THEN EARLY SIGN-OFF OF THE 900 PS GRADE
{
  step eco-sources make eco-sources
  step function-sja_section_eco signoff run signoff/sja_section_eco.toml \
    --only design,bench,coverage,mutants --out build/signoff/sja_section_eco.function -j 2
  step early-sja_section_g900 make g900-early-sja_section THREADS=2
  step early-sja_agg_g900 make g900-early-sja_agg THREADS=2
  step early-sja_top_g900 make g900-early-sja_top THREADS=2
} &

# SECTION THROUGH GLOBAL PLACEMENT, AND EARLY SIGN-OFF OF EVERY LEVEL
{
  step place-sja_section make place-sja_section THREADS=4
  step constraints-sja_section tools/constraint_matches.sh build/sja_section/layout/logs/2_floorplan.log \
    build/sja_section/layout/logs/3_1_global.log build/sja_section/layout/logs/3_place.log \
    build/sja_section/layout/logs/3_place_timing.log
  step floorplan-sja_section make check-floorplan-sja_section
  step equiv-sja_section make equiv-sja_section NETLIST=build/sja_section/layout/3_place.v
  step early-sja_section signoff run signoff/sja_section.toml --early build/sja_section/layout/3_place.def \
    --out build/signoff/sja_section.early -j 4
  step early-sja_agg make early-sja_agg THREADS=4
  step early-sja_top make early-sja_top THREADS=4
} &

wait

# SUMMARY
passed=$(cat "$out"/status/* | grep -c '^PASS')
failed=$(cat "$out"/status/* | grep -c '^FAIL')
for status in "$out"/status/*; do
  if grep -q '^FAIL' "$status"; then
    name=$(basename "$status")
    echo "== $name"
    tail -n 40 "$out/$name.log"
  fi
done
echo "failed steps: $(grep -l '^FAIL' "$out"/status/* 2>/dev/null | xargs -r -n1 basename | tr '\n' ' ')"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 19 ]
