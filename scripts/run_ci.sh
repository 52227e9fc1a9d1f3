#!/bin/bash
# steps of the landing check, each a make target or a sign-off group
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$log"
  fi
}

signoff_step() {
  local level=$1
  local groups=$2
  shift 2
  signoff run "signoff/$level.toml" --only "$groups" --out "build/ci/signoff_$level" -j 8 "$@"
}

step lock signoff lock
step engine_bench signoff_step quad_engine lock,design,bench,coverage,mutants
step top_bench signoff_step helix_finder lock,design,bench,coverage,mutants
step kit_setup make test-kit
step withdrawn make test-withdrawn
step whitebox make whitebox test-whitebox
step engine_flow make ci-flow
step engine_equiv make ci-equiv
step floorplan make ci-floorplan test-spare-check
step early make ci-early
step pins make test-pin-places ENGINE_VIEWS_FROM=build/quad_engine/5_detail_place.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
