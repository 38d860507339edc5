#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# The sign-off command runs the bench from the project's root, so the patched copy's design
# description names its files from there and points the bench at the copy's cases.
parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the release")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
arguments = parser.parse_args()

copy = pathlib.Path(arguments.copy)
design = json.loads(pathlib.Path(arguments.source).read_text())


def moved(path):
    if not (copy / path).exists():
        sys.exit(f"eco_design: {copy / path} is missing from the copy")
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={copy / 'tests' / 'cases'}" for run in bench["plusargs"]]

(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
