#!/usr/bin/env python3
"""Table of the axi_bready figures, through the view and flat, for each variant and corner."""
import argparse
from pathlib import Path


def read(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        variant, corner, step, check, edge, value = line.split()
        figures[(check, edge)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("variants", nargs="+")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    print(f"{'variant':10} {'corner':6} {'check':6} {'edge':5} {'view':>9} {'flat':>9} {'view-flat':>9}")
    for variant in args.variants:
        for corner in args.corners:
            model = read(Path(args.folder) / f"{variant}_{corner}_model.txt")
            flat = read(Path(args.folder) / f"{variant}_{corner}_flat.txt")
            for key in sorted(flat, key=lambda key: (key[0] != "setup", key[1] != "rise")):
                check, edge = key
                print(f"{variant:10} {corner:6} {check:6} {edge:5} {model[key]:9.2f} {flat[key]:9.2f} "
                      f"{model[key] - flat[key]:9.2f}")


if __name__ == "__main__":
    main()
