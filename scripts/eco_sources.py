#!/usr/bin/env python3
"""Sources of release 1.2: a copy of the frozen sources with the ECO's patches.

The frozen design's RTL, model, bench, macro model and reset and scan benches
stay as they are in the repository. This script copies them to a folder under
build/, applies every patch in eco/ to the copy in the order of their names,
and writes a design description that names the copies, so that the bench,
synthesis and sign-off of release 1.2 read the patched files.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tb", "sim"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="+", required=True, help="patch files, applied in this order")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the root")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("eco_sources: --out must be relative to the project's root")
    target = ROOT / out
    src = target / "src"
    if src.exists():
        shutil.rmtree(src)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, src / folder)

    # Every hunk must apply exactly: no fuzz, no offset beyond what patch
    # reports, and no rejects.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", str(src), "-i", str(ROOT / patch)],
                                capture_output=True, text=True)
        sys.stdout.write(f"{patch}:\n{result.stdout}{result.stderr}")
        if result.returncode != 0:
            sys.exit(f"eco_sources: {patch} does not apply")

    prefix = f"{out.as_posix()}/src/"

    def moved(path):
        return prefix + path if path.split("/")[0] in COPIED else path

    # The RTL's file list names the copies. A patch that adds an RTL file
    # adds it to the list, and the design description takes the patched list.
    file_list = src / "rtl" / "files.f"
    lines = file_list.read_text().splitlines()
    file_list.write_text("".join(moved(line) + "\n" if line.strip() else "\n" for line in lines))

    design = json.loads((ROOT / args.design).read_text())
    design["files"] = [moved(line.strip()) for line in lines if line.strip()]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    design["model"] = moved(design["model"])
    (target / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(args.patches)} patches applied in {out}/src; design in {out}/design.json")


if __name__ == "__main__":
    main()
