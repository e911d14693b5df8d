#!/usr/bin/env python3
# ECO 1 design description

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the changed copy's design description for sign-off, "
                                                 "with its paths taken from the project's root.")
    parser.add_argument("--source", required=True, help="the changed copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    source = pathlib.Path(arguments.source)
    design = json.loads((source / "design.json").read_text())

    # Point every source, bench and case path into the copy; the flow and its constraints are
    # the release's own
    def inside(path):
        return str(source / path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={inside('tests/cases')}" for plusargs in bench["plusargs"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]:
        if not pathlib.Path(path).exists():
            sys.exit(f"eco1_design: {path} does not exist")
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco1_design: wrote {arguments.out} ({len(design['files'])} sources, "
          f"{len(bench['plusargs'])} bench runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
