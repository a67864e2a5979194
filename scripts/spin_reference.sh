#!/bin/bash
# Reference checksums of release 2.1's spin.
#
# Builds a clean clone of the release commit through the spin's layout (make
# lp), and prints the SHA-256 of the spin's synthesized netlist and its final
# DEF, netlist and SPEF with paths relative to the build folder.
#
#   scripts/spin_reference.sh [COMMIT] [WORK_DIR] > eco/spin_checksums.txt
#   scripts/spin_reference.sh --built CLONE [COMMIT]   (checksums of an existing build only)
#
# COMMIT defaults to 748114d (release 2.1). WORK_DIR (default: a new folder
# under /var/cache) holds the clone and its build; it is left in place.
# scripts/reference.sh does the work, shared with scripts/release_reference.sh.
exec "$(dirname "$0")/reference.sh" spin scripts/spin_reference.sh "$@"
