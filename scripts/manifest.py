#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

COLUMNS = ["file", "bytes", "sha256", "made_by", "source"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def write(args):
    root = Path(args.root)
    manifest = Path(args.manifest) if args.manifest else root / "MANIFEST.tsv"

    # Refuse the whole set if any source is missing or empty
    unusable = []
    for name, source, _ in args.file:
        path = Path(source)
        if not path.is_file():
            unusable.append(f"manifest: FAIL {name}: {source} is missing")
        elif path.stat().st_size == 0:
            unusable.append(f"manifest: FAIL {name}: {source} is empty")
    if unusable:
        print("\n".join(unusable))
        print(f"manifest: {len(unusable)} of {len(args.file)} sources unusable, nothing written")
        return 1

    # Copy each file and note its size and checksum
    rows = []
    for name, source, made_by in args.file:
        target = root / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        rows.append([name, str(target.stat().st_size), sha256(target), made_by, source])
        print(f"manifest: copied {source} to {target}")

    manifest.parent.mkdir(parents=True, exist_ok=True)
    with open(manifest, "w") as stream:
        stream.write("# Hand-off manifest, written by scripts/manifest.py\n")
        stream.write(f"# commit {commit()}\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"manifest: wrote {manifest} with {len(rows)} files")
    return check_manifest(manifest)


def read_rows(manifest):
    rows = []
    with open(manifest) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{manifest} does not start with the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[1].isdigit() or len(fields[2]) != 64:
            raise ValueError(f"{manifest}: row {number} is malformed: {line!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        raise ValueError(f"{manifest} lists no file")
    return rows


def check_manifest(manifest):
    manifest = Path(manifest)
    try:
        rows = read_rows(manifest)
    except (OSError, ValueError) as error:
        print(f"manifest: FAIL can't read the manifest: {error}")
        return 1
    root = manifest.parent

    # Hold each listed file to its row
    failures = 0
    for row in rows:
        path = root / row["file"]
        if not path.is_file():
            problem = "missing"
        elif path.stat().st_size == 0:
            problem = "empty"
        elif sha256(path) != row["sha256"]:
            problem = f"checksum differs ({path.stat().st_size} bytes, listed {row['bytes']})"
        elif str(path.stat().st_size) != row["bytes"]:
            problem = f"size differs ({path.stat().st_size} bytes, listed {row['bytes']})"
        else:
            print(f"manifest: PASS {row['file']}")
            continue
        failures += 1
        print(f"manifest: FAIL {row['file']}: {problem}")

    # A file beside the listed ones would go to the chip team unchecked
    listed = {row["file"] for row in rows} | {manifest.name}
    for path in sorted(root.rglob("*")):
        name = path.relative_to(root).as_posix()
        if path.is_file() and name not in listed:
            failures += 1
            print(f"manifest: FAIL {name}: not in the manifest")

    print(f"manifest: {len(rows)} files listed, {failures} failure{'' if failures == 1 else 's'} in {manifest}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="copy the files into ROOT and list them")
    writer.add_argument("--root", required=True)
    writer.add_argument("--manifest", help="default ROOT/MANIFEST.tsv")
    writer.add_argument("--file", nargs=3, action="append", required=True, metavar=("NAME", "SOURCE", "MADE_BY"),
                        help="NAME under ROOT, the file to copy, and the make target or command that made it")
    checker = commands.add_parser("check", help="hold the files to a manifest")
    checker.add_argument("manifest")
    args = parser.parse_args()
    if args.command == "write":
        return write(args)
    return check_manifest(args.manifest)


if __name__ == "__main__":
    sys.exit(main())
