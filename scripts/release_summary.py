#!/usr/bin/env python3
"""Summary of a release run (make signoff).

Usage: release_summary.py BUILD REV...
"""

import datetime
import json
import os
import sys

BUILD_STAGES = ["slice-grt", "slice-route", "slice-final", "slice-eco", "slice-abstract", "top-grt", "top-route",
                "top-final", "top-eco"]
ORDER = ["slice-grt", "slice-route", "slice-final", "slice-timing", "slice-signoff", "slice-eco",
         "slice-eco-signoff", "slice-abstract", "slice-check-layout", "top-grt", "top-route", "top-final",
         "top-timing", "top-clock", "top-signoff", "top-eco", "top-eco-signoff", "top-check-layout",
         "top-bad-layout-rejected", "scan-shift", "scan-shift-rejected", "flat-timing", "handoff"]
# A level's timing is judged first (PREFIX-timing), and at the top the clock at the slice boundary next
# (top-clock); its full sign-off follows only where those pass, and the engineering change and the change's
# sign-off only where any of them fails
LEVELS = ["slice", "top"]
FIGURES = [("setup_slack_ns", "setup {:+.1f} ps", 1000), ("hold_slack_ns", "hold {:+.1f} ps", 1000),
           ("clock_slew_ps", "clock slew {:.1f} ps", 1), ("port_skew_ns", "port skew {:.1f} ps", 1000),
           ("ir_drop_pct", "IR drop {:.2f}%", 1), ("power_mw", "{:.1f} mW", 1),
           ("router_violations", "routing {:.0f}", 1), ("drc_violations", "drc {:.0f}", 1)]


