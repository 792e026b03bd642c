#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$repo/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=300
mkdir -p "$out"
failed=0

# Build and run one model file, output in $out/NAME.log
# The pipeline model fires its clock rule in every state, so it checks progress with a liveness property instead.
check() {
  name=$1
  source=$2
  case $name in
    state_pipe*) deadlock=off ;;
    *) deadlock=stuck ;;
  esac
  rumur --quiet --deadlock-detection $deadlock --threads "$threads" --output "$out/$name.c" "$source" || return 2
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
}

# MODELS
for model in seg_order state_pipe; do
  check "$model" "$here/$model.m"
  status=$?
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    echo "PASS $model: $(grep -E '^[[:space:]]*[0-9]+ states' "$out/$model.log" | sed 's/^[[:space:]]*//')"
  else
    echo "FAIL $model (status $status, see $out/$model.log)"
    failed=1
  fi
done

# COUNTEREXAMPLES
# Each line: model, constant, value it is given, text of the error it must raise.
while IFS='|' read -r model constant value expected; do
  [ -n "$model" ] || continue
  variant=${model}_$constant
  sed "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$here/$model.m" > "$out/$variant.m"
  check "$variant" "$out/$variant.m"
  if grep -q "error(s) found" "$out/$variant.log" && grep -q "$expected" "$out/$variant.log"; then
    echo "PASS $model with $constant = $value: $expected"
  else
    echo "FAIL $model with $constant = $value: no '$expected' (see $out/$variant.log)"
    failed=1
  fi
done <<'EOF'
seg_order|PLAN_TABLE|true|deadlock
seg_order|BUSY_FROM_TABLE|true|key commit accepted while a segment of the connection is in flight
seg_order|DISPATCH_DURING_KINV|true|no segment of a connection runs while its key changes
state_pipe|NO_TABLE_BYPASS|true|release from a lane that does not own the connection
state_pipe|QUEUED_REQUESTS|true|all traffic drains
state_pipe|HANDOFF_LIMIT|5|uncontended hand-off too slow
EOF

exit $failed
