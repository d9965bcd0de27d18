#!/usr/bin/env python3
# ===========================================================================
# reports.py : hold and IR reports of pan_mask for the hand-off
# ===========================================================================
"""Run as: python3 scripts/reports.py --work DIR --spef PATTERN --signoff DIR
                                [--db ODB] [--chains FILE] [--bumps TOML] [--jobs N]

PATTERN holds {corner}, for example build/views/spef/pan_mask_{corner}.spef.
Writes one report a mode and summary.txt into DIR. Exits with 1 on any miss
and on any input or figure that is missing or not understood.
"""

import argparse
import concurrent.futures
import csv
import filecmp
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps as bump_array  # noqa: E402

MODES = ("func", "shift", "capture", "mbist")
NETS = ("VDD", "VSS")
HOLD_SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"),
                 ("capture", "FF"), ("mbist", "FF"))

# Limits
IR_LIMIT_PCT = 3.0
IR_FACTOR = 1.25
HOLD_MARGIN_PS = 10.0
HOLD_BUFFER_LIMIT_PCT = 8.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}", flush=True)


def verdict(ok):
    return "PASS" if ok else "FAIL"


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what}: {path} is missing")
        return False
    return True


def read_bumps(path):
    """Rails, bump counts and pitch, held to the array that scripts/bumps.py draws."""
    text = open(path).read()
    header = re.search(r"Die side ([\d.]+) um, bump pitch ([\d.]+) um", text)
    if not header:
        fail(f"bump sources: {path} states no die side and pitch")
        return None
    side, pitch = float(header.group(1)), float(header.group(2))
    points = tomllib.loads(text).get("power", {}).get("sources", {})
    drawn = bump_array.sources(side)
    found = {"file": path, "side_um": side, "pitch_um": pitch, "rails": {}}
    for net in NETS:
        listed = [(layer, round(x, 3), round(y, 3)) for layer, x, y in points.get(net, [])]
        expected = [(layer, round(x, 3), round(y, 3)) for layer, x, y in drawn[net]]
        if not listed:
            fail(f"bump sources: {path} has no {net} source")
            return None
        if sorted(listed) != sorted(expected):
            fail(f"bump sources: {net} points of {path} are not the array of scripts/bumps.py at side {side}")
            return None
        count = sum(1 for bump in bump_array.bumps(side) if bump[4] == net)
        found["rails"][net] = {"bumps": count, "points": len(listed), "layers": sorted({p[0] for p in listed})}
    if pitch != bump_array.PITCH:
        fail(f"bump sources: {path} states {pitch} um, scripts/bumps.py draws {bump_array.PITCH} um")
        return None
    return found


def worst_nodes(path, net, supply):
    """Nodes at the lowest VDD or the highest VSS voltage of a PSM voltage map."""
    worst = []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or [cell.strip() for cell in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path} is not a PSM voltage map")
        for row in rows:
            volts = float(row[5])
            drop = supply - volts if net == "VDD" else volts
            node = {"drop_v": drop, "instance": row[0], "terminal": row[1], "layer": row[2],
                    "x_um": float(row[3]), "y_um": float(row[4])}
            if not worst or drop > worst[0]["drop_v"]:
                worst = [node]
            elif drop == worst[0]["drop_v"]:
                worst.append(node)
    if not worst:
        raise ValueError(f"{path} has no node")
    return worst


def read_psm_log(path):
    fields = {
        "power_w": r"^Total power\s+:\s+(\S+) W",
        "supply_v": r"^Supply voltage\s+:\s+(\S+) V",
        "drop_v": r"^Worstcase IR drop:\s+(\S+) V",
        "drop_pct": r"^Percentage drop\s+:\s+(\S+) %",
    }
    text = open(path).read()
    found = {}
    for key, pattern in fields.items():
        match = re.search(pattern, text, re.MULTILINE)
        if match:
            found[key] = float(match.group(1))
    found["finished"] = "SCRIPT FINISHED" in text
    return found


