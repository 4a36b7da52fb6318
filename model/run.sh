#!/bin/bash
# Murphi model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/model}
threads=4
time_limit=300
failures=0

# check tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (install the rumur package)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# build one verifier from a model file
build_model() {
  local name=$1 source=$2
  echo "model: generating $name"
  if ! rumur --threads "$threads" --colour off "$source" -o "$build/$name.c" >"$build/$name.gen.log" 2>&1; then
    cat "$build/$name.gen.log" >&2
    return 1
  fi
  echo "model: compiling $name"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1 || {
    cat "$build/$name.cc.log" >&2
    return 1
  }
}

# run one verifier and report its summary
run_verifier() {
  local name=$1
  local start status
  start=$(date +%s)
  echo "model: checking $name"
  timeout "$time_limit" "$build/$name" >"$build/$name.log" 2>&1
  status=$?
  echo "model: $name finished in $(( $(date +%s) - start )) s with status $status"
  grep -E 'states, .* rules fired' "$build/$name.log" | sed 's/^[[:space:]]*/model:   /'
  return $status
}

# check the models
for name in slice_pipeline power_messages; do
  if ! build_model "$name" "$root/model/$name.m"; then
    echo "model: FAIL $name does not build"
    failures=$((failures + 1))
    continue
  fi
  if run_verifier "$name" && grep -q '^[[:space:]]*No error found' "$build/$name.log"; then
    echo "model: PASS $name"
  else
    grep -A2 'error trace for' "$build/$name.log" | sed 's/^/model:   /'
    echo "model: FAIL $name (see $build/$name.log)"
    failures=$((failures + 1))
  fi
done

# check each altered copy: a bad rule must fail with its message, and a
# variant without a message must pass
while IFS='|' read -r model setting value message; do
  name=$(echo "${model}_${setting}" | tr 'A-Z' 'a-z')
  sed -E "s/^( *$setting: )[a-z]+;/\1$value;/" "$root/model/$model.m" >"$build/$name.m"
  if cmp -s "$build/$name.m" "$root/model/$model.m"; then
    echo "model: FAIL $name (setting $setting not found)"
    failures=$((failures + 1))
    continue
  fi
  if ! build_model "$name" "$build/$name.m"; then
    echo "model: FAIL $name does not build"
    failures=$((failures + 1))
    continue
  fi
  if [ -z "$message" ]; then
    if run_verifier "$name" && grep -q '^[[:space:]]*No error found' "$build/$name.log"; then
      echo "model: PASS $name"
    else
      grep -A2 'error trace for' "$build/$name.log" | sed 's/^/model:   /'
      echo "model: FAIL $name (see $build/$name.log)"
      failures=$((failures + 1))
    fi
    continue
  fi
  run_verifier "$name"
  if grep -A2 'error trace for' "$build/$name.log" | grep -q "$message"; then
    echo "model: PASS $name is rejected with \"$message\""
  else
    echo "model: FAIL $name was not rejected with \"$message\""
    failures=$((failures + 1))
  fi
done <<'EOF'
slice_pipeline|FORWARD_FIRST|false|merge lost an update
power_messages|ACK_FROM_STATE|true|pwr_ack rose without pwr_req
power_messages|DRAIN_ON_CREDITS|true|update lost at the clamps
power_messages|DRAIN_IGNORES_SLICE_UPDATES|true|update lost at the clamps
power_messages|RESET_RESTORES_CREDITS|false|link short of credits after power-up
power_messages|CLEAR_WAITS_FOR_UPDATES|false|CLEAR released ahead of an update
power_messages|DRAIN_WAITS_FOR_LEVEL1|true|
power_messages|DRAIN_WAITS_FOR_CREDITS|true|
EOF

# summary
if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
