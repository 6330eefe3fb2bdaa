#!/usr/bin/env python3
"""Patched copy of the design for a functional ECO.

Copies the frozen files and design.json into OUT, applies each patch with patch -p1
and no fuzz, names the copied files under OUT in the patched design.json, and writes
OUT/manifest.txt (a SHA-256 line for each file of the copy). A patch that does not
apply exactly stops the script with its output.
"""
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    for name in args.files + ["design.json"]:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
             "-d", str(args.out), "-i", str(Path(patch).resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or ".rej" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"feco_src: FAIL {patch} does not apply to the frozen files")
        print(f"feco_src: applied {patch}")

    copied = set(args.files)
    design = json.loads((args.out / "design.json").read_text())

    def moved(path):
        return str(args.out / path) if path in copied else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    missing = [path for path in design["files"] + design["bench"]["files"] if not Path(path).is_file()]
    if missing:
        sys.exit(f"feco_src: FAIL design.json names missing files: {' '.join(missing)}")
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    lines = []
    for path in sorted(p for p in args.out.rglob("*") if p.is_file() and p.name != "manifest.txt"):
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(args.out)}")
    (args.out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"feco_src: {len(lines)} files in {args.out}")


if __name__ == "__main__":
    main()
