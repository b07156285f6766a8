"""Writes the design description of the patched copy: the copy's design.json with every project path
moved under the copy, so that sign-off reads the patched RTL, bench and model.

Usage: eco_design_json.py COPY   (reads COPY/design.json, writes it back with paths under COPY)
"""
import json
import pathlib
import sys

copy = pathlib.Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())


def moved(path):
    if not (copy / path).exists():
        sys.exit(f"eco_design_json: {path} is not in {copy}")
    return f"{copy}/{path}"


design["files"] = [moved(p) for p in design["files"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(p) for p in design["flow"]["sdc"]] + [moved("constraints/tfec_slice.eco.sdc")]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design_json: {len(design['files'])} RTL files, {len(design['bench']['files'])} bench files under {copy}")
