#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# ASAP7 names end in _ASAP7_75t_R (RVT), _L (LVT), _SL (SLVT) or _SRAM
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def def_masters(text):
    """Master of every placed component, and the number left unplaced."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters, unplaced = [], 0
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        if re.search(r"\+\s*(PLACED|FIXED|COVER)\b", match.group(3)):
            masters.append(match.group(2))
        else:
            unplaced += 1
    if len(masters) + unplaced != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} entries and {len(masters) + unplaced} were read")
    return masters, unplaced


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            masters.append(match.group(1))
    if "module" not in text:
        raise ValueError("no module")
    return masters, 0


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among placed standard cells.")
    parser.add_argument("layout", help="routed DEF, or a gate-level Verilog netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        text = read_text(args.layout)
        masters, unplaced = def_masters(text) if re.search(r"^\s*COMPONENTS\s", text, re.M) else netlist_masters(text)
    except (OSError, ValueError, UnicodeError) as error:
        print(f"ERROR cannot read {args.layout}: {error}")
        print("RESULT FAIL")
        return 2

    # COUNT BY FLAVOUR
    counts = {name: 0 for name in FLAVOURS.values()}
    physical, other = 0, {}
    for master in masters:
        match = CELL_NAME.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            other[master] = other.get(master, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"ERROR no ASAP7 standard cell found in {args.layout}")
        print("RESULT FAIL")
        return 2

    # REPORT
    print(f"note: {total} placed standard cells counted; {physical} fill, tap and decap cells left out")
    if unplaced:
        print(f"note: {unplaced} unplaced components left out")
    if other:
        listed = ", ".join(f"{name} x{count}" for name, count in sorted(other.items()))
        print(f"note: not standard cells, left out: {listed}")
    for name, count in counts.items():
        if count or name != "SRAM":
            print(f"share {name} {100.0 * count / total:.2f} % ({count} cells)")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{verdict} vt/slvt {share:.2f} % of cells (limit {args.max_slvt_pct:g} %)")
    print(f"slvt_pct {share:.2f}")
    print(f"RESULT {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
