#!/bin/bash
# Reference checksums of release 1.2's base layouts.
#
# Builds a clean clone of the release commit, which holds none of the scripts
# of the register fix, from synthesis to the final database of both outlines,
# and prints the SHA-256 of each outline's synthesized netlist, final DEF,
# final netlist and SPEF with paths relative to the build folder.
#
#   scripts/base_reference.sh [COMMIT] [WORK_DIR] > eco/base_checksums.txt
#   scripts/base_reference.sh --built CLONE [COMMIT]   (checksums of an existing build only)
#
# COMMIT defaults to 843f7ea (release 1.2). WORK_DIR (default: a new folder
# under /var/cache) holds the clone and its build; it is left in place.
# scripts/reference.sh does the work, shared with scripts/release_reference.sh.
exec "$(dirname "$0")/reference.sh" base scripts/base_reference.sh "$@"
