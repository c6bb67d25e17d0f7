#!/usr/bin/env python3
"""Sources of an ECO revision: a copy of the release sources with the ECO's patches applied.

The release's rtl/, model/, tb/, tests/ and design.json are copied to OUT, every *.patch of the
ECO folder is applied there in name order with no fuzz, and OUT/design.json is rewritten so that
its files, bench files, bench data and case plusargs name the patched copies. A patch that does
not apply exactly stops the build. Files are replaced only where their content changes, so
stages that hash their inputs redo nothing for an unchanged ECO.
"""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def prefixed(path, out, root):
    """The path in the patched copy, for a path of the release that the copy holds."""
    if os.path.exists(os.path.join(root, path)):
        return os.path.join(out, path)
    return path


def rewrite_design(root, out):
    design_path = os.path.join(root, "design.json")
    design = json.load(open(design_path))
    design["files"] = [prefixed(f, out, root) for f in design["files"]]
    design["inc"] = [prefixed(f, out, root) for f in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefixed(f, out, root) for f in bench["files"]]
    bench["inc"] = [prefixed(f, out, root) for f in bench["inc"]]
    bench["data"] = [prefixed(f, out, root) for f in bench["data"]]
    plusargs = []
    for line in bench["plusargs"]:
        words = []
        for word in line.split():
            if word.startswith("+case="):
                word = "+case=" + prefixed(word[len("+case="):], out, root)
            words.append(word)
        plusargs.append(" ".join(words))
    bench["plusargs"] = plusargs
    design["model"] = prefixed(design["model"], out, root)
    with open(design_path, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


def sync(source, target):
    """Make target equal to source, writing only files whose content differs."""
    changed = 0
    for dirpath, dirnames, filenames in os.walk(source):
        rel = os.path.relpath(dirpath, source)
        os.makedirs(os.path.join(target, rel), exist_ok=True)
        for name in filenames:
            src = os.path.join(dirpath, name)
            dst = os.path.join(target, rel, name)
            if not os.path.exists(dst) or not filecmp.cmp(src, dst, shallow=False):
                shutil.copy2(src, dst)
                changed += 1
    for dirpath, dirnames, filenames in os.walk(target, topdown=False):
        rel = os.path.relpath(dirpath, target)
        for name in filenames:
            if not os.path.exists(os.path.join(source, rel, name)):
                os.remove(os.path.join(dirpath, name))
                changed += 1
        if not os.path.exists(os.path.join(source, rel)):
            os.rmdir(dirpath)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--eco", required=True, action="append",
                        help="folder of the ECO's patches, given again for a patch set on top of another")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    args = parser.parse_args()

    patches = []
    for folder in args.eco:
        names = sorted(f for f in os.listdir(folder) if f.endswith(".patch"))
        if not names:
            sys.exit(f"eco_source: no patch in {folder}")
        patches += [os.path.join(folder, name) for name in names]
    with tempfile.TemporaryDirectory() as work:
        for item in COPIED:
            if os.path.isdir(item):
                shutil.copytree(item, os.path.join(work, item), ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy2(item, os.path.join(work, item))
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "-F", "0", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-d", work, "-i", os.path.abspath(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.stdout.write(result.stdout + result.stderr)
                sys.exit(f"eco_source: {patch} does not apply to the release sources")
            print(f"eco_source: applied {patch}")
        rewrite_design(work, args.out)
        changed = sync(work, args.out)
    print(f"eco_source: {args.out} holds the patched sources ({changed} files written)")


if __name__ == "__main__":
    main()
