"""Copy of the committed RTL, bench and design.json with the ECO patches
applied, and a design.json that names the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    if not args.patches:
        sys.exit("eco_source: no patch in eco/")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(args.out, folder))
    shutil.copy("design.json", os.path.join(args.out, "design.json"))
    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit("eco_source: %s does not apply" % patch)

    # PATHS
    # Sources of the copy are named from the project's root; bench data
    # stays where it is committed.
    design = json.load(open(os.path.join(args.out, "design.json")))

    def moved(path):
        return os.path.join(args.out, path) if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit("eco_source: %s is missing" % path)
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
