#!/usr/bin/env python3
"""Write MANIFEST.txt into a hand-off folder: the commit, then size and SHA-256 of every file."""
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: write_manifest.py FOLDER")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        sys.exit(f"write_manifest: {folder} is no folder")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        sys.exit(f"write_manifest: {folder} holds no file")
    lines = [f"commit {commit}" + (" with uncommitted changes" if changed else ""), ""]
    lines.append(f"{'bytes':>12}  {'sha256':64}  file")
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {digest(path)}  {path.relative_to(folder)}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"write_manifest: {len(files)} files in {folder / 'MANIFEST.txt'}, commit {commit[:7]}"
          + (" with uncommitted changes" if changed else ""))


if __name__ == "__main__":
    main()