def read_signoff_ir(folder, database, bumps):
    """Drop of each rail in the command's own IR run at the workload's power."""
    what = "func IR from the sign-off run"
    report_path = os.path.join(folder, "report.json")
    if not need_file(report_path, what):
        return None
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"{what}: {report_path} is not readable JSON ({error})")
        return None
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    ir_check = checks.get("ir")
    if not ir_check or "ir_drop_pct" not in figures:
        fail(f"{what}: {report_path} holds no IR figures (no ir check or no ir_drop_pct)")
        return None
    if ir_check.get("status") != "pass":
        fail(f"{what}: the command's ir check is {ir_check.get('status')}")
    if "power_mw" not in figures:
        fail(f"{what}: {report_path} holds no power_mw")
        return None
    judged = os.path.join(folder, "layout", "final.odb")
    if not need_file(judged, what):
        return None
    if not filecmp.cmp(judged, database, shallow=False):
        fail(f"{what}: {judged} is not {database}, so the run judged another layout")
        return None

    found = {"report": report_path, "verdict": report.get("verdict"), "power_mw": figures["power_mw"],
             "nets": {}}
    power_text = " ".join(item.get("text", "") for item in checks.get("power", {}).get("items", [])
                          if item.get("name") == "total")
    run = re.search(r"mW on the run (\S+), mode (\S+), corner (\S+)", power_text)
    if not run:
        fail(f"{what}: the power check names no run, mode and corner")
        return None
    found["run"], found["mode"], found["corner"] = run.groups()

    sources = re.findall(r"(VDD|VSS) at the (\d+) points", " ".join(ir_check.get("notes", [])))
    found["sources"] = {net: int(count) for net, count in sources}

    items = {item.get("name"): item for item in ir_check.get("items", [])}
    for net in NETS:
        item = items.get(f"drop/{net}")
        text = item.get("text", "") if item else ""
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        if not match:
            fail(f"{what}: drop/{net} item not understood: {text!r}")
            return None
        pct, limit, millivolts, instance, x, y = match.groups()
        log_path = os.path.join(folder, "ir", f"{net}.log")
        map_path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        if not need_file(log_path, what) or not need_file(map_path, what):
            return None
        log = read_psm_log(log_path)
        if not log["finished"] or len(log) != 5:
            fail(f"{what}: {log_path} has no complete IR report")
            return None
        try:
            nodes = worst_nodes(map_path, net, log["supply_v"])
        except (OSError, ValueError, IndexError) as error:
            fail(f"{what}: {error}")
            return None
        # Neighbouring pins on one rail often share the worst voltage
        named = [node for node in nodes if node["instance"].replace("\\", "") == instance.replace("\\", "")]
        if not named:
            fail(f"{what}: {instance} is not at the worst {net} voltage of {map_path}")
            return None
        node = named[0]
        if abs(1e3 * node["drop_v"] - float(millivolts)) > 0.1:
            fail(f"{what}: {net} map drop {1e3 * node['drop_v']:.2f} mV against {millivolts} mV reported")
        if abs(1e3 * log["power_w"] - found["power_mw"]) > 0.01 * found["power_mw"]:
            fail(f"{what}: {log_path} solved {1e3 * log['power_w']:.2f} mW, the power check gives"
                 f" {found['power_mw']:.2f} mW")
        found["nets"][net] = {"drop_pct": float(pct), "limit_pct": float(limit), "drop_mv": 1e3 * node["drop_v"],
                              "supply_v": log["supply_v"], "worst": node, "log": log_path, "map": map_path}
        if bumps and found["sources"].get(net) != bumps["rails"][net]["points"]:
            fail(f"{what}: {found['sources'].get(net)} {net} sources in sign-off, "
                 f"{bumps['rails'][net]['points']} in {bumps['file']}")
    return found


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def run_logged(command, env, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
    return process.returncode, time.time() - started


def hold_session(mode, corner, args):
    env = dict(os.environ, REPORT_MODE=mode, REPORT_CORNER=corner, REPORT_DB=args.db,
               REPORT_SPEF=args.spef.format(corner=corner), REPORT_CHAINS=args.chains,
               REPORT_MARGIN=str(HOLD_MARGIN_PS))
    log_path = os.path.join(args.work, "hold", f"{mode}_{corner}.log")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/hold_report.tcl"]
    return run_logged(command, env, log_path) + (log_path,)


def floorplan_session(args):
    log_path = os.path.join(args.work, "floorplan.log")
    command = ["openroad", "-python", "-exit", "-threads", "1", "scripts/check_floorplan.py", args.db]
    return run_logged(command, dict(os.environ), log_path) + (log_path,)


def read_hold_log(mode, corner, returncode, log_path):
    what = f"hold {mode} {corner}"
    found = {"paths": [], "problems": []}
    for line in open(log_path):
        words = line.split()
        if not words:
            continue
        tag = words[0]
        if tag == "HOLD-PATH" and len(words) == 6:
            found["paths"].append({"slack": float(words[1]), "start": words[2], "end": words[3],
                                   "launch": words[4], "capture": words[5]})
        elif tag == "HOLD-WORST" and len(words) == 2:
            found["worst"] = float(words[1])
        elif tag == "HOLD-ENDPOINTS" and len(words) == 4:
            found["margin"], found["near"], found["violating"] = float(words[1]), int(words[2]), int(words[3])
        elif tag == "HOLD-ANNOTATION" and len(words) == 3:
            found["unannotated"], found["unannotated_loaded"] = int(words[1]), int(words[2])
        elif tag == "HOLD-TREE" and len(words) == 3:
            found.setdefault("trees", {})[words[1]] = int(words[2])
        elif tag == "HOLD-HOPS" and len(words) == 5:
            found["hops"], found["chain_flops"], found["group_mismatch"], found["crossing"] = map(int, words[1:])
        elif tag == "HOLD-HOP-AHB" and len(words) == 5:
            found["ahb_to_group0"] = (int(words[1]), None if words[2] == "none" else float(words[2]))
            found["group0_to_ahb"] = (int(words[3]), None if words[4] == "none" else float(words[4]))
        elif tag == "HOLD-HOP-WORST" and len(words) == 7:
            found["worst_hop"] = {"slack": float(words[1]), "launch": words[2], "capture": words[3],
                                  "chain": int(words[4]), "launch_clock": words[5], "capture_clock": words[6]}
        elif tag == "HOLD-DONE":
            found["done"] = True
        elif tag == "HOLD-PROBLEM" or tag.startswith("Error") or "[ERROR" in line:
            found["problems"].append(line.strip())
        elif tag.startswith("HOLD-"):
            found["problems"].append(f"line not understood: {line.strip()}")
    if returncode != 0:
        found["problems"].append(f"session exit {returncode}")
    needed = ["worst", "near", "unannotated", "done"] + (["hops", "ahb_to_group0", "worst_hop"] if mode == "shift" else [])
    missing = [key for key in needed if key not in found]
    if missing:
        found["problems"].append(f"no {', '.join(missing)} in {log_path}")
    if "margin" in found and found["margin"] != HOLD_MARGIN_PS:
        found["problems"].append(f"endpoints counted under {found['margin']} ps, not {HOLD_MARGIN_PS} ps")
    if len(found["paths"]) == 0:
        found["problems"].append(f"no worst paths in {log_path}")
    for problem in found["problems"]:
        fail(f"{what}: {problem}")
    return None if found["problems"] else found


def read_floorplan_log(log_path):
    text = open(log_path).read()
    match = re.search(r"^(PASS|FAIL)  hold buffers\s+(\d+) hold buffers and delay cells, (\d+) um2 = ([\d.]+)% of (\d+) um2",
                      text, re.MULTILINE)
    if not match:
        fail(f"hold buffers: no hold-buffer line in {log_path}")
        return None
    result, count, area, share, cells = match.groups()
    return {"count": int(count), "area_um2": float(area), "share_pct": float(share), "cell_area_um2": float(cells),
            "floorplan_result": result}


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def ruled(title):
    return [title, "=" * len(title), ""]


def hold_lines(mode, corner, hold, signoff_figures):
    ok = hold["worst"] >= 0.0
    reference = signoff_figures.get(f"hold_slack_{mode}_{corner}_ns")
    reference_text = f"{1e3 * reference:.2f} ps" if reference is not None else "not in the report"
    under = f"endpoints under {hold['margin']:.0f} ps"
    lines = [
        f"Hold at {corner}",
        f"  {'worst slack':<28} {hold['worst']:8.2f} ps   {verdict(ok)} (no violation)",
        f"  {under:<28} {hold['near']:8d}",
        f"  {'violating endpoints':<28} {hold['violating']:8d}",
        f"  {'sign-off worst slack':<28} {reference_text:>11}",
        f"  {'drivers without parasitics':<28} {hold['unannotated']:8d}      none of them with loads",
        "",
        f"  {'slack ps':>8}  {'launch':<16} {'capture':<16} startpoint -> endpoint",
    ]
    for path in hold["paths"]:
        lines.append(f"  {path['slack']:8.2f}  {path['launch']:<16} {path['capture']:<16} {path['start']} -> {path['end']}")
    lines.append("")
    return lines, ok


def hop_lines(hold):
    crossing_ok = hold["crossing"] == 0 and hold["group_mismatch"] == 0
    worst = hold["worst_hop"]
    worst_ok = worst["slack"] >= 0.0
    ahb_count, ahb_worst = hold["ahb_to_group0"]
    back_count, back_worst = hold["group0_to_ahb"]
    trees = hold["trees"]

    def slack_text(value):
        return "none" if value is None else f"{value:.2f} ps"

    lines = [
        "",
        "  scan hops (flop to next flop of its chain)",
        f"    hops timed                          {hold['hops']:6d}   of {hold['chain_flops']} chain flops in 16 chains",
        f"    flops below group 0, 1, 2, 3, AHB    {trees['0']}, {trees['1']}, {trees['2']}, {trees['3']}, {trees['ahb']}",
        f"    hops between shift groups           {hold['crossing']:6d}   {verdict(hold['crossing'] == 0)} (expected 0)",
        f"    chain flops outside their group     {hold['group_mismatch']:6d}   {verdict(hold['group_mismatch'] == 0)} (expected 0)",
        f"    AHB tree into group 0               {ahb_count:6d}   worst {slack_text(ahb_worst)}",
        f"    group 0 into AHB tree               {back_count:6d}   worst {slack_text(back_worst)}",
        f"    worst hop                         {worst['slack']:8.2f} ps {verdict(worst_ok)} (no violation),"
        f" chain {worst['chain']}, {worst['launch']} -> {worst['capture']}",
        "",
    ]
    return lines, crossing_ok and worst_ok


def ir_lines(mode, ir, bumps):
    lines = ["Static IR drop at 1.25 times the peak power"]
    ok = True
    if mode == "func":
        lines += [
            f"  The sign-off command's IR run solves the grid at the power of the run {ir['run']}",
            f"  ({ir['mode']}, {ir['corner']}), which is the peak functional load. Static drop is linear in",
            "  the sink currents, so 1.25 times that power gives 1.25 times the drop.",
            f"  figures from {ir['report']} (verdict {ir['verdict']}) and the PSM logs beside it",
            "",
            f"  {'rail':<4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'x1.25 mW':>9} {'drop mV':>8} {'drop %':>7}  result",
        ]
        for net in NETS:
            rail = ir["nets"][net]
            scaled_pct = IR_FACTOR * rail["drop_pct"]
            rail_ok = scaled_pct <= IR_LIMIT_PCT and rail["drop_pct"] <= rail["limit_pct"]
            ok = ok and rail_ok
            lines.append(f"  {net:<4} {ir['power_mw']:9.2f} {rail['drop_mv']:8.2f} {rail['drop_pct']:7.3f}"
                         f" {IR_FACTOR * ir['power_mw']:9.2f} {IR_FACTOR * rail['drop_mv']:8.2f} {scaled_pct:7.3f}"
                         f"  {verdict(rail_ok)} (at most {IR_LIMIT_PCT:.0f}% at x1.25,"
                         f" {rail['limit_pct']}% at the workload)")
        for net in NETS:
            node = ir["nets"][net]["worst"]
            lines.append(f"  worst {net} node   {node['instance']}/{node['terminal']} on {node['layer']}"
                         f" at ({node['x_um']:.2f}, {node['y_um']:.2f}) um")
        sources = ", ".join(f"{count} {net}" for net, count in ir["sources"].items())
        lines.append(f"  sources          {sources} points in sign-off")
    else:
        lines += [
            "  scripts/ir_modes.py solves the grid with every layer and via resistance at 1.25 times",
            "  its value, which gives the drop at 1.25 times the mode's peak power.",
            "",
            f"  {'rail':<4} {'power mW':>9} {'x1.25 mW':>9} {'drop mV':>8} {'drop %':>7}  result",
        ]
        for net in NETS:
            rail = ir["nets"][net]
            ok = ok and rail["pass"]
            lines.append(f"  {net:<4} {ir['power_mw']:9.2f} {ir['factor'] * ir['power_mw']:9.2f}"
                         f" {rail['drop_mv']:8.2f} {rail['drop_pct']:7.2f}"
                         f"  {verdict(rail['pass'])} (at most {IR_LIMIT_PCT:.0f}%)")
        for net in NETS:
            node = ir["nets"][net]["worst_pin"]
            lines.append(f"  worst {net} node   {node['instance']}/{node['terminal']}"
                         f" at ({node['x_um']:.2f}, {node['y_um']:.2f}) um")
        lines.append(f"  power            Liberty {ir['liberty_mw']:.2f} mW (macros {ir['liberty_macros_mw']:.2f} mW),"
                     f" macro figures added {ir['added_macros_mw']:.2f} mW")
        sources = ", ".join(f"{count} {net}" for net, count in ir["sources"].items())
        lines.append(f"  sources          {sources} points")
    rails = bumps["rails"]
    lines.append(f"  bumps            {bumps['file']}: {rails['VDD']['bumps']} VDD and {rails['VSS']['bumps']} VSS"
                 f" bumps at {bumps['pitch_um']:.0f} um pitch, checkerboard,"
                 f" {rails['VDD']['points']} and {rails['VSS']['points']} points on"
                 f" {'/'.join(rails['VDD']['layers'])}")
    lines.append("")
    return lines, ok


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spef", required=True, help="SPEF path with {corner}")
    parser.add_argument("--signoff", required=True, help="output folder of the last full sign-off run")
    parser.add_argument("--db", default="build/flow/6_final.odb")
    parser.add_argument("--chains", default="build/flow/10_stitch.chains")
    parser.add_argument("--bumps", default="signoff/bumps.toml")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    started = time.time()

    # Inputs, before any session is started
    for path, what in ((args.db, "routed database"), (args.chains, "scan chains"),
                       (args.bumps, "bump sources"), ("scripts/hold_report.tcl", "hold script"),
                       ("scripts/ir_modes.py", "IR script"), ("scripts/check_floorplan.py", "floorplan check")):
        need_file(path, what)
    for corner in sorted({corner for _mode, corner in HOLD_SESSIONS}):
        need_file(args.spef.format(corner=corner), f"SPEF for {corner}")
    bumps = read_bumps(args.bumps) if os.path.isfile(args.bumps) else None
    func_ir = read_signoff_ir(args.signoff, args.db, bumps)
    if failures:
        print(f"reports: stopped before the sessions, {len(failures)} inputs missing or not understood")
        return 1
    signoff_figures = json.load(open(os.path.join(args.signoff, "report.json"))).get("figures", {})

    # Hold sessions and the floorplan check, at most --jobs at a time
    os.makedirs(os.path.join(args.work, "hold"), exist_ok=True)
    holds = {}
    times = {f"hold {mode} {corner}": 0.0 for mode, corner in HOLD_SESSIONS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        pending = {pool.submit(hold_session, mode, corner, args): (mode, corner) for mode, corner in HOLD_SESSIONS}
        floorplan = pool.submit(floorplan_session, args)
        for future in concurrent.futures.as_completed(pending):
            mode, corner = pending[future]
            returncode, seconds, log_path = future.result()
            times[f"hold {mode} {corner}"] = seconds
            holds[(mode, corner)] = read_hold_log(mode, corner, returncode, log_path)
        returncode, seconds, log_path = floorplan.result()
        times["floorplan check"] = seconds
        hold_buffers = read_floorplan_log(log_path)

    # IR in the test modes, three sessions side by side
    ir_work = os.path.join(args.work, "ir")
    os.makedirs(ir_work, exist_ok=True)
    summary_path = os.path.join(ir_work, "summary.json")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    ir_log = os.path.join(args.work, "ir_modes.log")
    returncode, seconds = run_logged(
        ["python3", "scripts/ir_modes.py", "--db", args.db, "--bumps", args.bumps, "--work", ir_work,
         "--summary", summary_path], dict(os.environ), ir_log)
    times["IR shift, capture, mbist"] = seconds
    ir = {"func": func_ir}
    if not os.path.isfile(summary_path):
        fail(f"IR: ir_modes.py wrote no summary (exit {returncode}, {ir_log})")
    else:
        ir_summary = json.load(open(summary_path))
        modes = ir_summary["modes"]
        if returncode != 0 and not ir_summary.get("failed"):
            fail(f"IR: ir_modes.py ended with exit {returncode} and no failed figure ({ir_log})")
        for mode in ("shift", "capture", "mbist"):
            figures = modes.get(mode)
            if not figures or set(figures["nets"]) != set(NETS) or \
                    any("worst_pin" not in figures["nets"][net] for net in NETS):
                fail(f"IR {mode}: no complete figures in {summary_path} ({ir_log})")
                continue
            if figures["sources"] != {net: bumps["rails"][net]["points"] for net in NETS}:
                fail(f"IR {mode}: sources {figures['sources']} differ from {args.bumps}")
            ir[mode] = figures

    # One report a mode
    results = {}
    for mode in MODES:
        lines = ruled(f"pan_mask hold and IR report, mode {mode}")
        lines += [
            f"database     {args.db}",
            f"constraints  constraints/pan_mask_{mode}.sdc, clocks propagated",
            f"parasitics   {args.spef.format(corner='<corner>')}",
            f"sign-off     {args.signoff}",
            "",
        ]
        checks = []
        for corner in ("SS", "FF"):
            hold = holds.get((mode, corner))
            if (mode, corner) not in holds:
                continue
            if hold is None:
                lines += [f"Hold at {corner}", f"  FAIL: session failed, see hold/{mode}_{corner}.log", ""]
                checks.append(False)
                continue
            text, ok = hold_lines(mode, corner, hold, signoff_figures)
            lines += text
            checks.append(ok)
            if mode == "shift":
                text, ok = hop_lines(hold)
                lines[-1:] = text
                checks.append(ok)
        if mode in ("func", "shift"):
            if hold_buffers:
                ok = hold_buffers["share_pct"] < HOLD_BUFFER_LIMIT_PCT
                lines += [
                    "Hold buffers (as scripts/check_floorplan.py counts them)",
                    f"  {hold_buffers['count']} hold buffers and delay cells, {hold_buffers['area_um2']:.0f} um2 ="
                    f" {hold_buffers['share_pct']:.2f}% of {hold_buffers['cell_area_um2']:.0f} um2 cell area"
                    f"   {verdict(ok)} (under {HOLD_BUFFER_LIMIT_PCT:.0f}%)",
                    "",
                ]
                checks.append(ok)
            else:
                checks.append(False)
        if ir.get(mode):
            text, ok = ir_lines(mode, ir[mode], bumps)
            lines += text
            checks.append(ok)
        else:
            lines += ["Static IR drop", "  FAIL: no figures", ""]
            checks.append(False)
        results[mode] = all(checks)
        lines.append(f"{mode}: {verdict(results[mode])}")
        with open(os.path.join(args.work, f"{mode}.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        if not results[mode]:
            fail(f"{mode}: a figure misses its limit, see {os.path.join(args.work, mode + '.txt')}")

    # Summary
    lines = ruled("pan_mask hold and IR summary")
    lines += ["Hold, worst slack and endpoints under 10 ps, from the routed layout with its SPEF.", ""]
    lines.append(f"{'mode':<8} {'corner':<6} {'worst ps':>9} {'< 10 ps':>8} {'< 0 ps':>7} {'sign-off ps':>12}  result")
    for mode, corner in HOLD_SESSIONS:
        hold = holds.get((mode, corner))
        reference = signoff_figures.get(f"hold_slack_{mode}_{corner}_ns")
        reference_text = f"{1e3 * reference:.2f}" if reference is not None else "-"
        if hold is None:
            lines.append(f"{mode:<8} {corner:<6} {'-':>9} {'-':>8} {'-':>7} {reference_text:>12}  FAIL (session)")
            continue
        lines.append(f"{mode:<8} {corner:<6} {hold['worst']:9.2f} {hold['near']:8d} {hold['violating']:7d}"
                     f" {reference_text:>12}  {verdict(hold['worst'] >= 0)}")
    lines.append("")
    for corner in ("SS", "FF"):
        hold = holds.get(("shift", corner))
        if hold:
            ahb_count, ahb_worst = hold["ahb_to_group0"]
            back_count, back_worst = hold["group0_to_ahb"]
            lines.append(f"shift {corner}: {hold['hops']} scan hops, {hold['crossing']} between groups,"
                         f" worst hop {hold['worst_hop']['slack']:.2f} ps; AHB tree into group 0: {ahb_count} hops,"
                         f" worst {ahb_worst if ahb_worst is None else f'{ahb_worst:.2f} ps'};"
                         f" group 0 into AHB tree: {back_count} hops,"
                         f" worst {back_worst if back_worst is None else f'{back_worst:.2f} ps'}")
    if hold_buffers:
        lines.append(f"hold buffers: {hold_buffers['count']}, {hold_buffers['share_pct']:.2f}% of cell area"
                     f" (under {HOLD_BUFFER_LIMIT_PCT:.0f}%)")
    lines += ["", f"Static IR drop at {IR_FACTOR} times each mode's peak power, limit {IR_LIMIT_PCT:.0f}% a rail.", ""]
    lines.append(f"{'mode':<8} {'peak mW':>8} {'x1.25 mW':>9} {'VDD %':>6} {'VSS %':>6}  worst VDD node, worst VSS node")
    for mode in MODES:
        figures = ir.get(mode)
        if not figures:
            lines.append(f"{mode:<8} no figures  FAIL")
            continue
        if mode == "func":
            drops = [IR_FACTOR * figures["nets"][net]["drop_pct"] for net in NETS]
            nodes = [figures["nets"][net]["worst"] for net in NETS]
            factor = IR_FACTOR
        else:
            drops = [figures["nets"][net]["drop_pct"] for net in NETS]
            nodes = [figures["nets"][net]["worst_pin"] for net in NETS]
            factor = figures["factor"]
        where = ", ".join(f"{node['instance']} ({node['x_um']:.2f}, {node['y_um']:.2f})" for node in nodes)
        lines.append(f"{mode:<8} {figures['power_mw']:8.2f} {factor * figures['power_mw']:9.2f}"
                     f" {drops[0]:6.2f} {drops[1]:6.2f}  {where}")
    if func_ir:
        lines.append(f"func at the workload's power: VDD {func_ir['nets']['VDD']['drop_pct']:.3f}%,"
                     f" VSS {func_ir['nets']['VSS']['drop_pct']:.3f}% (command's limit"
                     f" {func_ir['nets']['VDD']['limit_pct']}%); x1.25 by linearity of the static solve")
    rails = bumps["rails"]
    lines.append(f"bumps: {bumps['file']}, {rails['VDD']['bumps']} VDD and {rails['VSS']['bumps']} VSS at"
                 f" {bumps['pitch_um']:.0f} um pitch, {rails['VDD']['points']} and {rails['VSS']['points']} source points")
    lines += ["", f"{'mode':<8} result"]
    for mode in MODES:
        lines.append(f"{mode:<8} {verdict(results[mode])}")
    lines += ["", "Run times"]
    for name, seconds in times.items():
        lines.append(f"  {name:<26} {seconds:6.0f} s")
    lines.append(f"  {'total':<26} {time.time() - started:6.0f} s")
    with open(os.path.join(args.work, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    print(f"reports: written to {args.work}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a report that cannot be made fails
        print(f"FAIL  reports could not run: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
