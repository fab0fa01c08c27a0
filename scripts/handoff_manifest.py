#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their size, checksum and commit.")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--exclude", action="append", default=[], help="subfolder that is not handed off")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=TEXT",
                        help="where a file was copied from")
    parser.add_argument("--layout", help="layout database that the views were written from")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    output = Path(args.output)
    sources = dict(entry.split("=", 1) for entry in args.source)

    # FILES
    files = sorted(path for path in folder.rglob("*")
                   if path.is_file() and path.resolve() != output.resolve()
                   and path.relative_to(folder).parts[0] not in args.exclude)
    if not files:
        print(f"ERROR no files in {folder}")
        return 1
    names = {path.relative_to(folder).as_posix() for path in files}
    unknown = sorted(set(sources) - names)
    if unknown:
        print(f"ERROR no such file in {folder}: {' '.join(unknown)}")
        return 1

    # COMMIT
    # Files that are changed or new and not ignored make the tree unclean,
    # whoever changed them, since any of them may have fed a view.
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"ERROR cannot read the commit: {error}")
        return 1
    if changed:
        shown = ", ".join(changed[:10]) + (f" and {len(changed) - 10} more" if len(changed) > 10 else "")
        state = f"tree not clean, {len(changed)} paths changed or new: {shown}"
    else:
        state = "tree clean"

    lines = [f"# commit {commit}, {state}"]
    if args.layout:
        lines.append(f"# layout {args.layout} sha256 {sha256(args.layout)}")
    lines.append("file\tbytes\tsha256\tsource")
    for path in files:
        name = path.relative_to(folder).as_posix()
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{sources.get(name, 'hand-off run')}")
    output.write_text("\n".join(lines) + "\n")
    print(f"wrote {output}: {len(files)} files, commit {commit[:12]}, {state.split(',')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
