#!/usr/bin/env python3
"""Writes manifest.json for the hand-off folder: each file's size, SHA-256 and source run.

Usage: handoff_manifest.py --folder DIR --sources LIST --signoff RUN... [--layout FLOW_DEF=SIGNOFF_DEF...]

LIST has one line per file: its name in DIR, then the build files it was made from.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def source_run(path, runs):
    """The stage or sign-off run that a build file comes from."""
    for run, report in runs.items():
        if path.startswith(run + "/"):
            step = path[len(run) + 1:].split("/")[0]
            return f"sign-off {run} ({report['name']}, {report['verdict']}), {step}"
    layout = re.match(r"build/pnr/(\w+)/results/[^/]+/\w+/\w+/(.+)$", path)
    if layout:
        level, name = layout.groups()
        stage = "abstract" if name.startswith(level) else {"6": "finish"}.get(name[0], name.split(".")[0])
        return f"layout of {level}, {stage} stage ({name})"
    if path.startswith("constraints/"):
        return "constraints"
    return path


def parasitics_use(name):
    level = name.split("_")[1]
    if level == "part":
        return ("one copy for each partition instance of the top: read it under each of "
                + ", ".join(PARTITIONS) + " (read_spef -path)")
    return ("the top's own nets; each partition is a black box whose nets end at its pins, "
            "so read it after the partition's file under each instance")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--signoff", action="append", default=[])
    parser.add_argument("--layout", action="append", default=[])
    options = parser.parse_args()

    faults = []
    runs = {}
    for run in options.signoff:
        report = json.loads(Path(run, "report.json").read_text())
        runs[run.rstrip("/")] = report

    # The views must come from the layouts that sign-off judged
    recorded = {}
    for report in runs.values():
        recorded.update(report.get("inputs", {}))
    for pair in options.layout:
        flow, signed = pair.split("=")
        if sha256(flow) != sha256(signed):
            faults.append(f"{flow} differs from the layout that sign-off read ({signed})")
    sources = {}
    for line in Path(options.sources).read_text().splitlines():
        name, *inputs = line.split()
        sources[name] = inputs
        for path in inputs:
            if path in recorded and sha256(path) != recorded[path]:
                faults.append(f"{path} changed after sign-off read it")

    files = []
    folder = Path(options.folder)
    for path in sorted(folder.iterdir()):
        if path.name == "manifest.json":
            continue
        if path.name not in sources:
            faults.append(f"{path.name}: no source recorded")
            continue
        entry = {
            "file": path.name,
            "size": path.stat().st_size,
            "sha256": sha256(path),
            "source_run": sorted({source_run(item, runs) for item in sources[path.name]}),
            "made_from": sources[path.name],
        }
        if path.suffix == ".spef":
            entry["use"] = parasitics_use(path.name)
        files.append(entry)

    status = git("status", "--porcelain", "--untracked-files=normal")
    manifest = {
        "commit": git("rev-parse", "HEAD"),
        "dirty": bool(status),
        "signoff": {run: report["verdict"] for run, report in runs.items()},
        "files": files,
    }
    Path(folder, "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    state = "dirty" if manifest["dirty"] else "clean"
    print(f"manifest: {len(files)} files, commit {manifest['commit'][:7]} ({state})")


if __name__ == "__main__":
    main()
