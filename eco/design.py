# Design file of a patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design file at the files that a patched copy holds")
    parser.add_argument("--design", required=True, help="the copy's own design file")
    parser.add_argument("--root", required=True, help="the copy's folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Take each listed file from the copy where it holds one, else from the
    # project's root
    moved = []

    def place(path):
        copied = os.path.join(arguments.root, path)
        if os.path.exists(copied):
            moved.append(path)
            return copied
        return path

    design["files"] = [place(path) for path in design["files"]]
    design["inc"] = [place(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [place(path) for path in bench[key]]
    design["model"] = place(design["model"])

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.exists(path)]
    if missing:
        print("FAIL: design files not found: %s" % " ".join(missing))
        return 1
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco: design of the patched copy, %d files from %s" % (len(moved), arguments.root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
