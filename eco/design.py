# Design file of the patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design file at the patched copy of the sources")
    parser.add_argument("--design", required=True, help="the copy's own design file")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Move the copy's sources, bench, cases and model under its folder
    def moved(path):
        return os.path.join(arguments.root, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])

    # The bench reads its cases from the project's root unless told otherwise
    cases = moved("tests/cases")
    bench["plusargs"] = ["%s +cases=%s" % (arguments, cases) for arguments in bench["plusargs"]]

    for path in design["files"] + bench["files"] + [design["model"]] + bench["data"]:
        if not os.path.exists(path):
            print("FAIL: %s is not in the patched copy" % path)
            return 1
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco: design of the patched copy, %d files, %d bench runs" % (len(design["files"]), len(bench["plusargs"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
