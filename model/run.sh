#!/usr/bin/env bash
# Model-check the fragment protocol and the scheduler pipeline with Rumur
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-2}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"

# The pipeline is also checked with sub-6 unused (all its table entries 0).
sed 's/^  SUB6_UNUSED: false;/  SUB6_UNUSED: true;/' "$here/scheduler_pipeline.m" \
  > "$out/scheduler_pipeline_sub6_unused.m"
if ! grep -q '^  SUB6_UNUSED: true;' "$out/scheduler_pipeline_sub6_unused.m"; then
  echo "model: could not make the sub-6 unused variant" >&2
  exit 1
fi

failed=0
for name in bonding_messages scheduler_pipeline scheduler_pipeline_sub6_unused; do
  source=$here/$name.m
  [ -f "$source" ] || source=$out/$name.m
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # A model that needs more than five minutes has to be cut down.
  start=$(date +%s)
  if timeout 300 "$out/$name" > "$out/$name.log" 2>&1 \
     && grep -q "No error found" "$out/$name.log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  seconds=$(( $(date +%s) - start ))

  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 || true)
  echo "$name: $result, ${states:-no state count}, ${seconds} s"
  grep -E 'cover ".*" (hit|not hit)' "$out/$name.log" | sed 's/^[[:space:]]*/  /' || true
  if [ "$result" = FAIL ]; then
    grep -v Undefined "$out/$name.log" | grep -A 3 -E 'error trace|violated|error\(s\)' | head -n 12 >&2 || true
    echo "  full output: $out/$name.log" >&2
  fi
done

exit "$failed"
