#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py  Commit, run and checksums of the hand-off views
# ==============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

NAME = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    outcome = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if outcome.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {outcome.stderr.strip()}")
    return outcome.stdout


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="the build folder that the views came from")
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        status = [line for line in git("status", "--porcelain").splitlines() if line]
        changes = [line for line in status if not line.startswith("??")]
        untracked = [line[3:] for line in status if line.startswith("??")]
    except RuntimeError as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1
    if not os.path.isfile(arguments.database):
        print(f"handoff_manifest: {arguments.database} is missing", file=sys.stderr)
        return 1

    files = []
    for root, folders, names in os.walk(arguments.folder):
        folders.sort()
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.folder)
            if relative != NAME:
                files.append(relative)
    if not files:
        print(f"handoff_manifest: {arguments.folder} is empty", file=sys.stderr)
        return 1

    lines = [
        f"commit    {commit}",
        f"tree      {'clean' if not changes else f'{len(changes)} tracked files changed: ' + ' '.join(line[3:] for line in changes)}",
        f"untracked {len(untracked)}{': ' + ' '.join(untracked) if untracked else ''}",
        f"run       {os.path.realpath(arguments.run)}",
        f"database  {os.path.realpath(arguments.database)} sha256 {sha256(arguments.database)}",
        "",
        "sha256                                                            file",
    ]
    lines += [f"{sha256(os.path.join(arguments.folder, relative))}  {relative}" for relative in files]
    with open(os.path.join(arguments.folder, NAME), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files, commit {commit[:12]}, tree {'clean' if not changes else 'changed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
