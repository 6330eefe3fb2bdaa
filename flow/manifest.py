#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

NAME = "MANIFEST"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: FAIL git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def write(folder, run, views):
    if not run:
        sys.exit("manifest: FAIL no run name, give one as RUN=r11")
    missing = [name for name in views if not (folder / name).is_file()]
    if missing:
        sys.exit(f"manifest: FAIL {folder} lacks {' '.join(missing)}")
    commit = git("rev-parse", "HEAD")
    # untracked files do not enter a build, so only changes to tracked ones count
    changed = git("status", "--porcelain", "--untracked-files=no")
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != NAME)
    lines = [f"run     {run}",
             f"commit  {commit}" + (" with uncommitted changes" if changed else ""),
             "",
             f"{'sha256':<64}  {'bytes':>12}  file"]
    for path in files:
        lines.append(f"{digest(path)}  {path.stat().st_size:>12}  {path.name}")
    (folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files of run {run} at {commit[:12]}"
          + (" with uncommitted changes" if changed else "") + f" in {folder / NAME}")


def check(folder):
    path = folder / NAME
    if not path.is_file():
        sys.exit(f"manifest: FAIL no {path}")
    listed = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and len(words[0]) == 64 and words[1].isdigit():
            listed[words[2]] = (words[0], int(words[1]))
    if not listed:
        sys.exit(f"manifest: FAIL {path} lists no file")
    present = {item.name for item in folder.iterdir() if item.is_file() and item.name != NAME}
    failures = []
    for name, (checksum, size) in sorted(listed.items()):
        if name not in present:
            failures.append(f"{name} is listed but missing")
        elif (folder / name).stat().st_size != size or digest(folder / name) != checksum:
            failures.append(f"{name} differs from the manifest")
    for name in sorted(present - set(listed)):
        failures.append(f"{name} is not in the manifest")
    for failure in failures:
        print(f"manifest: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"manifest: {len(listed)} files match {path}")


def main():
    parser = argparse.ArgumentParser(description="write or check the manifest of the hand-off folder")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", help="run name, written into the manifest")
    parser.add_argument("--views", nargs="*", default=[], help="files that must be present")
    parser.add_argument("--check", action="store_true", help="check the files against the manifest")
    args = parser.parse_args()
    if args.check:
        check(args.folder)
    else:
        write(args.folder, args.run, args.views)


if __name__ == "__main__":
    main()
