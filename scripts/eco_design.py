#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py   patched copy of the sources and its design list
# ------------------------------------------------------------------
"""Copy the RTL and the bench files into a folder laid out as the repository,
apply the ECO patches there in name order, and write a copy of the design
list whose files point at the patched RTL. A bench file points at its copy
only where a patch changed it."""
import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys

# The top-level bench, its body and the reset bench are locked and are never
# patched.
LOCKED = ("tb/czt_engine_tb.sv", "tb/czt_engine_bench.svh", "tb/reset_x_tb.sv")


def fail(message):
    sys.exit("eco_design.py: FAIL %s" % message)


def patched_files(patch):
    with open(patch) as source:
        return re.findall(r"^\+\+\+ b/(\S+)", source.read(), flags=re.M)


def apply(patch, root):
    for path in patched_files(patch):
        if path in LOCKED:
            fail("%s changes the locked bench %s" % (patch, path))
        if not os.path.isfile(os.path.join(root, path)):
            fail("%s changes %s, which is not in the copy" % (patch, path))

    # A patch must apply as written: no fuzz, no reversed or rejected hunk.
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "-d", root, "-i", os.path.abspath(patch)]
    check = subprocess.run(command + ["--dry-run"], capture_output=True, text=True)
    if check.returncode != 0 or re.search(r"offset|fuzz|reversed|FAILED", check.stdout):
        fail("%s does not apply cleanly:\n%s" % (patch, check.stdout + check.stderr))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail("%s failed:\n%s" % (patch, result.stdout + result.stderr))
    print("applied %s: %s" % (patch, ", ".join(patched_files(patch))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patches", nargs="+", required=True, help="patch files, applied in name order")
    parser.add_argument("--copy", required=True, help="folder for the patched copy")
    parser.add_argument("--output", required=True, help="design list to write")
    parser.add_argument("sources", nargs="+", help="files and folders to copy, as paths of the repository")
    options = parser.parse_args()

    with open(options.design) as source:
        design = json.load(source)

    # Fresh copy
    shutil.rmtree(options.copy, ignore_errors=True)
    for path in options.sources:
        target = os.path.join(options.copy, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(path):
            shutil.copytree(path, target, ignore=shutil.ignore_patterns("obj_*", "__pycache__"))
        elif os.path.isfile(path):
            shutil.copy(path, target)
        else:
            fail("no source %s" % path)

    patches = sorted(options.patches, key=os.path.basename)
    if not patches or not all(os.path.isfile(patch) for patch in patches):
        fail("patches missing: %s" % " ".join(options.patches))
    for patch in patches:
        apply(patch, options.copy)

    # RTL files
    files = []
    for path in design["files"]:
        patched = os.path.join(options.copy, path)
        if not os.path.isfile(patched):
            fail("%s has no copy in %s" % (path, options.copy))
        files.append(patched)
    design["files"] = files

    # Bench files
    bench = design.get("bench", {})
    changed = []
    for index, path in enumerate(bench.get("files", [])):
        patched = os.path.join(options.copy, path)
        if os.path.isfile(patched) and not filecmp.cmp(path, patched, shallow=False):
            bench["files"][index] = patched
            changed.append(path)

    with open(options.output, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    differing = [path for path in design["files"]
                 if not filecmp.cmp(os.path.relpath(path, options.copy), path, shallow=False)]
    print("eco_design.py: %d RTL files, %d patched (%s); bench files patched: %s"
          % (len(files), len(differing), ", ".join(os.path.basename(path) for path in differing),
             ", ".join(changed) or "none"))


if __name__ == "__main__":
    main()
