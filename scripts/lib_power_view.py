#!/usr/bin/env python3
import re
import sys

GROUP = re.compile(r"[ \t]*internal_power\s*\([^)]*\)\s*\{")


def strip_internal_power(text):
    kept = []
    position = 0
    removed = 0
    while True:
        match = GROUP.search(text, position)
        if match is None:
            kept.append(text[position:])
            return "".join(kept), removed
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced braces in an internal_power group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        # The group's own line goes with it.
        start = text.rfind("\n", 0, match.start()) + 1
        if text[start:match.start()].strip():
            start = match.start()
        end = index
        if text.startswith("\n", end):
            end += 1
        kept.append(text[position:start])
        position = end
        removed += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lib_power_view.py KIT.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    result, removed = strip_internal_power(text)
    if removed == 0:
        sys.exit(f"{sys.argv[1]}: no internal_power group found")
    if "internal_power" in result:
        sys.exit(f"{sys.argv[1]}: an internal_power group was left behind")
    with open(sys.argv[2], "w") as target:
        target.write(result)
    print(f"{sys.argv[2]}: {removed} internal_power groups taken out")


if __name__ == "__main__":
    main()
