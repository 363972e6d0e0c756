#!/usr/bin/env python3
"""Writes a copy of a design.json whose source paths point into another folder.

The B0 sources are a patched copy under the build folder; sign-off runs from
the repository's root, so their design file names them from there."""
import json
import pathlib
import sys

if len(sys.argv) != 4:
    raise SystemExit("usage: rebase_design.py DESIGN_JSON PREFIX OUT_JSON")
source, prefix, out = sys.argv[1:]
design = json.loads(pathlib.Path(source).read_text())


def rebase(path):
    return str(pathlib.PurePosixPath(prefix) / path)


design["files"] = [rebase(path) for path in design["files"]]
design["inc"] = [rebase(path) for path in design.get("inc", [])]
design["model"] = rebase(design["model"])
bench = design["bench"]
bench["files"] = [rebase(path) for path in bench["files"]]
bench["inc"] = [rebase(path) for path in bench.get("inc", [])]
missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not pathlib.Path(path).exists()]
if missing:
    raise SystemExit(f"rebase_design: missing after rebasing: {missing[:5]}")
pathlib.Path(out).write_text(json.dumps(design, indent=1) + "\n")
print(f"rebase_design: {out} names {len(design['files'])} RTL and {len(bench['files'])} bench files under {prefix}")
