#!/usr/bin/env python3
# Base layout checksums

import argparse
import hashlib
import os
import sys

OUTLINE_FILES = {
    "wide": ["synth/chest.v", "final/chest.def", "final/chest.v", "final/chest.spef"],
    "compact": ["synth/chest.v", "compact/final/chest.def", "compact/final/chest.v", "compact/final/chest.spef"],
}


def read_sums(path):
    sums = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise ValueError("%s line %d is not a checksum line: %s" % (path, number, line))
        sums[fields[1]] = fields[0]
    return sums


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare a base build with the release's checksums")
    parser.add_argument("--sums", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--outline", choices=sorted(OUTLINE_FILES), required=True)
    args = parser.parse_args()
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
