#!/usr/bin/env python3
# Sign-off reports for the hand-off

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

csv.field_size_limit(sys.maxsize)


def fail(reason):
    sys.exit(f"handoff reports: FAIL ({reason})")


def say(text):
    print(f"handoff reports: {text}", flush=True)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle), path
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def check_section(report, path, name):
    # A check that failed still measured its figures, and its reports are
    # handed off as they are; one that did not run has none.
    section = report.get("checks", {}).get(name)
    if not section or section.get("status") not in ("pass", "fail", "open"):
        fail(f"{path} has no {name} check that ran (status {section.get('status') if section else 'missing'})")
    return section


def figure(section, name, path):
    value = section.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def remove(path):
    # A build folder may share its files with another by hard links, so a
    # file is removed before it is written anew.
    if os.path.exists(path):
        os.remove(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def git(project, *arguments):
    done = subprocess.run(["git", "-C", project, *arguments], capture_output=True, text=True)
    if done.returncode:
        fail(f"git {' '.join(arguments)} failed: {done.stderr.strip()}")
    return done.stdout.strip()


def identify(report, path, project, layout):
    """Name a run: the time of its report, the layout it judged and the commit of its sources.

    report.json holds the SHA-256 of each file that the run read, but neither
    a commit nor a date. The sources are those of the last commit that changed
    one of them, provided that the checkout still holds them unchanged.
    """
    inputs = report.get("inputs", {})
    if not inputs:
        fail(f"{path} lists no inputs")
    tracked = set(git(project, "ls-files", "-z").split("\0"))
    sources = []
    changed = []
    layouts = []
    for name, digest in sorted(inputs.items()):
        if name.endswith(".def"):
            layouts.append((name, digest))
        if name in tracked:
            sources.append(name)
            if sha256(os.path.join(project, name)) != digest:
                changed.append(name)
    if changed:
        fail(f"{path} was made from other sources than this checkout holds: {', '.join(changed[:5])}")
    if len(layouts) != 1 or layouts[0][1] != layout["sha256"]:
        fail(f"{path} judged {layouts[0][0] if layouts else 'no layout'}, not the layout {layout['path']} that is handed off")
    # Name the commit that the run was made at, where make signoff noted it
    noted = os.path.join(os.path.dirname(os.path.dirname(path)), "commit.txt")
    if os.path.exists(noted):
        with open(noted) as handle:
            commit = handle.read().strip()
        if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
            fail(f"{noted} holds no commit")
        if git(project, "diff", "--name-only", commit, "--", *sources):
            commit += " with uncommitted changes"
    else:
        commit = git(project, "log", "-1", "--format=%h", "--", *sources) + " (the last to change its sources)"
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {"path": os.path.relpath(path, project), "verdict": report.get("verdict"), "date": written.strftime("%Y-%m-%d %H:%M UTC"),
            "commit": commit}


def timing(signoff, report, path, modes, corners, output):
    """Worst slack, total negative slack and worst endpoints of each mode and corner."""
    check_section(report, path, "slack")
    folder = os.path.join(output, "timing")
    os.makedirs(folder, exist_ok=True)
    summary = []
    lines = ["Timing of the routed block at sign-off, slack in ns",
             "TNS sums the negative slack of every endpoint; paths counts the failing endpoints.", "",
             f"{'mode':6} {'corner':17} {'setup':>9} {'TNS':>9} {'paths':>6} {'hold':>9} {'TNS':>9} {'paths':>6} {'endpoints':>10}",
             "-" * 88]
    details = []
    for mode in modes:
        for corner in corners:
            source = os.path.join(signoff, "timing", mode, corner)
            log = os.path.join(source, "sta.log")
            table = os.path.join(source, "sta.tsv")
            try:
                with open(log) as handle:
                    finished = handle.read().rstrip().endswith("SCRIPT FINISHED")
            except OSError:
                finished = False
            if not finished:
                fail(f"{log} is missing or did not finish")
            worst = {}
            slacks = {"max": [], "min": []}
            try:
                with open(table) as handle:
                    for row in csv.reader(handle, delimiter="\t"):
                        if row and row[0] == "worst":
                            worst[row[1]] = float(row[2])
                        elif row and row[0] == "slack":
                            slacks[row[1]].append((float(row[4]), row[2], row[5], row[6]))
            except (OSError, ValueError, IndexError, KeyError) as error:
                fail(f"cannot read {table}: {error}")
            for side, check in (("max", "setup"), ("min", "hold")):
                if side not in worst or not slacks[side]:
                    fail(f"{table} has no {check} slack")
                if abs(min(slacks[side])[0] - worst[side]) > 1e-6:
                    fail(f"{table} gives a worst {check} slack of {worst[side]} but its endpoints {min(slacks[side])[0]}")
                recorded = report.get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
                if recorded is None or abs(recorded - worst[side]) > 1e-6:
                    fail(f"{path} records a {check} slack of {recorded} for {mode} at {corner}, {table} {worst[side]}")
            figures = {}
            for side in ("max", "min"):
                negative = [slack for slack, *_ in slacks[side] if slack < 0]
                figures[side] = (worst[side], sum(negative), len(negative))
            lines.append(f"{mode:6} {corner:17} {figures['max'][0]:9.3f} {figures['max'][1]:9.3f} {figures['max'][2]:6d} "
                         f"{figures['min'][0]:9.3f} {figures['min'][1]:9.3f} {figures['min'][2]:6d} {len(slacks['max']):10d}")
            summary.append((mode, corner, figures))
            details.append("")
            details.append(f"{mode} at {corner}, worst endpoints")
            for side, check in (("max", "setup"), ("min", "hold")):
                for slack, kind, end, start in sorted(slacks[side])[:5]:
                    details.append(f"  {check:5} {slack:9.3f}  {kind:13} {start} to {end}")

            # Keep the worst paths of each path group
            for report_name in ("setup", "hold"):
                source_report = os.path.join(source, f"{report_name}.rpt")
                if not os.path.exists(source_report) or not os.path.getsize(source_report):
                    fail(f"{source_report} is missing or empty")
                shutil.copyfile(source_report, os.path.join(folder, f"{mode}_{corner}_{report_name}.rpt"))
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines + details) + "\n")
    say(f"timing of {len(modes)} modes at {len(corners)} corners in {folder}")
    return summary


