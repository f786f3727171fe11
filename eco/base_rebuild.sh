#!/bin/bash
# Rebuilds the start database of the functional ECO: release 1.4's final database, from the
# sources of its own commit, in build/base/src, and holds its final DEF to the checksum of
# release 1.4's (eco/base.md5). Usage: eco/base_rebuild.sh [COMMIT]
#   SQ_BASE_DEF=FILE  only compares FILE with the checksum (for the check's bad case)
set -euo pipefail
cd "$(dirname "$0")/.."
commit=${1:-6d78bf2}
threads=8
sum_file=eco/base.md5
src=build/base/src
def=$src/build/layout/results/asap7/dakara_sq/eco/6_final.def

if [ -z "${SQ_BASE_DEF:-}" ]; then
  full=$(git rev-parse --verify "$commit^{commit}")
  if [ "$(cat build/base/commit 2>/dev/null)" != "$full" ]; then
    rm -rf build/base
    mkdir -p "$src"
    git archive "$full" | tar -x -C "$src"
    echo "$full" > build/base/commit
  fi
  # the commit's own Makefile; its stages are redone only when their inputs change
  make -C "$src" eco LAYOUT_THREADS=$threads
else
  def=$SQ_BASE_DEF
fi

test -s "$def" || { echo "base: no final DEF at $def"; exit 1; }
expected=$(awk '{ print $1; exit }' "$sum_file")
actual=$(md5sum "$def" | awk '{ print $1 }')
if [ "$actual" != "$expected" ]; then
  echo "base: FAIL, final DEF $def has md5 $actual, release 1.4's is $expected"
  exit 1
fi
echo "base: final DEF $def is release 1.4's (md5 $actual)"
