"""Design description of a functional ECO: the release's, pointed at the patched copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--src", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", default=[], help="a bench run that the ECO adds, as +test=NAME")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith(("rtl/", "tb/ddc_tb.sv")):
            moved_path = os.path.join(args.src, path)
            if not os.path.exists(moved_path):
                raise SystemExit(f"design: {moved_path} is missing")
            return moved_path
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    plusargs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = plusargs + [run for run in args.run if run not in plusargs]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
