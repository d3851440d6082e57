#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_release_defs.py   routed DEFs against a release's digests
# ------------------------------------------------------------------
import argparse
import hashlib
import os
import sys


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare routed DEFs with the MD5 digests of a release.")
    parser.add_argument("expected", nargs="+", metavar="NAME=PATH=MD5")
    options = parser.parse_args()

    failures = 0
    for entry in options.expected:
        fields = entry.split("=")
        if len(fields) != 3 or len(fields[2]) != 32:
            sys.exit("check_release_defs.py: FAIL unparsed entry %s" % entry)
        name, path, expected = fields
        if not os.path.isfile(path):
            print("FAIL %s: no such file %s" % (name, path))
            failures += 1
            continue
        seen = digest(path)
        if seen == expected:
            print("PASS %s: %s %s" % (name, path, seen))
        else:
            print("FAIL %s: %s has MD5 %s, release %s" % (name, path, seen, expected))
            failures += 1

    print("release DEFs: %d of %d equal" % (len(options.expected) - failures, len(options.expected)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