def read(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return None


def parse_time(text):
    return datetime.datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ")


def duration(start, end):
    if not start or not end:
        return "-"
    seconds = int((parse_time(end) - parse_time(start)).total_seconds())
    return f"{seconds // 3600}h{seconds % 3600 // 60:02d}"


def stage_row(folder, name):
    """A build stage: its .build file holds start, then done or fail, with times."""
    lines = (read(os.path.join(folder, name + ".build")) or "").splitlines()
    if not lines:
        return None
    start = lines[0].split()[0]
    last = lines[-1].split()
    state = {"done": "done", "fail": "FAILED"}.get(last[1], "not finished")
    end = last[0] if state != "not finished" else None
    return state, start, end or "-", duration(start, end), ""


def check_row(folder, name):
    status = read(os.path.join(folder, name + ".status"))
    start = read(os.path.join(folder, name + ".start"))
    if status is None:
        if start is None:
            return None
        return "not finished", start, "-", "-", ""
    end = read(os.path.join(folder, name + ".end"))
    kept = read(os.path.join(folder, name + ".kept"))
    unjudged = read(os.path.join(folder, name + ".unjudged"))
    note = f"kept on {kept} (inputs unchanged)" if kept else ""
    if unjudged:
        note = f"judged nothing: {unjudged}"
    return ("pass" if status == "0" else f"FAILED ({status})"), start or "-", end or "-", duration(start, end), note


def signoff_verdict(build, name):
    try:
        with open(os.path.join(build, "signoff", name, "report.json")) as handle:
            return json.load(handle).get("verdict")
    except (OSError, ValueError):
        return None


def signoff_line(build, name):
    report = os.path.join(build, "signoff", name, "report.json")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        return f"{name}: no report ({error})"
    figures = data.get("figures", {})
    parts = []
    for key, text, scale in FIGURES:
        value = figures.get(key)
        if isinstance(value, (int, float)):
            parts.append(text.format(value * scale))
    checks = data.get("checks", {})
    failed = [key for key, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    release = "release bars" if data.get("release") else "not under the release bars"
    line = f"{name}: SIGNOFF {data.get('verdict')}, {len(checks)} checks, {release}; " + ", ".join(parts)
    if failed:
        line += "; not passed: " + ", ".join(failed)
    if data.get("not_run"):
        line += "; not run: " + ", ".join(map(str, data["not_run"]))
    return line


def record_line(build, name):
    """Sign-off's record check of NAME, which under the release bars holds the run's main figures to the committed
    runs/signoff.csv: its status and each figure that differs from the committed one."""
    report = os.path.join(build, "signoff", name, "report.json")
    try:
        with open(report) as handle:
            check = json.load(handle)["checks"]["record"]
    except (OSError, ValueError, KeyError) as error:
        return f"{name}: no record check ({error!r})"
    changed = []
    for item in check.get("items", []):
        value, _, rest = item.get("text", "").partition(", recorded as ")
        if not rest:
            continue
        recorded = rest.split(" (")[0]
        if value != recorded:
            changed.append(f"{item['name']} {recorded} -> {value}")
    line = f"{name}: record check {check.get('status')}"
    if check.get("status") == "n/a":
        return line + " (" + "; ".join(check.get("notes", [])) + ")"
    return line + (", against the committed records " + "; ".join(changed) if changed else
                   ", every figure equal to the committed one")


def summarize(build, rev):
    folder = os.path.join(build, "release", rev)
    variant = read(os.path.join(folder, "variant"))
    top_variant = read(os.path.join(folder, "top_variant"))
    ok = True
    print(f"Revision {rev}" + (f", slice variant {variant}" if variant else "")
          + (f", top variant {top_variant}" if top_variant else ""))
    print(f"  {'step':26} {'status':14} {'start':21} {'end':21} {'took':6} note")
    rows = {name: (stage_row if name in BUILD_STAGES else check_row)(folder, name) for name in ORDER}
    failed = {name for name, row in rows.items() if row and row[0].startswith("FAILED")}
    skipped, changed = set(), set()
    for level in LEVELS:
        if f"{level}-timing" in failed:
            skipped.add(f"{level}-clock")
        if f"{level}-timing" in failed or f"{level}-clock" in failed:
            skipped.add(f"{level}-signoff")
        if {f"{level}-timing", f"{level}-clock", f"{level}-signoff"} & failed:
            changed.add(level)
        else:
            skipped.update({f"{level}-eco", f"{level}-eco-signoff"})
    for name in ORDER:
        row = rows[name]
        if row is None:
            if name not in skipped:
                print(f"  {name:26} not run")
                ok = False
            continue
        state, start, end, took, note = row
        level = name.split("-")[0]
        if name in (f"{level}-timing", f"{level}-clock", f"{level}-signoff") and state.startswith("FAILED"):
            note = (note + "; " if note else "") + "the engineering change follows"
        elif state not in ("pass", "done"):
            ok = False
        print(f"  {name:26} {state:14} {start:21} {end:21} {took:6} {note}")
    names = []
    for level, design in (("slice", "mud_slice"), ("top", "calicut_mud")):
        if rows[f"{level}-timing"] is not None:
            names.append(f"{design}-{rev}-timing")
        if rows[f"{level}-signoff"] is not None or f"{level}-signoff" not in skipped:
            names.append(f"{design}-{rev}")
        if level in changed:
            names.append(f"{design}-{rev}_eco")
    for name in names:
        print("  " + signoff_line(build, name))
    # Each level is signed off only by SIGNOFF PASS of its deciding run: sign-off exits 0 on OPEN too
    for level, design in (("slice", "mud_slice"), ("top", "calicut_mud")):
        deciding = f"{design}-{rev}_eco" if level in changed else f"{design}-{rev}"
        verdict = signoff_verdict(build, deciding)
        if verdict != "PASS":
            print(f"  {deciding}: decides the {level} and reads {verdict or 'no verdict'}, not SIGNOFF PASS")
            ok = False
    for name in names:
        if not name.endswith("-timing"):
            print("  " + record_line(build, name))
    print(f"  revision {rev}: {'PASS' if ok else 'FAIL'}")
    return ok


# The exit status is 0 only if every stage and check of every revision passed, a level whose timing or sign-off failed
# counting as passed where its engineering change signed off; a stage or check that has not run is a failure
def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    build, revs = sys.argv[1], sys.argv[2:]
    results = [summarize(build, rev) for rev in revs]
    verdict = "PASS" if all(results) else "FAIL"
    each = ", ".join(f"{rev} {'PASS' if result else 'FAIL'}" for rev, result in zip(revs, results))
    print(f"release summary: {verdict} ({each})")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
