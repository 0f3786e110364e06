#!/usr/bin/env python3
"""Hand-off inputs, contents and manifest."""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = ["hemera_slice", "hemera"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
FLAT_CORNERS = ["slow", "fast"]
FLAT_RUNS = [f"{mode}_{corner}" for mode in MODES for corner in FLAT_CORNERS]
INSTANCES = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SRAMS = [f"u_bank{bank}.u_macro" for bank in range(4)] + ["u_table.u_macro"] + [
    f"u_slice{slice}/{memory}.u_macro" for slice in range(4) for memory in ("u_bank_a", "u_bank_b", "u_taps")]
PORT_GROUPS = {"load": "clk", "motion": "clk", "echo": "clk", "ring": "ring_clk"}
TIMING_FILES = ["run.log", "paths.rpt", "table_timing.txt"]
CLOCK_FILES = ["run.log", "clock.rpt", "table_insertion.txt", "table_ports.txt", "table_srams.txt"]
# Held by case analysis in func mode, so the timing views give it no arc
UNTIMED_PINS = {"test_mode"}
# Timed by the common constraints, so the budgets leave them out
UNBUDGETED_PINS = {"clk", "ring_clk", "rst_n", "ring_rst_n", "VDD", "VSS"}

NUMBER = r"-?\d+\.\d+"
TIMING_ROW = re.compile(rf"^(func|shift)\s+(slow|fast)\s+(setup|hold)\s+\|\s+({NUMBER})\s+({NUMBER})\s+\|"
                        rf"\s+({NUMBER})\s+({NUMBER})\s+\|\s+({NUMBER})\s+({NUMBER})\s+\|\s+(met|missed)$")
INSERTION_ROW = re.compile(rf"^(func|shift)\s+(slow|fast)\s+(clk|ring_clk)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-|{NUMBER})"
                           rf"\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(met|missed)$")
PORT_ROW = re.compile(rf"^(func|shift)\s+(slow|fast)\s+(clk|ring_clk)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})"
                      rf"\s+({NUMBER})\s+(-|{NUMBER})\s+(-|met|missed)$")
SRAM_ROW = re.compile(rf"^(func|shift)\s+(slow|fast)\s+(\S+)\s+(\w+)\s+({NUMBER})\s+(\d+)\s+({NUMBER})\s+({NUMBER})$")


class Faults:
    def __init__(self):
        self.found = []

    def add(self, message):
        if message in self.found:
            return
        self.found.append(message)
        print(f"handoff: ERROR: {message}")

    def end(self, what):
        if self.found:
            print(f"handoff: FAIL, {len(self.found)} fault(s) in the {what}")
            sys.exit(1)
        print(f"handoff: {what} complete")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def present(path, faults):
    if not os.path.isfile(path):
        faults.add(f"missing {path}")
        return False
    if os.path.getsize(path) == 0:
        faults.add(f"empty {path}")
        return False
    return True


def stamp_names(stamp_file, named, faults):
    """Fail unless a stage stamp records the current content of a file that it was made from."""
    if not present(stamp_file, faults) or not present(named, faults):
        return
    if f"{md5(named)}  {named}" not in read(stamp_file).splitlines():
        faults.add(f"{stamp_file} was made from another {named}, so its output is stale")


def spef_design(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            found = re.match(r'^\*DESIGN\s+"?([^"\s]+)"?', line)
            if found:
                return found.group(1)
            if line.startswith(("*NAME_MAP", "*D_NET")):
                break
    return None


def sources(args):
    """Database folder, file stem and sign-off run of each level."""
    return {"hemera_slice": (args.slice_dir or f"build/{args.slice_run}/final", args.slice_stem, args.slice_run),
            "hemera": (args.top_dir, args.top_stem, args.top_run)}


# Flat reports

def check_table(path, pattern, faults):
    """Rows of one table, or None after a missing file, a missing header or any line that does not parse."""
    if not present(path, faults):
        return None
    lines = read(path).splitlines()
    if not lines[0].startswith("mode "):
        faults.add(f"{path} does not begin with a header that names the mode")
        return None
    rows = []
    for number, line in enumerate(lines[1:], 2):
        found = pattern.match(line.strip())
        if not found:
            faults.add(f"unparsed line {number} of {path}: {line}")
            return None
        rows.append(found.groups())
    return rows


def check_rows(path, rows, keys, section, faults):
    """Fail once for a table that lacks some of its section's rows."""
    if rows is None:
        return
    missing = [label for key, label in keys if not any(row[:len(key)] == key for row in rows)]
    if missing:
        faults.add(f"{path} lacks {section} for {len(missing)} of {len(keys)}: {', '.join(missing[:4])}")


def check_sources(log, args, corner, faults):
    """Fail unless a flat run read sign-off's netlists and parasitics of the same corner."""
    text = read(log)
    for role, level in (("top", "hemera"), ("slice", "hemera_slice")):
        found = re.search(rf"^flat: {role} (\S+) with (\S+)", text, re.M)
        if not found:
            faults.add(f"{log} names no {role} netlist and parasitics")
            continue
        run = sources(args)[level][2]
        expected = (os.path.join(args.signoff, run, "layout", "final.v"),
                    os.path.join(args.signoff, run, "parasitics", f"{CORNERS[corner]}.spef"))
        for used, wanted in zip(found.groups(), expected):
            if os.path.realpath(used) != os.path.realpath(wanted):
                faults.add(f"{log} read {used}, not {wanted}")


def check_flat(root, args, faults):
    timing = os.path.join(root, "timing")
    clock = os.path.join(root, "clock")
    for folder, label in ((timing, "flat_timing"), (clock, "flat_clock")):
        summary = os.path.join(folder, "summary.txt")
        if present(summary, faults) and not re.match(rf"^{label}: (PASS|FAIL)$", read(summary).split("\n")[0]):
            faults.add(f"{summary} does not begin with a {label} verdict")

    for run in FLAT_RUNS:
        mode, corner = run.split("_")
        for folder, names in ((timing, TIMING_FILES), (clock, CLOCK_FILES)):
            for name in names:
                if not name.startswith("table_"):
                    present(os.path.join(folder, run, name), faults)
            log = os.path.join(folder, run, "run.log")
            if os.path.isfile(log):
                check_sources(log, args, corner, faults)

        # Setup and hold of the whole design, the broadcast and the echo stream
        path = os.path.join(timing, run, "table_timing.txt")
        check_rows(path, check_table(path, TIMING_ROW, faults),
                   [((mode, corner, check), check) for check in ("setup", "hold")],
                   "the design, broadcast and echo stream slacks", faults)
        paths = os.path.join(timing, run, "paths.rpt")
        if os.path.isfile(paths) and "Startpoint:" not in read(paths):
            faults.add(f"{paths} holds no path")

        # Insertion and skew by instance, at the SRAMs and at the top's port registers
        report = os.path.join(clock, run, "clock.rpt")
        if os.path.isfile(report) and f"{corner} corner ({CORNERS[corner]}), {mode} mode" not in read(report):
            faults.add(f"{report} is not the report of {mode} mode at the {corner} corner")
        path = os.path.join(clock, run, "table_insertion.txt")
        check_rows(path, check_table(path, INSERTION_ROW, faults),
                   [((mode, corner, name, instance), f"{name} in {instance}")
                    for name in ("clk", "ring_clk") for instance in INSTANCES],
                   "insertion and skew", faults)
        path = os.path.join(clock, run, "table_srams.txt")
        check_rows(path, check_table(path, SRAM_ROW, faults), [((mode, corner, sram), sram) for sram in SRAMS],
                   "the clock arrival", faults)
        path = os.path.join(clock, run, "table_ports.txt")
        check_rows(path, check_table(path, PORT_ROW, faults),
                   [((mode, corner, name, group), group) for group, name in PORT_GROUPS.items()],
                   "the port registers' clock arrival", faults)


# Inputs

def check_inputs(args):
    faults = Faults()
    for level in LEVELS:
        folder, stem, run = sources(args)[level]
        print(f"handoff: checking the inputs of {level} from {folder}/{stem}.* and sign-off run {run}")

        # Fail once on a level that is not built or signed off yet
        if not os.path.isdir(folder):
            faults.add(f"missing database folder {folder}, so {run} of release {args.release} is not built")
            continue
        if not os.path.isdir(os.path.join(args.signoff, run)):
            faults.add(f"missing sign-off run {os.path.join(args.signoff, run)}, so {run} is not signed off")
            continue
        stamp_names(f"{folder}/gds.stamp", f"{folder}/{stem}.stamp", faults)
        present(f"{folder}/{stem}.odb", faults)
        present(f"{folder}/{stem}.gds", faults)

        # Sign-off's parasitics belong to this database only if sign-off read this database
        layout = os.path.join(args.signoff, run, "layout", "final.odb")
        database = f"{folder}/{stem}.odb"
        if present(layout, faults) and os.path.isfile(database) and md5(layout) != md5(database):
            faults.add(f"{layout} differs from {database}, so sign-off's parasitics are of another database")
        parasitics = os.path.join(args.signoff, run, "parasitics")
        if not os.path.isdir(parasitics):
            faults.add(f"missing sign-off parasitics folder {parasitics}")
        for corner, name in CORNERS.items():
            spef = os.path.join(parasitics, f"{name}.spef")
            if present(spef, faults) and spef_design(spef) != level:
                faults.add(f"{spef} holds no parasitics of {level}")

    # The top's GDS merges the slice's, so both must come from one build
    top_stamp = os.path.join(sources(args)["hemera"][0], "gds.stamp")
    slice_stamp = os.path.join(sources(args)["hemera_slice"][0], "gds.stamp")
    if os.path.isfile(top_stamp) and os.path.isfile(slice_stamp) and \
            f"{md5(slice_stamp)}  {slice_stamp}" not in read(top_stamp).splitlines():
        faults.add(f"{top_stamp} does not name the current {slice_stamp}, so the top merges another slice")

    print(f"handoff: checking the flat reports in {args.flat}")
    if os.path.isdir(args.flat):
        check_flat(args.flat, args, faults)
    else:
        faults.add(f"missing flat reports {args.flat}, which make flat-timing and flat-clock write from the "
                   f"sign-off runs {args.top_run} and {args.slice_run}")
    faults.end("inputs")


# Copies

def copy(source, target):
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    shutil.copy2(source, target)
    print(f"handoff: copied {source} to {target}")


def collect(args):
    for level in LEVELS:
        folder, stem, run = sources(args)[level]
        for suffix in ("odb", "gds"):
            copy(f"{folder}/{stem}.{suffix}", os.path.join(args.out, f"{level}.{suffix}"))
        for corner, name in CORNERS.items():
            copy(os.path.join(args.signoff, run, "parasitics", f"{name}.spef"),
                 os.path.join(args.out, f"{level}_{corner}.spef"))
    for kind, files in (("timing", TIMING_FILES), ("clock", CLOCK_FILES)):
        copy(os.path.join(args.flat, kind, "summary.txt"), os.path.join(args.out, "flat", kind, "summary.txt"))
        for run in FLAT_RUNS:
            for name in files:
                copy(os.path.join(args.flat, kind, run, name), os.path.join(args.out, "flat", kind, run, name))


# Contents

def lef_pins(path):
    return set(re.findall(r"^  PIN (\S+)$", read(path), re.M))


def port_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*") + "$")


def check_lef(path, level, faults):
    text = read(path)
    for needed in (f"MACRO {level}", "CLASS BLOCK", "SIZE ", "PIN VDD", "PIN VSS", "OBS"):
        if needed not in text:
            faults.add(f"{path} has no {needed}")


def check_liberty(path, level, corner, pins, faults):
    text = read(path)
    if not re.search(rf"^library \({level}_{corner}\)", text, re.M) or f'cell ("{level}")' not in text:
        faults.add(f"{path} is not the {corner} view of {level}")
        return
    bodies = dict(re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S))
    if set(bodies) != pins:
        faults.add(f"{path} and the LEF differ in pins: {sorted(set(bodies) ^ pins)[:6]}")
    untimed = [pin for pin, body in bodies.items()
               if "timing()" not in body and pin not in UNTIMED_PINS | {"VDD", "VSS"}]
    if untimed:
        faults.add(f"{path} has no timing arc on {len(untimed)} pins, first {untimed[:4]}")


def check_netlist(path, level, powered, faults):
    text = read(path)
    header = re.search(rf"^module {level}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        faults.add(f"{path} has no module {level}")
        return
    ports = set(re.findall(r"\w+", header.group(1)))
    if powered != ({"VDD", "VSS"} <= ports):
        faults.add(f"{path} {'lacks' if powered else 'has'} supply ports")


def check_sdc(path, level, mode, faults):
    text = read(path)
    for needed in (f"current_design {level}", "create_clock -name clk ", "create_clock -name ring_clk ",
                   "set_propagated_clock [get_clocks {clk}]", "set_propagated_clock [get_clocks {ring_clk}]",
                   f"set_case_analysis {1 if mode == 'shift' else 0} [get_ports {{scan_en}}]",
                   "set_input_delay", "set_output_delay"):
        if needed not in text:
            faults.add(f"{path} has no {needed}")
    for line in text.splitlines():
        if re.match(r"^\s*(source|read_sdc|include)\b", line):
            faults.add(f"{path} still reads another file: {line}")


def check_budgets(path, pins, faults):
    text = read(path)
    if "section Port budgets of the slice" not in text:
        faults.add(f"{path} does not point at the derivation of the budgets")
    covered = {}
    for _, side, ports in re.findall(r"^set_(input|output)_delay -clock \w+ -(min|max) \S+ "
                                             r"\[get_ports \{([^}]+)\}\]$", text, re.M):
        for pattern in ports.split():
            matched = [pin for pin in pins if port_pattern(pattern).match(pin)]
            if not matched:
                faults.add(f"{path}: {pattern} matches no port of the slice")
            for pin in matched:
                covered.setdefault(pin, set()).add(side)
    missing = sorted(pin for pin in pins - UNBUDGETED_PINS if covered.get(pin) != {"min", "max"})
    if missing:
        faults.add(f"{path} gives no min and max budget to {len(missing)} ports, first {missing[:4]}")


def expected_files(args):
    """Every file of the hand-off with the run that makes it."""
    files = {}
    session = "make handoff, flow/handoff.tcl {view} view of {level}{detail}, log logs/{log}.log"
    for level in LEVELS:
        folder, stem, run = sources(args)[level]
        database = f"{folder}/{stem}"
        files[f"{level}.odb"] = f"copy of {database}.odb, {stem} stage of {stamp(database + '.odb')}"
        files[f"{level}.gds"] = f"copy of {database}.gds, gds stage of {stamp(database + '.gds')}"
        for name in (f"{level}.lef", f"{level}.v", f"{level}.pg.v"):
            files[name] = session.format(view="layout", level=level, detail="", log=f"{level}_layout")
        files[f"logs/{level}_layout.log"] = "make handoff, log of the layout view"
        report = os.path.join(args.signoff, run, "report.json")
        verdict = "unknown"
        if os.path.isfile(report):
            with open(report) as handle:
                verdict = json.load(handle).get("verdict", verdict)
        for corner, name in CORNERS.items():
            spef = os.path.join(args.signoff, run, "parasitics", f"{name}.spef")
            files[f"{level}_{corner}.spef"] = (f"copy of {spef}, sign-off run {args.signoff}/{run} of "
                                               f"{stamp(spef)}, verdict {verdict}")
            files[f"{level}_{corner}.lib"] = session.format(view="liberty", level=level, detail=f" at {corner}",
                                                            log=f"{level}_liberty_{corner}")
            files[f"logs/{level}_liberty_{corner}.log"] = "make handoff, log of the liberty view"
        for mode in MODES:
            files[f"{level}_{mode}.sdc"] = session.format(view="constraints", level=level, detail=f" in {mode}",
                                                          log=f"{level}_constraints_{mode}")
            files[f"logs/{level}_constraints_{mode}.log"] = "make handoff, log of the constraints view"
    files["hemera_slice_budgets.sdc"] = "make handoff, scripts/handoff_budgets.py"
    for kind, files_of_run, target in (("timing", TIMING_FILES, "flat-timing"), ("clock", CLOCK_FILES, "flat-clock")):
        summary = os.path.join(args.flat, kind, "summary.txt")
        files[f"flat/{kind}/summary.txt"] = f"copy of {summary}, make {target} of {stamp(summary)}"
        for run in FLAT_RUNS:
            for name in files_of_run:
                source = os.path.join(args.flat, kind, run, name)
                files[f"flat/{kind}/{run}/{name}"] = (f"copy of {source}, make {target} run {run.replace('_', ' ')}"
                                                      f" of {stamp(source)}")
    return files


# Files that the sign-off flow writes into the checkout: the recorded figures and the layout pictures
FLOW_WRITES = ["runs/signoff.csv", "runs/*.png"]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True)


def commit():
    """The checkout's commit, and the tracked files that the run wrote or that differ from that commit.

    A file counts as written by the run when it is newer than the Makefile, which the flow never writes and which the
    checkout laid down with everything else.
    """
    head = git("rev-parse", "HEAD")
    if head.returncode != 0:
        return ["commit unknown (no git checkout)"]
    lines = [f"commit {head.stdout.strip()}"]
    checkout = os.path.getmtime("Makefile")
    written = set()
    for pattern in FLOW_WRITES:
        for path in glob.glob(pattern):
            if os.path.getmtime(path) > checkout:
                written.add(path)
    differing = set()
    for entry in git("status", "--porcelain").stdout.splitlines():
        differing.add(entry[3:].strip())
    for path in sorted(written | differing):
        tracked = git("ls-files", "--error-unmatch", path).returncode == 0
        how = "written by this run" if path in written else "not written by the flow"
        if not tracked:
            state = "not in the commit"
        elif path in differing:
            state = "differs from the commit"
        else:
            state = "equal to the commit"
        lines.append(f"checkout file {path}: {how}, {state}")
    return lines


def finish(args):
    faults = Faults()
    files = expected_files(args)
    out = args.out

    # Every file present and non-empty, and nothing else
    print(f"handoff: checking {len(files)} files in {out}")
    for name in files:
        present(os.path.join(out, name), faults)
    for folder, _, names in os.walk(out):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), out)
            if relative not in files:
                faults.add(f"unexpected file {relative} in {out}")

    # Copies equal to their sources
    for level in LEVELS:
        folder, stem, run = sources(args)[level]
        for suffix in ("odb", "gds"):
            source = f"{folder}/{stem}.{suffix}"
            target = os.path.join(out, f"{level}.{suffix}")
            if os.path.isfile(target) and md5(target) != md5(source):
                faults.add(f"{target} differs from {source}")
        for corner, name in CORNERS.items():
            source = os.path.join(args.signoff, run, "parasitics", f"{name}.spef")
            target = os.path.join(out, f"{level}_{corner}.spef")
            if os.path.isfile(target) and md5(target) != md5(source):
                faults.add(f"{target} differs from {source}")

    # Views written by the sessions
    pins = {}
    for level in LEVELS:
        lef = os.path.join(out, f"{level}.lef")
        if not os.path.isfile(lef):
            continue
        check_lef(lef, level, faults)
        pins[level] = lef_pins(lef)
        for corner in CORNERS:
            library = os.path.join(out, f"{level}_{corner}.lib")
            if os.path.isfile(library):
                check_liberty(library, level, corner, pins[level], faults)
        for name, powered in ((f"{level}.v", False), (f"{level}.pg.v", True)):
            if os.path.isfile(os.path.join(out, name)):
                check_netlist(os.path.join(out, name), level, powered, faults)
        for mode in MODES:
            if os.path.isfile(os.path.join(out, f"{level}_{mode}.sdc")):
                check_sdc(os.path.join(out, f"{level}_{mode}.sdc"), level, mode, faults)
    budgets = os.path.join(out, "hemera_slice_budgets.sdc")
    if os.path.isfile(budgets) and "hemera_slice" in pins:
        check_budgets(budgets, pins["hemera_slice"], faults)

    # Report sections
    check_flat(os.path.join(out, "flat"), args, faults)
    faults.end("hand-off")

    # Write the manifest
    width = max(len(name) for name in files)
    lines = ["HEMERA-RTS hand-off manifest", f"release {args.release}", *commit()]
    for level, role in (("hemera", "top"), ("hemera_slice", "slice")):
        folder, stem, run = sources(args)[level]
        lines.append(f"{role} {level} from {folder}/{stem}.*, sign-off run {run}")
    lines += [f"written {time.strftime('%Y-%m-%d %H:%M')} by scripts/handoff_manifest.py for make handoff", ""]
    for kind in ("timing", "clock"):
        lines.append("flat " + read(os.path.join(out, "flat", kind, "summary.txt")).split("\n")[0].split("_", 1)[1])
    lines += ["", f"{'file':<{width}}  {'bytes':>10}  {'md5':<32}  made by"]
    for name in sorted(files):
        path = os.path.join(out, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>10}  {md5(path)}  {files[name]}")
    with open(os.path.join(out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: manifest of {len(files)} files in {os.path.join(out, 'manifest.txt')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["inputs", "collect", "finish"])
    parser.add_argument("--signoff", default="build/signoff", help="sign-off run folders, one a level")
    parser.add_argument("--flat", default="build/flat", help="flat timing and clock reports")
    parser.add_argument("--release", default="1.0", help="release that the top's database belongs to")
    parser.add_argument("--top-dir", default="build/hemera/final", help="folder of the top's database")
    parser.add_argument("--top-stem", default="final", help="name of the top's database files without suffix")
    parser.add_argument("--top-run", default="hemera", help="sign-off run of the top's database")
    parser.add_argument("--slice-run", default="hemera_slice", help="level and sign-off run of the slice's database")
    parser.add_argument("--slice-dir", help="folder of the slice's database, build/SLICE_RUN/final by default")
    parser.add_argument("--slice-stem", default="final", help="name of the slice's database files without suffix")
    parser.add_argument("--out", help="hand-off folder being written")
    args = parser.parse_args()
    if args.step != "inputs" and not args.out:
        parser.error(f"{args.step} needs --out")
    {"inputs": check_inputs, "collect": collect, "finish": finish}[args.step](args)


if __name__ == "__main__":
    main()
