#!/bin/bash
# Reference checksums of release 1.2's base layouts.
#
# Builds a clean clone of the release commit, which holds none of the scripts
# of the register fix, from synthesis to the final database of both outlines,
# and prints the SHA-256 of each outline's synthesized netlist, final DEF,
# final netlist and SPEF with paths relative to the build folder.
#
#   scripts/base_reference.sh [COMMIT] [WORK_DIR] > eco/base_checksums.txt
#
# COMMIT defaults to 843f7ea (release 1.2). WORK_DIR (default: a new folder
# under /var/cache) holds the clone and its build; it is left in place.
set -euo pipefail
commit=${1:-843f7ea}
work=${2:-$(mktemp -d /var/cache/chest-base-ref.XXXXXX)}
repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)
mkdir -p "$work"
rm -rf "$work/src"
git clone -q --no-local "$repo" "$work/src" >&2
cd "$work/src"
git checkout -q "$commit"
echo "base_reference: clean clone of $(git rev-parse --short HEAD) in $work/src" >&2
mkdir -p "$work/build"
ln -sfn "$work/build" build
{ make synth && make OUTLINE=wide finish && make OUTLINE=compact finish; } > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log" >&2; echo "base_reference: FAIL, build of $commit failed, see $work/build.log" >&2; exit 1; }
echo "# SHA-256 of release 1.2's base files, written by scripts/base_reference.sh"
echo "# from a build of a clean clone of $(git rev-parse --short HEAD) ($(git log -1 --format=%s))"
echo "# Paths are relative to the build folder."
cd build
sha256sum synth/chest.v final/chest.def final/chest.v final/chest.spef \
    compact/final/chest.def compact/final/chest.v compact/final/chest.spef
