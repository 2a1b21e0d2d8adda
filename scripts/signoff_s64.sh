#!/usr/bin/env bash
# Sign-off of release 1.2 from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run-s64
signoff_args=${SIGNOFF_ARGS:-}
rm -rf "$out"
mkdir -p "$out"
git rev-parse HEAD > "$out/commit.txt"
git status --porcelain > "$out/changes.txt"
find build/s64 -type f 2>/dev/null | wc -l > "$out/built_before.txt"
date -u '+%F %T' > "$out/start.txt"

# Run one step into its own log and note its exit status and time
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "signoff-run-s64: $name started $(date -u +%T)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  printf '%s\t%s\t%s\n' "$name" "$status" "$(( $(date +%s) - start ))" >> "$out/status.tsv"
  echo "signoff-run-s64: $name exit $status after $(( $(date +%s) - start )) s"
  return $status
}

# Build the partition from the derivative's sources to GDS, with its placed checks and the views that
# the top is built with
step layout_age_channel_s64 make s64-src s64-synth s64-synth-top age_channel_s64_gds age_channel_s64_check \
  age_channel_s64_targets age_top_s64_abstract

# Build the top around it to GDS and the flat GDS
step layout_age_top_s64 make age_top_s64_gds age_top_s64_flat age_top_s64_routed_picture

# Sign off the partition while the own checks that need only the layouts run beside it
step signoff_age_channel_s64 signoff run signoff/age_channel_s64.toml -j 6 $signoff_args --out build/signoff/age_channel_s64 &
channel_run=$!
step scan_check make s64-scan-check
step reset_check make s64-reset-check
step own_targets make -k s64-channel-targets s64-top-targets
wait $channel_run

# The top's sign-off reads the partition's report
step signoff_age_top_s64 signoff run signoff/age_top_s64.toml -j 8 $signoff_args --out build/signoff/age_top_s64

# Time both levels flat on the sign-off extractions, with the partition port budgets
step flat_timing make s64-flat-timing S64_FLAT_TIMING_FROM=signoff

date -u '+%F %T' > "$out/end.txt"
python3 scripts/signoff_summary.py "$out" --s64 | tee "$out/summary.txt"