def power(runs, output, project, sram_access, fill):
    """The power check of the three workloads, and their ratios."""
    folder = os.path.join(output, "power")
    os.makedirs(folder, exist_ok=True)
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
    heads = ["total mW", "internal", "switching", "leakage", "clock", "registers", "logic", "SRAMs", "window ns", "energy nJ"]
    lines = ["Power of the routed block at sign-off, on the bench's workloads", "",
             f"{'workload':13}" + "".join(f"{head:>11}" for head in heads), "-" * (13 + 11 * len(heads))]
    notes = []
    values = {}
    for label, (report, path) in runs.items():
        section = check_section(report, path, "power")
        row = [figure(section, name, path) for name in names]
        values[label] = row
        lines.append(f"{label:13}" + "".join(f"{value:11.3f}" for value in row))
        total = next((item["text"] for item in section.get("items", []) if item.get("name") == "total"), None)
        if total is None:
            fail(f"{path} has no total power item")
        notes.append(f"{label}: {total}")
        notes += [f"{label}: {note}" for note in section.get("notes", [])]
    ratios = subprocess.run([sys.executable, os.path.join(project, "scripts", "power_ratios.py"),
                             *(runs[label][1] for label in ("full load", "idle", "partial load")),
                             "--sram-access", *sram_access, "--fill", *fill],
                            capture_output=True, text=True)
    verdict = ratios.stdout.strip().splitlines()[-1] if ratios.stdout.strip() else ""
    if verdict not in ("POWER RATIOS PASS", "POWER RATIOS FAIL"):
        fail(f"the power ratios did not run: {(ratios.stderr or ratios.stdout).strip()}")
    lines += ["", *notes, "", *ratios.stdout.strip().splitlines()]
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"power of {len(runs)} workloads in {folder}, {verdict}")
    # Take sign-off's own ratios, the first that the script prints
    shares = {}
    for name, share in re.findall(r"^power ratios: (idle cells|partial load)\s+([0-9.]+)% of full load", ratios.stdout, re.M):
        shares.setdefault(name, share)
    return values, shares, verdict


