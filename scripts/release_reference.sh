#!/bin/bash
# Reference checksums of release 1.3's fixed layouts.
#
# Builds a clean clone of the release commit from synthesis to the final
# database of both outlines' bases, then the version 2 netlist and the
# register fix of both outlines (make synth, OUTLINE=wide finish,
# OUTLINE=compact finish, v2-synth, OUTLINE=wide mfix, OUTLINE=compact mfix,
# one after the other), and prints the SHA-256 of the version 2 netlist and
# each outline's fixed final DEF, netlist and SPEF with paths relative to the
# build folder.
#
#   scripts/release_reference.sh [COMMIT] [WORK_DIR] > eco/release_checksums.txt
#   scripts/release_reference.sh --built CLONE [COMMIT]   (checksums of an existing build only)
#
# COMMIT defaults to e7c7299 (release 1.3). WORK_DIR (default: a new folder
# under /var/cache) holds the clone and its build; it is left in place. The
# build takes about an hour. scripts/reference.sh does the work, shared with
# scripts/base_reference.sh.
exec "$(dirname "$0")/reference.sh" release scripts/release_reference.sh "$@"
