#!/usr/bin/env python3
# =============================================================================
# write_manifest.py: manifest of the hand-off folder
# =============================================================================

"""Write MANIFEST.txt of a hand-off folder: each file with its size, SHA-256
and source, the kit files referenced by name, the commit, and whether the
layouts' stamps name this commit's files."""

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

STAMP_LINE = re.compile(r"^([0-9a-f]{64})\s+\*?(\S+)$")


def sha256(data_or_path):
    digest = hashlib.sha256()
    if isinstance(data_or_path, bytes):
        digest.update(data_or_path)
        return digest.hexdigest()
    with open(data_or_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args, binary=False):
    result = subprocess.run(["git", "-C", str(root), *args], capture_output=True, check=False)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(args)} failed: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def role(path):
    name = path.name
    level = path.parent.name
    corner = re.search(r"_(ss|tt|ff)\.(lib|spef)$", name)
    mode = re.search(r"_(func|shift)\.sdc$", name)
    if level == "budgets":
        return "partition budget check report"
    if name.endswith(".gds"):
        kind = "GDS"
    elif name.endswith(".lef"):
        kind = "LEF abstract"
    elif name.endswith(".lib") and corner:
        kind = f"Liberty, {corner.group(1).upper()}"
    elif name.endswith(".v"):
        kind = "netlist"
    elif name.endswith(".spef"):
        kind = "SPEF, one extraction for every corner"
    elif mode:
        kind = "SDC and port budgets" if level == "kgen_partition" else "SDC"
        kind += ", functional mode" if mode.group(1) == "func" else ", scan shift mode"
    elif name.endswith(".odb"):
        kind = "database of the final stage"
    elif name.endswith(".def"):
        kind = "DEF of the final stage"
    elif name.endswith(".sv"):
        kind = "simulation model"
    elif name.endswith("_spares.tsv"):
        kind = "spare-cell map"
    else:
        kind = "generator and notes"
    return f"PHY {kind}" if level == "lookaside_phy" else kind


def check_stamps(root, stamps):
    tracked = set(git(root, "ls-files").split("\n"))
    lines = []
    for stamp in stamps:
        committed = differs = stale = 0
        notes = []
        for line in stamp.read_text().splitlines():
            match = STAMP_LINE.match(line.strip())
            if not match:
                continue
            recorded, name = match.groups()
            path = Path(name)
            relative = path.relative_to(root) if path.is_absolute() and path.is_relative_to(root) else path
            if str(relative) in tracked:
                committed += 1
                if sha256(git(root, "show", f"HEAD:{relative}", binary=True)) != recorded:
                    differs += 1
                    notes.append(f"    {relative} differs from the commit")
            else:
                file = path if path.is_absolute() else root / path
                if not file.exists() or sha256(file) != recorded:
                    stale += 1
                    notes.append(f"    {name} has changed since")
        if committed + stale == 0 and not notes:
            lines.append(f"  {stamp}: no file sums")
            continue
        verdict = "as committed" if differs == 0 else f"{differs} differ from the commit"
        lines.append(f"  {stamp}: {committed} committed inputs {verdict}"
                     f"{'' if stale == 0 else f', {stale} built inputs changed since'}")
        lines.extend(notes)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--root", type=Path, default=Path.cwd())
    parser.add_argument("--file", action="append", default=[], metavar="COPY=SOURCE",
                        help="a file of the folder and where it was copied from")
    parser.add_argument("--kit", action="append", default=[], metavar="NAME=PATH",
                        help="a kit file referenced by name and not copied")
    parser.add_argument("--stamps", nargs="*", type=Path, default=[])
    parser.add_argument("--run", default="make handoff")
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    folder = arguments.folder.resolve()
    sources = {}
    for entry in arguments.file:
        copy, _, source = entry.partition("=")
        sources[(folder / copy).resolve()] = source

    own = {folder / "MANIFEST.txt", folder / "SHA256SUMS"}
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path not in own)
    unlisted = [str(path.relative_to(folder)) for path in files if path not in sources]
    if unlisted:
        sys.exit(f"files without a source: {', '.join(unlisted)}")
    absent = [str(path) for path in sources if not path.is_file()]
    if absent:
        sys.exit(f"listed files missing from the folder: {', '.join(absent)}")

    commit = git(root, "rev-parse", "HEAD").strip()
    changes = [line for line in git(root, "status", "--porcelain").splitlines() if line]
    modified = [line[3:] for line in changes if not line.startswith("??")]
    untracked = [line[3:] for line in changes if line.startswith("??")]
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    out = ["Falster-KGEN hand-off", ""]
    out.append(f"Commit     {commit}")
    if changes:
        out.append(f"Tree       not clean: {len(modified)} tracked files modified, {len(untracked)} untracked")
        out.extend(f"             modified  {name}" for name in modified)
        out.extend(f"             untracked {name}" for name in untracked)
    else:
        out.append("Tree       clean")
    out.append(f"Run        {arguments.run}, {when}")
    out.append("")
    out.append("The layouts' stamps hold the sums of the inputs that made each stage and")
    out.append("view. Each is compared below with the commit above, and each built input")
    out.append("with the file that stands now.")
    out.extend(check_stamps(root, arguments.stamps))
    out.append("")

    out.append("Files, with size in bytes, SHA-256, content and source")
    width = max(len(str(path.relative_to(folder))) for path in files)
    sums = []
    for path in files:
        name = str(path.relative_to(folder))
        digest = sha256(path)
        sums.append(f"{digest}  {name}")
        out.append(f"  {name:<{width}}  {path.stat().st_size:>11}  {digest}  {role(path)}")
        out.append(f"  {'':<{width}}  {'':>11}  from {sources[path]}")
    out.append("")

    out.append("Referenced from the ASAP7 kit, not copied")
    for entry in arguments.kit:
        name, _, path = entry.partition("=")
        kit_file = Path(path)
        if not kit_file.is_file():
            sys.exit(f"kit file {path} is missing")
        out.append(f"  {name:<18} {sha256(kit_file)}  {kit_file}")
    out.append("")

    (folder / "MANIFEST.txt").write_text("\n".join(out) + "\n")
    (folder / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    print(f"Manifest: {len(files)} files, commit {commit[:12]}, tree {'not clean' if changes else 'clean'}")


if __name__ == "__main__":
    main()
