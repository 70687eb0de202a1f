#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(project, *arguments):
    result = subprocess.run(["git", "-C", project, *arguments], stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                            text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# Sign-off figures of one run, each marked where it rests on the SRAM model or the slice abstract
def figures(level, folder):
    try:
        report = json.loads((pathlib.Path(folder) / "report.json").read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_manifest: {folder}/report.json not readable: {error}")
    values = report.get("figures", {})
    lines = [f"  {level}: run {report.get('name')} in {folder}, SIGNOFF {report.get('verdict')}"]
    if level == "mud_slice":
        timing_reason = "estimate: the slice's paths include the SRAMs, on their typical-only model"
    else:
        timing_reason = "estimate: the slices are read through mud_slice_*.lib, an abstract"
    rows = [
        ("setup_slack_ns", "worst setup slack", 1000, "ps", timing_reason),
        ("hold_slack_ns", "worst hold slack", 1000, "ps", timing_reason),
        ("power_mw", "power", 1, "mW", "estimate: 2 mW taken for each active SRAM"),
        ("ir_drop_pct", "static IR drop", 1, "%", "estimate: rests on the SRAM power above"),
    ]
    for key, label, scale, unit, reason in rows:
        if key in values:
            lines.append(f"    {label} {values[key] * scale:+.2f} {unit} ({reason})"
                         if unit == "ps" else f"    {label} {values[key] * scale:.2f} {unit} ({reason})")
        else:
            lines.append(f"    {label}: not in this run's report")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--rev", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--variant-source", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--sdc-corner", required=True)
    arguments = parser.parse_args()
    handoff = pathlib.Path(arguments.handoff)

    # Write a manifest only for a hand-off that was read back
    readback = handoff / "readback.txt"
    verdict = readback.read_text().splitlines()[-1] if readback.is_file() else "no readback.txt"
    if verdict != "READBACK PASS":
        sys.exit(f"handoff_manifest: the read-back did not pass ({verdict})")

    commit = git(arguments.project, "rev-parse", "HEAD").strip()
    dirty = " dirty" if git(arguments.project, "status", "--porcelain").strip() else ""

    sources = {}
    for line in pathlib.Path(arguments.sources).read_text().splitlines():
        name, source = line.split()
        if source.startswith(arguments.project.rstrip("/") + "/"):
            source = source[len(arguments.project.rstrip("/")) + 1:]
        sources[name] = source
    sources["readback.txt"] = "scripts/handoff_readback.py"

    # List every delivered file
    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    rows = []
    for path in files:
        name = path.relative_to(handoff).as_posix()
        if name not in sources:
            sys.exit(f"handoff_manifest: {name} has no recorded source")
        print(f"handoff_manifest: {name}", flush=True)
        rows.append(f"{name}  {path.stat().st_size}  {digest(path)}  {sources[name]}")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = [
        f"Calicut-MUD hand-off, revision {arguments.rev}",
        f"Written {written} by make handoff from commit {commit}{dirty}",
        "The databases were built by earlier runs; each sign-off run's report.json lists the checksums of what it read.",
        "",
        "Sources",
        f"  mud_slice: flow variant {arguments.variant} ({arguments.variant_source}), sign-off run {arguments.slice_signoff}",
        f"  calicut_mud: flow variant {arguments.rev}, sign-off run {arguments.top_signoff}",
        f"  SDC: each mode's self-contained effective.sdc of the {arguments.sdc_corner} corner",
        "  SPEF: the sign-off run's extraction for each corner (readback.txt notes the copies that are identical)",
        "",
        "Estimates",
        "  The SRAM (fakeram_256x64) has a typical timing view only, used at every corner with a 10% derate, and the",
        "  slice is delivered as an abstract. These rest on one or both and are estimates:",
        "  - mud_slice/mud_slice_slow.lib, mud_slice_typical.lib, mud_slice_fast.lib: every arc (an abstract of the",
        "    slice, whose SRAM paths use the typical-only model)",
        "  - every timing figure of calicut_mud read through those Liberty files, the sign-off figures below included",
        "  - the slice's timing figures on SRAM paths, and its power and IR drop (2 mW taken for each SRAM)",
        "",
        "Sign-off figures",
        *figures("mud_slice", arguments.slice_signoff),
        *figures("calicut_mud", arguments.top_signoff),
        "",
        f"Read-back: readback.txt ({verdict})",
        "",
        "Files (name, bytes, sha256, source)",
    ]
    header = [line.replace(arguments.project.rstrip("/") + "/", "") for line in header]
    (handoff / "MANIFEST.txt").write_text("\n".join(header + rows) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {handoff / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()
