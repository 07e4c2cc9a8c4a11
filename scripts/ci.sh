#!/usr/bin/env bash
set -u
mkdir -p build/ci
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log build/ci/$1.log)"
    tail -20 "build/ci/$1.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

step model make model-check cases-check
step unit make unit
step four-state make four-state four-state-negative

# the function and handshake checks use other cores than the flow, so they run beside it
make function-ci > build/ci/function.log 2>&1 &
function_job=$!
make sync-random sync-random-negative size-hold size-hold-negative bench-cases-negative power-up power-up-negative \
	power-up-assert-negative \
	> build/ci/handshake.log 2>&1 &
handshake_job=$!

step flow make flow-ci check-spares check-spares-negative
step early make early-ci

wait $function_job
record function $?
wait $handshake_job
record handshake $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
