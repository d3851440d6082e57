#!/usr/bin/env python3
# ------------------------------------------------------------------
# level_copies.py   four-lane copies against the patched eight-lane files
# ------------------------------------------------------------------
"""Apply a patch to copies of eight-lane files, rename their modules to the
four-lane names, and either compare the result with the four-lane files or
write it to a folder (for a patched bench)."""
import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import tempfile


def fail(message):
    sys.exit("level_copies.py: FAIL %s" % message)


def patched_copy(patch, paths, folder):
    for path in paths:
        if not os.path.isfile(path):
            fail("no such file %s" % path)
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(path, target)
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "-d", folder, "-i", os.path.abspath(patch)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or re.search(r"offset|fuzz|reversed|FAILED", result.stdout):
        fail("%s does not apply cleanly:\n%s" % (patch, result.stdout + result.stderr))


def body(text):
    """The file without its leading banner, which names the file."""
    lines = text.splitlines(True)
    while lines and lines[0].startswith("//"):
        lines.pop(0)
    return lines


def renamed(text, names):
    for old, new in names:
        text = re.sub(r"\b%s\b" % re.escape(old), new, text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW", help="a module name, repeated")
    parser.add_argument("--write", help="folder for the renamed patched files, in place of a comparison")
    parser.add_argument("pairs", nargs="+", metavar="EIGHT_LANE[=FOUR_LANE]")
    options = parser.parse_args()

    names = [tuple(entry.split("=", 1)) for entry in options.rename]
    pairs = [tuple(entry.split("=", 1)) if "=" in entry else (entry, None) for entry in options.pairs]

    with tempfile.TemporaryDirectory() as folder:
        # every file that the patch names must be in the copy
        touched = re.findall(r"^\+\+\+ b/(\S+)", open(options.patch).read(), flags=re.M)
        patched_copy(options.patch, sorted(set(touched) | {eight for eight, _ in pairs}), folder)

        differences = 0
        for eight, four in pairs:
            text = renamed(open(os.path.join(folder, eight)).read(), names)
            if options.write:
                target = os.path.join(options.write, os.path.basename(eight))
                os.makedirs(options.write, exist_ok=True)
                with open(target, "w") as output:
                    output.write(text)
                print("wrote %s" % target)
                continue
            if four is None or not os.path.isfile(four):
                fail("no four-lane file for %s" % eight)
            lines = list(difflib.unified_diff(body(text), body(open(four).read()),
                                              "%s patched" % eight, four, n=0))
            if lines:
                differences += 1
                print("FAIL %s differs from %s patched by %s:" % (four, eight, os.path.basename(options.patch)))
                sys.stdout.writelines(lines[:40])
            else:
                print("PASS %s equals %s patched" % (four, eight))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
