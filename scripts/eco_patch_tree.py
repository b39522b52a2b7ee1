#!/usr/bin/env python3
"""A copy of the sources with a functional change's patch applied, for its synthesis and sign-off."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys

# What a patch may change is copied; the rest of the tree is linked.
COPIED = ["rtl", "model", "tests/cases"]
LINKED = ["tb", "constraints", "doc", "flow", "signoff"]


def patched_paths(patch):
    paths = set()
    for line in open(patch):
        if line.startswith(("--- ", "+++ ")):
            name = line[4:].split("\t")[0].strip()
            if name == "/dev/null":
                continue
            paths.add(os.path.normpath(name.split("/", 1)[1] if "/" in name else name))
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="unified diff against the project's root, for patch -p1")
    parser.add_argument("--tree", required=True, help="folder to make")
    parser.add_argument("--root", default=".", help="the project's root")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    tree = os.path.abspath(args.tree)

    paths = patched_paths(args.patch)
    if not paths:
        sys.exit(f"eco_patch_tree: {args.patch} changes no file")
    outside = [path for path in paths if not any(path.startswith(folder + "/") for folder in COPIED)]
    if outside:
        sys.exit(f"eco_patch_tree: {args.patch} changes {', '.join(outside)}, outside {', '.join(COPIED)}")

    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    for folder in COPIED:
        shutil.copytree(os.path.join(root, folder), os.path.join(tree, folder), symlinks=False)
    for folder in LINKED:
        os.symlink(os.path.join(root, folder), os.path.join(tree, folder))

    # A hunk that does not apply fails the stage; no reject or backup files are left.
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--reject-file=-",
                             "-d", tree, "-i", os.path.abspath(args.patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode:
        print(result.stderr, end="", file=sys.stderr)
        shutil.rmtree(tree)
        sys.exit(f"eco_patch_tree: {args.patch} does not apply")

    # The testbench's expected results come from the model, so a changed model writes every case again.
    if any(path.startswith("model/") for path in paths):
        result = subprocess.run([sys.executable, "model/riu_model.py", "--out", "tests/cases"], cwd=tree,
                                capture_output=True, text=True)
        if result.returncode:
            print(result.stdout + result.stderr, end="", file=sys.stderr)
            sys.exit("eco_patch_tree: the patched model did not write its cases")
        cases = os.path.join(tree, "tests/cases")
        same, changed, missing = filecmp.cmpfiles(os.path.join(root, "tests/cases"), cases,
                                                  sorted(name for name in os.listdir(cases) if name.endswith(".hex")),
                                                  shallow=False)
        print(f"eco_patch_tree: the patched model wrote the cases again, {len(changed + missing)} differ from the"
              f" project's: {' '.join(changed + missing)}")
    print(f"eco_patch_tree: {len(paths)} files patched in {tree}: {' '.join(paths)}")


if __name__ == "__main__":
    main()
