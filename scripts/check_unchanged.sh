#!/usr/bin/env bash
# The top of release 1.1 is release 1.0's layout: its DEF is the same file, byte for byte, as the top
# that release 1.0's flow builds, and that top's database has release 1.0's checksum.
# Usage: check_unchanged.sh ECO_DEF RELEASE_DEF RELEASE_ODB RELEASE_ODB_SHA256
set -uo pipefail
eco_def=$1 release_def=$2 release_odb=$3 expected=$4
for file in "$eco_def" "$release_def" "$release_odb"; do
  [ -s "$file" ] || { echo "FAIL unchanged: $file is missing or empty"; exit 1; }
done
sum=$(sha256sum "$release_odb" | cut -d' ' -f1)
if [ "$sum" != "$expected" ]; then
  echo "FAIL unchanged: $release_odb has sha256 ${sum:0:16}, release 1.0's is ${expected:0:16}"
  exit 1
fi
if ! cmp -s "$eco_def" "$release_def"; then
  echo "FAIL unchanged: $eco_def differs from $release_def at $(cmp "$eco_def" "$release_def" | sed 's/.*: //')"
  exit 1
fi
echo "PASS unchanged: $eco_def equals release 1.0's top DEF ($(wc -c < "$eco_def") bytes), whose database has release 1.0's sha256 ${sum:0:16}"