def drop_maps(signoff, report, path, output, project):
    """The full-load IR drop maps of both rails."""
    section = check_section(report, path, "ir")
    folder = os.path.join(output, "ir")
    os.makedirs(folder, exist_ok=True)
    supplies = {}
    for net in ("VDD", "VSS"):
        log = os.path.join(signoff, "ir", f"{net}.log")
        try:
            with open(log) as handle:
                found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.M)
        except OSError:
            found = None
        if not found:
            fail(f"{log} is missing or gives no supply voltage")
        supplies[net] = float(found.group(1))
    items = {item["name"]: item["text"] for item in section.get("items", [])}
    lines = ["Static IR drop of the routed block at full load, from sign-off", ""]
    for net in ("VDD", "VSS"):
        if f"drop/{net}" not in items:
            fail(f"{path} has no drop of {net}")
        lines.append(f"{net}: {items[f'drop/{net}']}")
        picture = os.path.join(folder, f"ir_map_{net.lower()}.png")
        done = subprocess.run([sys.executable, os.path.join(project, "scripts", "ir_map.py"),
                               os.path.join(signoff, "ir", f"{net}.voltage.csv"), picture, "--supply", str(supplies[net]),
                               "--nominal", str(supplies["VDD"]), "--net", net, "--bin", "10"],
                              capture_output=True, text=True)
        if done.returncode or not os.path.getsize(picture):
            fail(f"the {net} map was not drawn: {(done.stderr or done.stdout).strip()[-300:]}")
        lines += [line for line in done.stdout.strip().splitlines() if "worst drop" in line]
    lines += [f"note: {note}" for note in section.get("notes", [])]
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"IR drop maps of VDD and VSS in {folder}")
    return {net: items[f"drop/{net}"] for net in ("VDD", "VSS")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--idle", required=True, help="folder of the power run on the idle workload")
    parser.add_argument("--partial", required=True, help="folder of the power run on the partial-load workload")
    parser.add_argument("--layout", required=True, help="the DEF that the views come from")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the modes")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the timing summaries")
    parser.add_argument("--models", required=True, help="table of the timing models against flat timing")
    parser.add_argument("--output", required=True, help="hand-off folder")
    parser.add_argument("--project", required=True)
    parser.add_argument("--sram-access", nargs=3, required=True,
                        help="the SRAM access pricing of the whole, idle and partial runs")
    parser.add_argument("--fill", nargs=3, required=True,
                        help="folders of the fill's power sessions of the whole, idle and partial runs")
    arguments = parser.parse_args()

    # Name the runs
    layout = {"path": arguments.layout, "sha256": sha256(arguments.layout)}
    shown = os.path.relpath(arguments.layout, arguments.project)
    whole, whole_path = read_report(arguments.signoff)
    runs = {"full load": (whole, whole_path), "idle": read_report(arguments.idle), "partial load": read_report(arguments.partial)}
    made = {label: identify(report, path, arguments.project, layout) for label, (report, path) in runs.items()}
    for label, run in made.items():
        say(f"{label} run {run['path']}, {run['verdict']}, {run['date']}, sources unchanged since commit {run['commit']}")
    with open(arguments.config, "rb") as handle:
        modes = [mode["name"] for mode in tomllib.load(handle).get("mode", [])]
    if not modes:
        fail(f"{arguments.config} names no mode")

    # Gather the reports
    for folder in ("timing", "power", "ir"):
        shutil.rmtree(os.path.join(arguments.output, folder), ignore_errors=True)
    timings = timing(arguments.signoff, whole, whole_path, modes, arguments.corners, arguments.output)
    _, shares, verdict = power(runs, arguments.output, arguments.project, arguments.sram_access, arguments.fill)
    drops = drop_maps(arguments.signoff, whole, whole_path, arguments.output, arguments.project)
    try:
        with open(arguments.models) as handle:
            largest = next(line for line in handle if line.startswith("largest rest"))
    except (OSError, StopIteration):
        fail(f"{arguments.models} is missing or has no summary line")

    # Write the index
    head = git(arguments.project, "rev-parse", "--short", "HEAD")
    dirty = " with uncommitted changes" if git(arguments.project, "status", "--porcelain", "--untracked-files=no") else ""
    today = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    labels = {"full load": "whole", "idle": "idle", "partial load": "partial"}
    descriptions = [
        (r"mayenne_crf\.gds", "layout", "handoff"),
        (r"mayenne_crf\.lef", "abstract, with the L outline on the overlap layer", "handoff"),
        (r"mayenne_crf\.v", "routed netlist", "handoff"),
        (r"mayenne_crf\.sdc", "functional constraints, resolved at the slow corner", "handoff"),
        (r"mayenne_crf_(\w+)\.spef", "extraction at {0}", "whole"),
        (r"mayenne_crf_(\w+)\.lib", "timing model at {0}", "handoff"),
        (r"model_timing\.txt", "timing models against flat timing", "handoff"),
        (r"timing/summary\.txt", "worst slack, TNS and worst endpoints", "whole"),
        (r"timing/([a-z]+)_(\w+)_(setup|hold)\.rpt", "worst {2} paths of {0} at {1}", "whole"),
        (r"power/summary\.txt", "power of the three workloads, ratios", "whole, idle, partial"),
        (r"ir/ir_map_vdd\.png", "full-load IR drop map of VDD", "whole"),
        (r"ir/ir_map_vss\.png", "full-load IR drop map of VSS", "whole"),
        (r"ir/summary\.txt", "worst drop of each rail", "whole"),
        (r"excerpt\.txt", "lines for a run record", "handoff"),
        (r"index\.txt", "this index", "handoff"),
    ]
    rows = []
    for folder, _, files in os.walk(arguments.output):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), arguments.output)
            for pattern, content, run in descriptions:
                found = re.fullmatch(pattern, relative)
                if found:
                    rows.append((relative, content.format(*found.groups()), run))
                    break
            else:
                fail(f"{relative} in {arguments.output} is no file of the hand-off")
    if "index.txt" not in [row[0] for row in rows]:
        rows.append(("index.txt", "this index", "handoff"))
    lines = ["Hand-off of mayenne_crf", "", "Runs", ""]
    for label, run in made.items():
        lines.append(f"  {labels[label]:8} {run['path']}, verdict {run['verdict']}, written {run['date']}, "
                     f"sources unchanged since commit {run['commit']}")
    lines.append(f"  {'handoff':8} make handoff at {today}, commit {head}{dirty}, layout {shown} "
                 f"(SHA-256 {layout['sha256'][:12]})")
    width = max(len(row[0]) for row in rows)
    lines += ["", f"  {'file':{width}}  {'content':48}  run", "  " + "-" * (width + 60)]
    for name, content, run in sorted(rows):
        lines.append(f"  {name:{width}}  {content:48}  {run}")
    lines += ["", "A run's commit is the one checked out when make signoff ran it, and this checkout holds the files that the run read unchanged."]
    index = os.path.join(arguments.output, "index.txt")
    remove(index)
    with open(index, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the excerpt
    setup = min(timings, key=lambda entry: entry[2]["max"][0])
    hold = min(timings, key=lambda entry: entry[2]["min"][0])
    negative = sum(entry[2]["max"][1] + entry[2]["min"][1] for entry in timings)
    whole_run = made["full load"]
    excerpt = [
        f"Hand-off of {shown}, from the sign-off run of {whole_run['date']} ({whole_run['verdict']}, sources unchanged since {whole_run['commit']}):",
        f"  timing, {len(timings)} mode and corner pairs: worst setup {setup[2]['max'][0]:+.3f} ns ({setup[0]}, {setup[1]}), "
        f"worst hold {hold[2]['min'][0]:+.3f} ns ({hold[0]}, {hold[1]}), TNS {negative:.3f} ns",
        f"  power: idle cells {shares.get('idle cells', '?')}% and partial load {shares.get('partial load', '?')}% of full load, {verdict}",
        f"  IR drop at full load: VDD {drops['VDD'].split(' (')[0]}, VSS {drops['VSS'].split(' (')[0]}",
        f"  timing models against flat timing: {largest.strip()}",
    ]
    remove(os.path.join(arguments.output, "excerpt.txt"))
    with open(os.path.join(arguments.output, "excerpt.txt"), "w") as handle:
        handle.write("\n".join(excerpt) + "\n")
    say(f"index in {index}")
    for line in excerpt:
        say(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
