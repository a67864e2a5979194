#!/bin/bash
# Release reference checksums
#
#   scripts/reference.sh base|release|spin SCRIPT [COMMIT] [WORK_DIR]
#   scripts/reference.sh base|release|spin SCRIPT --built CLONE [COMMIT]
#
# WORK_DIR (default: a new folder under /var/cache) keeps the clone and its
# build. With --built nothing is built, and CLONE must be a clean clone of
# COMMIT whose build/ holds the same make steps' results.
set -euo pipefail
kind=${1:?kind: base, release or spin}
script=${2:?name of the calling script}
shift 2
name=$(basename "$script" .sh)

case $kind in
base)
    default_commit=843f7ea
    title="release 1.2's base files"
    steps=("synth" "OUTLINE=wide finish" "OUTLINE=compact finish")
    files=(synth/chest.v final/chest.def final/chest.v final/chest.spef
           compact/final/chest.def compact/final/chest.v compact/final/chest.spef)
    ;;
release)
    default_commit=e7c7299
    title="release 1.3's fixed files and version 2 netlist"
    steps=("synth" "OUTLINE=wide finish" "OUTLINE=compact finish"
           "v2-synth" "OUTLINE=wide mfix" "OUTLINE=compact mfix")
    files=(v2/synth/chest.v mfix/final/chest.def mfix/final/chest.v mfix/final/chest.spef
           compact/mfix/final/chest.def compact/mfix/final/chest.v compact/mfix/final/chest.spef)
    ;;
spin)
    default_commit=748114d
    title="release 2.1's spin files"
    steps=("lp")
    files=(lp/synth/chest.v lp/final/chest.def lp/final/chest.v lp/final/chest.spef)
    ;;
*)
    echo "reference: unknown kind $kind (base, release or spin)" >&2
    exit 2
    ;;
esac

if [ "${1:-}" = "--built" ]; then
    # Checksums only, of an existing build of a clean clone
    clone=${2:?--built needs the clone}
    commit=${3:-$default_commit}
    cd "$clone"
    if [ "$(git rev-parse HEAD)" != "$(git rev-parse --verify -q "$commit^{commit}")" ]; then
        echo "$name: FAIL, $clone is at $(git rev-parse --short HEAD), not at $commit" >&2
        exit 1
    fi
    if [ -n "$(git status --porcelain --untracked-files=all)" ]; then
        echo "$name: FAIL, $clone is not a clean clone:" >&2
        git status --short --untracked-files=all >&2
        exit 1
    fi
    echo "$name: checksums of the existing build of $(git rev-parse --short HEAD) in $clone" >&2
else
    commit=${1:-$default_commit}
    work=${2:-$(mktemp -d /var/cache/chest-$kind-ref.XXXXXX)}
    repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)
    mkdir -p "$work"
    rm -rf "$work/src"
    git clone -q --no-local "$repo" "$work/src" >&2
    cd "$work/src"
    git checkout -q "$commit"
    echo "$name: clean clone of $(git rev-parse --short HEAD) in $work/src" >&2
    mkdir -p "$work/build"
    ln -sfn "$work/build" build
    : > "$work/build.log"
    for step in "${steps[@]}"; do
        # Each step alone: the flow pins its own threads
        echo "$name: make $step, $(date -u +%H:%M:%S)" >> "$work/build.log"
        # shellcheck disable=SC2086
        make $step >> "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log" >&2; echo "$name: FAIL, build of $commit failed in make $step, see $work/build.log" >&2; exit 1; }
    done
    echo "$name: built, $(date -u +%H:%M:%S)" >> "$work/build.log"
fi

# The build folder may lie outside the clone: name the commit before entering it
built=$(git rev-parse --short HEAD)
subject=$(git log -1 --format=%s)
cd build
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "$name: FAIL, $PWD/$file is missing" >&2; exit 1; }
done
echo "# SHA-256 of $title, written by $script"
echo "# from a build of a clean clone of $built ($subject)"
echo "# Paths are relative to the build folder."
sha256sum "${files[@]}"
