#!/usr/bin/env bash
# Sign-off of release 1.1 from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run-eco
signoff_args=${SIGNOFF_ARGS:-}
rm -rf "$out"
mkdir -p "$out"
git rev-parse HEAD > "$out/commit.txt"
git status --porcelain > "$out/changes.txt"
find build/synth build/pnr build/eco -type f 2>/dev/null | wc -l > "$out/built_before.txt"
date -u '+%F %T' > "$out/start.txt"

# Run one step into its own log and note its exit status and time
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "signoff-run-eco: $name started $(date -u +%T)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  printf '%s\t%s\t%s\n' "$name" "$status" "$(( $(date +%s) - start ))" >> "$out/status.tsv"
  echo "signoff-run-eco: $name exit $status after $(( $(date +%s) - start )) s"
  return $status
}

# Rebuild release 1.0's partition, which the ECO starts from
step layout_release_1_0 make age_channel_gds age_channel_check age_channel_targets

# Apply the change to a copy of the sources, synthesize it and patch the routed partition
step layout_age_channel_eco make eco-src eco-synth age_channel_eco_gds age_channel_eco_views eco-frozen

# The frozen table that the ECO just wrote must be the committed one
step frozen_table git diff --exit-code signoff/age_channel_eco_frozen.toml

# Synthesize the top from the patched sources and lay it out afresh around the changed partition
step layout_age_top_eco make eco-synth-top eco-top-gds

# Sign off the changed partition while the own checks run beside it
step signoff_age_channel_eco signoff run signoff/age_channel_eco.toml -j 6 $signoff_args --out build/signoff/age_channel_eco &
channel_run=$!
step scan_check make eco-scan-check
step reset_check make eco-reset-check
step own_targets make -k eco-channel-targets eco-top-targets age_channel_eco_report
wait $channel_run

# The top's sign-off reads the changed partition's report
step signoff_age_top_eco signoff run signoff/age_top_eco.toml -j 8 $signoff_args --out build/signoff/age_top_eco

# Time both levels flat on the sign-off extractions, with the partition port budgets
step flat_timing make eco-flat-timing ECO_FLAT_TIMING_FROM=signoff

date -u '+%F %T' > "$out/end.txt"
python3 scripts/signoff_summary.py "$out" --eco | tee "$out/summary.txt"
