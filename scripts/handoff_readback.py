#!/usr/bin/env python3
"""Hand-off read-back"""

import argparse
import filecmp
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

LEVELS = ("mud_slice", "calicut_mud")
SPEF_CORNERS = ("SS", "TT", "FF")
LIBERTY_CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan_shift")
SLICE_LIBERTY_CORNER = {"SS": "slow", "TT": "typical", "FF": "fast"}
SRAM = "fakeram_256x64"
SRAMS_PER_SLICE = 6
SLICES = 8

# The kit's corners, which each slice Liberty must state as its nominal voltage and temperature
NOMINAL = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}


class Readback:
    def __init__(self, arguments):
        self.arguments = arguments
        self.handoff = pathlib.Path(arguments.handoff)
        self.logs = pathlib.Path(arguments.logs)
        self.platform = pathlib.Path(arguments.platform)
        self.lines = []
        self.failures = 0
        self.pins = {}
        self.digests = {}

    def record(self, name, passed, text):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        line = f"{status}  {name}: {text}"
        self.lines.append(line)
        print(f"handoff_readback: {line}", flush=True)

    def note(self, text):
        self.lines.append(f"      {text}")
        print(f"handoff_readback: {text}", flush=True)

    def path(self, level, name):
        return self.handoff / level / name

    def digest(self, path):
        key = str(pathlib.Path(path).resolve())
        if key not in self.digests:
            sha = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    sha.update(block)
            self.digests[key] = sha.hexdigest()
        return self.digests[key]

    # Run one tool session, with its log in the log folder
    def run(self, name, command, environment=None, timeout=1800):
        log = self.logs / f"{name}.log"
        merged = dict(os.environ)
        merged.update(environment or {})
        try:
            result = subprocess.run(command, env=merged, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, errors="replace", timeout=timeout)
        except FileNotFoundError:
            log.write_text(f"not run: {command[0]} is not installed\n")
            return None, f"{command[0]} is not installed"
        except subprocess.TimeoutExpired:
            log.write_text(f"not finished within {timeout} s\n")
            return None, f"timed out after {timeout} s"
        log.write_text(result.stdout)
        return result, None

    def kit_liberty(self, corner):
        found = []
        for vt in ("LVT", "SLVT"):
            for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
                matches = sorted((self.platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
                if len(matches) != 1:
                    raise FileNotFoundError(f"{len(matches)} {family} {vt} {corner} Liberty files in {self.platform}/lib/NLDM")
                found.append(str(matches[0]))
        sram = self.platform / "lib" / "NLDM" / f"{SRAM}.lib"
        if not sram.is_file():
            raise FileNotFoundError(f"missing {sram}")
        return found, str(sram)

    # OpenROAD and OpenSTA sessions of scripts/handoff_readback.tcl
    def tcl_session(self, tool, name, view, file, cell, extra=None):
        pins = self.logs / f"{name}.pins"
        pins.unlink(missing_ok=True)
        environment = {"HANDOFF_READ": view, "HANDOFF_FILE": str(file), "HANDOFF_CELL": cell, "HANDOFF_PINS": str(pins)}
        environment.update(extra or {})
        command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", self.arguments.tcl]
        result, problem = self.run(name, command, environment)
        if problem:
            return None, problem
        output = result.stdout
        failure = re.search(r"^handoff_readback: FAIL (.*)$", output, re.M)
        if failure:
            return None, failure.group(1)
        errors = [line for line in output.splitlines() if re.match(r"(\[ERROR|Error)", line)]
        if errors:
            return None, errors[0]
        if result.returncode != 0 or "handoff_readback: done" not in output:
            return None, f"{tool} exited with {result.returncode} before the end of the script"
        found = re.search(r"^handoff_readback: RESULT (.*)$", output, re.M)
        if not found:
            return None, "no result line in the log"
        warnings = [line for line in output.splitlines() if re.match(r"(\[WARNING|Warning)", line)]
        if pins.is_file():
            self.pins[name] = set(pins.read_text().split())
        return (found.group(1), warnings), None

    def read_lef(self):
        file = self.path("mud_slice", "mud_slice.lef")
        outcome, problem = self.tcl_session("openroad", "lef", "lef", file, "mud_slice",
                                            {"HANDOFF_TECH_LEF": self.arguments.tech_lef})
        if problem:
            self.record("mud_slice/mud_slice.lef", False, f"OpenROAD: {problem}")
            return
        text, warnings = outcome
        self.record("mud_slice/mud_slice.lef", True,
                    f"OpenROAD, over {pathlib.Path(self.arguments.tech_lef).name}: {text};"
                    f" {len(warnings)} warning{'' if len(warnings) == 1 else 's'}")

    def read_liberty(self):
        for corner in LIBERTY_CORNERS:
            name = f"mud_slice_{corner}.lib"
            file = self.path("mud_slice", name)
            outcome, problem = self.tcl_session("sta", f"liberty_{corner}", "liberty", file, "mud_slice")
            if problem:
                self.record(f"mud_slice/{name}", False, f"OpenSTA: {problem}")
                continue
            text, warnings = outcome
            header = file.read_text(errors="replace")[:20000]
            voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
            temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", header)
            if not voltage or not temperature:
                self.record(f"mud_slice/{name}", False, "no nom_voltage or nom_temperature in the library header")
                continue
            stated = (float(voltage.group(1)), float(temperature.group(1)))
            expected = NOMINAL[corner]
            passed = stated == expected and not warnings
            problems = ""
            if stated != expected:
                problems += f"; states {stated[0]} V {stated[1]:g} C, the kit's {corner} corner is {expected[0]} V {expected[1]:g} C"
            if warnings:
                problems += f"; {len(warnings)} warnings, first: {warnings[0]}"
            self.record(f"mud_slice/{name}", passed,
                        f"OpenSTA: {text}; {stated[0]} V, {stated[1]:g} C{problems}")

        # Compare the pins of the abstract and the timing models
        if "lef" not in self.pins:
            self.record("mud_slice pins", False, "not compared: the LEF was not read")
            return
        for corner in LIBERTY_CORNERS:
            key = f"liberty_{corner}"
            if key not in self.pins:
                self.record(f"mud_slice pins, LEF and {corner} Liberty", False, "not compared: the Liberty was not read")
                continue
            # The Liberty also lists the supply pins, which the LEF types as POWER and GROUND
            liberty = self.pins[key] - {"VDD", "VSS"}
            only_lef = sorted(self.pins["lef"] - liberty)
            only_liberty = sorted(liberty - self.pins["lef"])
            self.record(f"mud_slice pins, LEF and {corner} Liberty", not only_lef and not only_liberty,
                        f"{len(self.pins['lef'])} signal pins in the LEF, {len(liberty)} in the Liberty"
                        + (f"; only in the LEF: {only_lef[:5]}" if only_lef else "")
                        + (f"; only in the Liberty: {only_liberty[:5]}" if only_liberty else ""))

    def read_netlists(self):
        try:
            kit, sram = self.kit_liberty("SS")
        except FileNotFoundError as error:
            for level in LEVELS:
                for name in (f"{level}.synth.v", f"{level}.v"):
                    self.record(f"{level}/{name}", False, f"Yosys not run: {error}")
            return
        for level in LEVELS:
            # The slice's SRAMs and the top's slices are black boxes from their Liberty
            boxes = [sram] if level == "mud_slice" else [str(self.path("mud_slice", "mud_slice_slow.lib"))]
            box = SRAM if level == "mud_slice" else "mud_slice"
            count = SRAMS_PER_SLICE if level == "mud_slice" else SLICES
            for name in (f"{level}.synth.v", f"{level}.v"):
                file = self.path(level, name)
                stem = name.replace(".", "_")
                statistics = self.logs / f"{stem}.json"
                statistics.unlink(missing_ok=True)
                script = "".join(f"read_liberty -lib {library}; " for library in kit + boxes)
                script += f"read_verilog {file}; hierarchy -check -top {level}; tee -q -o {statistics} stat -json"
                result, problem = self.run(f"yosys_{stem}", ["yosys", "-q", "-p", script])
                if problem or result.returncode != 0:
                    error = problem or next((line for line in result.stdout.splitlines() if "ERROR" in line),
                                            f"yosys exited with {result.returncode}")
                    self.record(f"{level}/{name}", False, f"Yosys: {error}")
                    continue
                try:
                    data = json.loads(statistics.read_text())
                    design = data["design"]
                    modules = len(data["modules"])
                    cells = design["num_cells"]
                    boxes_found = design.get("num_cells_by_type", {}).get(box, 0)
                    top_ports = data["modules"]["\\" + level]["num_port_bits"]
                except (OSError, ValueError, KeyError) as error:
                    self.record(f"{level}/{name}", False, f"Yosys statistics not readable: {error}")
                    continue
                self.record(f"{level}/{name}", boxes_found == count and cells > 0,
                            f"Yosys: {modules} module{'s' if modules != 1 else ''} under {level}, {cells} cells, {boxes_found} {box}"
                            f" (black box, expected {count}), {top_ports} port bits")

    def read_sdc(self):
        corner = self.arguments.sdc_corner
        try:
            kit, sram = self.kit_liberty(corner)
        except FileNotFoundError as error:
            for level in LEVELS:
                for mode in MODES:
                    self.record(f"{level}/{level}.{mode}.sdc", False, f"OpenSTA not run: {error}")
            return
        for level in LEVELS:
            boxes = [sram] if level == "mud_slice" else [str(self.path("mud_slice", f"mud_slice_{SLICE_LIBERTY_CORNER[corner]}.lib"))]
            netlist = self.path(level, f"{level}.v")
            for mode in MODES:
                name = f"{level}.{mode}.sdc"
                file = self.path(level, name)
                outcome, problem = self.tcl_session("sta", f"sdc_{level}_{mode}", "sdc", file, level,
                                                    {"HANDOFF_LIBERTY": " ".join(kit + boxes),
                                                     "HANDOFF_NETLIST": str(netlist)})
                if problem:
                    self.record(f"{level}/{name}", False, f"OpenSTA: {problem}")
                    continue
                text, warnings = outcome
                # A name that matches nothing is only a warning in OpenSTA, so every warning fails here
                self.record(f"{level}/{name}", not warnings,
                            f"OpenSTA, on {level}.v at {corner}: {text}; {len(warnings)} warning{'' if len(warnings) == 1 else 's'}"
                            + (f", first: {warnings[0]}" if warnings else ""))
                self.compare_corners(level, mode)

    # Report how the other corners' constraints differ from the delivered one
    def compare_corners(self, level, mode):
        signoff = pathlib.Path(self.arguments.signoff[level])
        delivered = self.path(level, f"{level}.{mode}.sdc")
        reference = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
        if delivered.is_file():
            pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", delivered.read_text())))
            self.note(f"{level}.{mode}.sdc: the delivered {self.arguments.sdc_corner} copy refers the port delays to"
                      f" {', '.join(pins) or 'no register'}")
        for corner in SPEF_CORNERS:
            if corner == self.arguments.sdc_corner:
                continue
            other = signoff / "timing" / mode / corner / "effective.sdc"
            if not other.is_file() or not delivered.is_file():
                self.note(f"{level}.{mode}.sdc: {other} not compared, missing")
                continue
            first = delivered.read_text().splitlines()
            second = other.read_text().splitlines()
            changed = sum(1 for a, b in zip(first, second) if a != b) + abs(len(first) - len(second))
            stripped = sum(1 for a, b in zip(first, second) if reference.sub("", a) != reference.sub("", b))
            stripped += abs(len(first) - len(second))
            pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", "\n".join(second))))
            if changed == 0:
                self.note(f"{level}.{mode}.sdc: {corner} copy is identical")
            elif stripped == 0:
                self.note(f"{level}.{mode}.sdc: {corner} copy differs on {changed} lines, only in the reference"
                          f" register of the port delays ({', '.join(pins)})")
            else:
                self.note(f"{level}.{mode}.sdc: {corner} copy differs on {changed} lines, {stripped} of them"
                          " beyond the reference register")

    def read_gds(self):
        try:
            import klayout.db as db
        except ImportError as error:
            for level in LEVELS:
                self.record(f"{level}/{level}.gds", False, f"KLayout not run: {error}")
            return
        shapes = {}
        for level in LEVELS:
            file = self.path(level, f"{level}.gds")
            layout = db.Layout()
            try:
                layout.read(str(file))
            except Exception as error:  # KLayout raises RuntimeError, and others on odd records
                self.record(f"{level}/{level}.gds", False, f"KLayout: {str(error).splitlines()[0]}")
                continue
            tops = [cell.name for cell in layout.top_cells()]
            text = f"KLayout: {layout.cells()} cells, top cell {', '.join(tops) or 'none'}"
            passed = tops == [level]
            if passed:
                box = layout.top_cells()[0].dbbox()
                text += f", {box.width():g} x {box.height():g} um"
            slice_cell = layout.cell("mud_slice")
            if slice_cell is not None:
                shapes[level] = (sum(slice_cell.shapes(index).size() for index in layout.layer_indexes()),
                                 len(list(slice_cell.each_child_cell())))
            if level == "calicut_mud" and passed:
                instances = sum(1 for instance in layout.top_cells()[0].each_inst() if instance.cell.name == "mud_slice")
                text += f", {instances} mud_slice instances"
                passed = instances == SLICES
            self.record(f"{level}/{level}.gds", passed, text)

        # The top must carry the delivered slice, compared by shape and child cell counts
        if len(shapes) == 2:
            same = shapes["mud_slice"] == shapes["calicut_mud"]
            self.record("mud_slice in calicut_mud.gds", same,
                        f"{shapes['calicut_mud'][0]} shapes and {shapes['calicut_mud'][1]} child cells, against"
                        f" {shapes['mud_slice'][0]} and {shapes['mud_slice'][1]} in mud_slice.gds (counts only)")
        else:
            self.record("mud_slice in calicut_mud.gds", False, "not compared: a GDS was not read or lacks mud_slice")

    def read_spef(self):
        for level in LEVELS:
            first = None
            for corner in SPEF_CORNERS:
                name = f"{level}_{corner}.spef"
                file = self.path(level, name)
                lines = nets = ends = 0
                design = None
                try:
                    with open(file, errors="replace") as stream:
                        for line in stream:
                            lines += 1
                            if line.startswith("*D_NET"):
                                nets += 1
                            elif line.startswith("*END"):
                                ends += 1
                            elif design is None and line.startswith("*DESIGN "):
                                design = line.split(None, 1)[1].strip().strip('"')
                except OSError as error:
                    self.record(f"{level}/{name}", False, f"not readable: {error}")
                    continue
                # Every *D_NET closes with *END, so a cut file shows as a difference
                passed = design == level and nets > 0 and nets == ends
                text = f"{lines} lines, {nets} *D_NET, {ends} *END, design {design}"
                if first is None:
                    first = file
                elif filecmp.cmp(first, file, shallow=False):
                    text += f", identical to {first.name}"
                self.record(f"{level}/{name}", passed, text)

    # Tie the delivered files to what each sign-off run read, by the checksums in its report
    def check_provenance(self):
        sources = {}
        for line in pathlib.Path(self.arguments.sources).read_text().splitlines():
            name, source = line.split()
            sources[str(pathlib.Path(source).resolve())] = name
        for level in LEVELS:
            signoff = pathlib.Path(self.arguments.signoff[level])
            try:
                report = json.loads((signoff / "report.json").read_text())
                inputs = report["inputs"]
            except (OSError, ValueError, KeyError) as error:
                self.record(f"{level} sign-off {signoff}", False, f"report not readable: {error}")
                continue
            if report.get("top") != level:
                self.record(f"{level} sign-off {signoff}", False, f"the run is of {report.get('top')}, not {level}")
                continue
            database = pathlib.Path(self.arguments.database[level]) / "6_final.odb"
            compared = []
            differ = []
            database_listed = False
            for listed, sha in inputs.items():
                path = pathlib.Path(self.arguments.project) / listed
                resolved = str(path.resolve())
                if resolved == str(database.resolve()):
                    database_listed = True
                    if not database.is_file():
                        differ.append(f"{listed} (missing)")
                    elif self.digest(database) != sha:
                        differ.append(f"{listed} (rewritten since)")
                    compared.append(pathlib.Path(listed).name)
                    continue
                name = sources.get(resolved)
                # The top's run names the slice views by their own path, which an override may move
                if name is None and level == "calicut_mud" and re.search(r"/views/(mud_slice\.lef|mud_slice_\w+\.lib)$", listed):
                    name = f"mud_slice/{pathlib.Path(listed).name}"
                if name is None and level == "calicut_mud" and listed.endswith("/views/mud_slice.gds"):
                    name = "mud_slice/mud_slice.gds"
                if name is None:
                    continue
                compared.append(pathlib.Path(listed).name)
                if self.digest(self.handoff / name) != sha:
                    differ.append(f"{name} (not {listed} as signed off)")
            passed = database_listed and not differ
            text = (f"{report.get('name')}, SIGNOFF {report.get('verdict')}; compared with the checksums in its report:"
                    f" {', '.join(compared) or 'nothing'}")
            if not database_listed:
                text += f"; the run does not list {database}, so its parasitics and constraints are not tied to it"
            if differ:
                text += f"; different: {', '.join(differ)}"
            self.record(f"{level} sign-off {signoff}", passed, text)

        # The slice views must come from the delivered layout
        views_gds = pathlib.Path(self.arguments.slice_views) / "mud_slice.gds"
        if not views_gds.is_file():
            self.record("mud_slice views", False, f"missing {views_gds}, so the views are not tied to the layout")
        else:
            same = self.digest(views_gds) == self.digest(self.path("mud_slice", "mud_slice.gds"))
            self.record("mud_slice views", same,
                        f"{views_gds} {'equals' if same else 'differs from'} the delivered mud_slice.gds"
                        f" ({self.arguments.variant_source})")

    def expected(self):
        names = []
        for level in LEVELS:
            names += [f"{level}/{level}.gds", f"{level}/{level}.synth.v", f"{level}/{level}.v"]
            names += [f"{level}/{level}_{corner}.spef" for corner in SPEF_CORNERS]
            names += [f"{level}/{level}.{mode}.sdc" for mode in MODES]
        names += ["mud_slice/mud_slice.lef"] + [f"mud_slice/mud_slice_{corner}.lib" for corner in LIBERTY_CORNERS]
        return names

    def main(self):
        self.logs.mkdir(parents=True, exist_ok=True)
        missing = [name for name in self.expected() if not (self.handoff / name).is_file()]
        for name in missing:
            self.record(name, False, "missing from the hand-off")

        print("handoff_readback: LEF", flush=True)
        self.read_lef()
        print("handoff_readback: Liberty", flush=True)
        self.read_liberty()
        print("handoff_readback: netlists", flush=True)
        self.read_netlists()
        print("handoff_readback: constraints", flush=True)
        self.read_sdc()
        print("handoff_readback: GDS", flush=True)
        self.read_gds()
        print("handoff_readback: parasitics", flush=True)
        self.read_spef()
        print("handoff_readback: sign-off runs", flush=True)
        self.check_provenance()

        verdict = "READBACK PASS" if self.failures == 0 else f"READBACK FAIL ({self.failures} failed)"
        header = [
            f"Calicut-MUD hand-off read-back, revision {self.arguments.rev}",
            f"Slice flow variant {self.arguments.variant} ({self.arguments.variant_source})",
            f"Constraints: each mode's effective.sdc of the {self.arguments.sdc_corner} corner",
            f"Tool logs: {self.logs}",
            "",
        ]
        # Show paths inside the repository from its root
        text = "\n".join(header + self.lines + ["", verdict]) + "\n"
        text = text.replace(self.arguments.project.rstrip("/") + "/", "")
        (self.handoff / "readback.txt").write_text(text)
        print(verdict)
        return 0 if self.failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Read back every view of a hand-off")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--rev", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--variant-source", required=True)
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--sdc-corner", required=True, choices=SPEF_CORNERS)
    arguments = parser.parse_args()
    arguments.signoff = {"mud_slice": arguments.slice_signoff, "calicut_mud": arguments.top_signoff}
    arguments.database = {"mud_slice": arguments.slice_db, "calicut_mud": arguments.top_db}
    sys.exit(Readback(arguments).main())


if __name__ == "__main__":
    main()
