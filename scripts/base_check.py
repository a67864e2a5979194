#!/usr/bin/env python3
# Release checksums

import argparse
import hashlib
import os
import sys

OUTLINE_FILES = {
    "wide": ["synth/chest.v", "final/chest.def", "final/chest.v", "final/chest.spef"],
    "compact": ["synth/chest.v", "compact/final/chest.def", "compact/final/chest.v", "compact/final/chest.spef"],
}

# Release 1.2's base files of both outlines, and release 1.3's files
BASE_FILES = OUTLINE_FILES["wide"] + [name for name in OUTLINE_FILES["compact"] if name not in OUTLINE_FILES["wide"]]
RELEASE_FILES = ["v2/synth/chest.v", "mfix/final/chest.def", "mfix/final/chest.v", "mfix/final/chest.spef",
                 "compact/mfix/final/chest.def", "compact/mfix/final/chest.v", "compact/mfix/final/chest.spef"]

# Release 2.1's spin, on which release 2.2's fix is made
SPIN_FILES = ["lp/synth/chest.v", "lp/final/chest.def", "lp/final/chest.v", "lp/final/chest.spef"]
HEX = set("0123456789abcdef")


def parse_sums(path, strict=False):
    """Return the sums of a checksum file and the errors of its lines. Strict
    parsing also refuses a sum that is not lower-case hex and a name given twice."""
    sums = {}
    errors = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            errors.append("%s line %d is not a checksum line: %s" % (path, number, line))
        elif strict and not set(fields[0]) <= HEX:
            errors.append("%s line %d has no hex checksum: %s" % (path, number, line))
        elif strict and fields[1] in sums:
            errors.append("%s line %d gives %s a second time" % (path, number, fields[1]))
        else:
            sums[fields[1]] = fields[0]
    return sums, errors


def read_sums(path):
    sums, errors = parse_sums(path)
    if errors:
        raise ValueError(errors[0])
    return sums


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def release_check(base_sums, release_sums, build, spin_sums=None):
    """Check release 1.2's base files, release 1.3's files and, with spin_sums,
    release 2.1's files in the build, with one line for each file; return the
    exit status."""
    problems = {"unparsed or unreadable sums": [], "missing": [], "no sum": [], "differs": []}
    groups = []
    releases = [("1.2", base_sums, BASE_FILES), ("1.3", release_sums, RELEASE_FILES)]
    if spin_sums:
        releases.append(("2.1", spin_sums, SPIN_FILES))
    for release, sums_path, names in releases:
        try:
            sums, errors = parse_sums(sums_path, strict=True)
        except OSError as error:
            sums, errors = {}, ["%s cannot be read: %s" % (sums_path, error.strerror or error)]
        for error in errors:
            print("release_check: %s %s" % (release, error))
            problems["unparsed or unreadable sums"].append(sums_path)
        groups.append((release, sums_path, names, sums))

    for release, sums_path, names, sums in groups:
        for name in names:
            path = os.path.join(build, name)
            found = sha256(path) if os.path.isfile(path) else None
            states = []
            if found is None:
                states.append("MISSING")
                problems["missing"].append(name)
            if name not in sums:
                states.append("NO SUM in %s" % sums_path)
                problems["no sum"].append(name)
            if found is not None and name in sums:
                if found == sums[name]:
                    states.append("equal")
                else:
                    states.append("DIFFERS")
                    problems["differs"].append(name)
            print("release_check: %s %-30s %-16s  %s" % (release, name, found[:16] if found else "-", ", ".join(states)))

    failed = ["%s: %s" % (kind, ", ".join(dict.fromkeys(names))) for kind, names in problems.items() if names]
    if failed:
        print("release_check: FAIL, %s: %s" % (build, "; ".join(failed)))
        return 1
    spin = " and release 2.1's %d spin files" % len(SPIN_FILES) if spin_sums else ""
    print("release_check: PASS, %s holds release 1.2's %d base files and release 1.3's %d fixed files and version 2 netlist%s"
          % (build, len(BASE_FILES), len(RELEASE_FILES), spin))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a base build with the release's checksums")
    parser.add_argument("--sums", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--outline", choices=sorted(OUTLINE_FILES))
    parser.add_argument("--release", metavar="RELEASE_SUMS",
                        help="check both outlines' bases against --sums and release 1.3's files against RELEASE_SUMS")
    parser.add_argument("--spin", metavar="SPIN_SUMS", help="with --release, check release 2.1's files against SPIN_SUMS too")
    args = parser.parse_args()
    if args.release:
        if args.outline:
            parser.error("--release checks both outlines: give no --outline")
        return release_check(args.sums, args.release, args.build, args.spin)
    if args.spin:
        parser.error("--spin goes with --release")
    if not args.outline:
        parser.error("the following arguments are required: --outline")
    try:
        sums = read_sums(args.sums)
    except (OSError, ValueError) as error:
        print("base_check: FAIL, %s" % error)
        return 1

    # Compare each of the outline's files
    mismatches = []
    for name in OUTLINE_FILES[args.outline]:
        path = os.path.join(args.build, name)
        if name not in sums:
            print("base_check: FAIL, %s has no checksum of %s" % (args.sums, name))
            return 1
        if not os.path.isfile(path):
            print("base_check: FAIL, %s is missing" % path)
            return 1
        found = sha256(path)
        state = "equal" if found == sums[name] else "DIFFERS"
        print("base_check: %-26s %s  %s" % (name, found[:16], state))
        if found != sums[name]:
            mismatches.append(name)
    if mismatches:
        print("base_check: FAIL, the %s base differs from the release in %s" % (args.outline, ", ".join(mismatches)))
        return 1
    print("base_check: PASS, the %s base equals the release in all %d files" % (args.outline, len(OUTLINE_FILES[args.outline])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
