#!/usr/bin/env python3
"""Flat timing of bgs_top with its partitions"""

import argparse
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TCL = ROOT / "scripts" / "flat_session.tcl"

# The specification's limits, in ps
LIMITS = {
    "core_insertion": 595.0,
    "core_skew_block": 100.0,
    "core_skew_partition": 80.0,
    "cfg_insertion": 420.0,
    "strobe_insertion": 120.0,
    "strobe_spread": 25.0,
    "command_window": 380.0,
    "command_skew": 60.0,
    "command_duty": 80.5,
}

# Liberty of the kit, by corner: file stem and date of each group
CORNER_FILES = {
    "SS": [("AO", "SS", "211120", ".lib.gz"), ("INVBUF", "SS", "220122", ".lib.gz"),
           ("OA", "SS", "211120", ".lib.gz"), ("SEQ", "SS", "220123", ".lib"),
           ("SIMPLE", "SS", "211120", ".lib.gz")],
    "FF": [("AO", "FF", "211120", ".lib.gz"), ("INVBUF", "FF", "220122", ".lib.gz"),
           ("OA", "FF", "211120", ".lib.gz"), ("SEQ", "FF", "220123", ".lib"),
           ("SIMPLE", "FF", "211120", ".lib.gz")],
}

# sta log lines that are expected
KNOWN_LOG = [
    re.compile(r"^flat: "),
    re.compile(r"^Warning \d+: \S+asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    re.compile(r"^Warning \d+: \S+ line \d+, module (TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_\w+ "
               r"not found\. Creating black box for \S+\.$"),
    re.compile(r"^\s*$"),
]

RECORD_FIELDS = {
    "partition": 2, "parasitics": 1, "clock": 6, "slack": 3, "path": 4, "macro": 2,
    "unparsed": 3, "unclocked": 3, "sink": 7, "generator": 3, "lane_ports": 2,
    "lane_path": 6, "command_ports": 3, "command_path": 5, "command_bit": 7,
    "toggle": 8, "command_clock": 5, "annotation_total": 2, "annotation": 2, "unannotated": 2,
}


def say(text):
    print(f"flat_timing: {text}", flush=True)


class Verdicts:
    """Checks with their figures, and the errors that stop a check from running"""

    def __init__(self):
        self.checks = []
        self.errors = []

    def check(self, name, value, limit, passed, unit="ps", detail=""):
        status = "PASS" if passed else "FAIL"
        self.checks.append({"name": name, "status": status, "value": value, "limit": limit,
                            "unit": unit, "detail": detail})
        shown = "-" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value)
        say(f"{status} {name}: {shown} {unit} against {limit}{' (' + detail + ')' if detail else ''}")

    def error(self, text):
        self.errors.append(text)
        say(f"ERROR {text}")

    def failed(self):
        return [c for c in self.checks if c["status"] != "PASS"]


def parse_corner_files(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise SystemExit(f"flat_timing: {what} takes CORNER=FILE, not {value}")
        corner, path = value.split("=", 1)
        found[corner] = Path(path).resolve()
    return found


def flow_setting(config, key):
    match = re.search(rf"^export\s+{key}\s*[:?]?=\s*(.*)$", config.read_text(), re.M)
    if not match:
        raise SystemExit(f"flat_timing: {key} not found in {config}")
    return match.group(1).split()


def sram_derated(sdc_text, srams):
    # Join continued lines, then look for both derates on every SRAM
    text = re.sub(r"\\\n", " ", sdc_text)
    derates = [line for line in text.splitlines()
               if line.strip().startswith("set_timing_derate") and "-cell_delay" in line]
    for sram in srams:
        for side in ("-early", "-late"):
            if not any(side in line and sram in line for line in derates):
                return False
    return True


def libraries(platform, corner, vts, srams, out):
    lib_dir = platform / "lib" / "NLDM"
    files = []
    for vt in vts:
        tag = vt.replace("VT", "")
        for group, corner_tag, date, suffix in CORNER_FILES[corner]:
            files.append(lib_dir / f"asap7sc7p5t_{group}_{tag}VT_{corner_tag}_nldm_{date}{suffix}")
    files += [lib_dir / f"{sram}.lib" for sram in srams]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        raise SystemExit(f"flat_timing: missing Liberty: {' '.join(missing)}")

    # Drop the condition (ENA | SE) from the clock gates' timing arcs. OpenSTA crashes on it
    # once scan_en is held high, as in shift mode. Without it the arcs always apply, which
    # is how a clock gate is timed anyway.
    stripped = []
    for library in files:
        if "_SEQ_" in library.name:
            if library not in STRIPPED:
                copy, removed = strip_gate_conditions(library, out / "liberty")
                say(f"{library.name}: {removed} clock gate arc conditions dropped in {copy}")
                STRIPPED[library] = copy
            library = STRIPPED[library]
        stripped.append(library)
    return stripped


STRIPPED = {}


def strip_gate_conditions(library, folder):
    """Write a copy of a register library without the clock gates' conditional timing arcs"""
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / library.name
    condition = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
    group = None
    kept = []
    removed = 0
    for line in library.read_text().splitlines(keepends=True):
        opener = re.match(r"^\s*(\w+)\s*\(.*\)\s*\{", line)
        if opener:
            group = opener.group(1)
        if group == "timing" and condition.match(line):
            removed += 1
            continue
        kept.append(line)
    copy.write_text("".join(kept))
    return copy, removed


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def export_netlist(odb, netlist, log):
    say(f"writing {netlist} from {odb}")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        raise SystemExit(f"flat_timing: openroad could not write {netlist}, see {log}")


def run_session(session, args):
    """Run one mode and corner in sta, and return its exit status and log lines"""
    folder = session["out"]
    folder.mkdir(parents=True, exist_ok=True)
    setup = folder / "session.tcl"
    flat = {
        "records": folder / "records.tsv",
        "out": folder,
        "libs": tcl_list(session["libs"]),
        "netlists": tcl_list(session["netlists"]),
        "top": args.top,
        "instances": tcl_list(args.instances),
        "top_spef": session["top_spef"] or "",
        "block_spef": session["block_spef"] or "",
        "sdc": session["sdc"],
        "sram_derate": int(session["sram_derate"]),
        "srams": tcl_list(session["srams"]),
        "fault": session["fault"] or "",
        "measure": int(session["measure"]),
        "lanes": tcl_list(range(args.lanes)),
        "channels": tcl_list(range(len(args.instances))),
    }
    lines = []
    for key, value in flat.items():
        value = str(value)
        lines.append(f"set flat({key}) {value if value.startswith('[list') else '{' + value + '}'}")
    lines.append(f"source {{{SESSION_TCL}}}")
    setup.write_text("\n".join(lines) + "\n")

    env = {key: value for key, value in os.environ.items() if key not in ("SCAN_ENABLE_FREE", "VIEW_SESSION")}
    label = f"{session['mode']}/{session['corner']}"
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(setup)]
    say(f"[{label}] starting: {' '.join(command)}")
    log_lines = []
    started = time.time()
    with open(folder / "sta.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, env=env)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            log_lines.append(line)
            if line.startswith("flat: "):
                say(f"[{label}] {line[6:]}")
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    say(f"[{label}] sta ended with status {status} after {time.time() - started:.0f} s")
    (folder / "status.json").write_text(json.dumps({"status": status, "timed_out": timed_out}) + "\n")
    return {"status": status, "timed_out": timed_out, "log": log_lines}


def load_session(session):
    """Read back a finished session for --judge-only"""
    folder = session["out"]
    label = f"{session['mode']}/{session['corner']}"
    if not (folder / "status.json").exists() or not (folder / "sta.log").exists():
        say(f"[{label}] no finished session in {folder}")
        return {"status": -1, "timed_out": False, "log": []}
    result = json.loads((folder / "status.json").read_text())
    result["log"] = (folder / "sta.log").read_text().splitlines()
    say(f"[{label}] reusing the session in {folder}")
    return result


def read_records(path, verdicts, label):
    records = {}
    if not path.exists():
        verdicts.error(f"{label}: no records written ({path})")
        return records
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORD_FIELDS or len(fields) - 1 != RECORD_FIELDS[kind]:
            verdicts.error(f"{label}: unparsed record at {path}:{number}: {line[:200]}")
            continue
        records.setdefault(kind, []).append(fields[1:])
    return records


def number(text):
    return None if text == "-" else float(text)


def spread(values_late, values_early):
    """Widest range of latencies, with late and early arrivals kept apart so the derates don't add"""
    late = max(values_late) - min(values_late)
    early = max(values_early) - min(values_early) if values_early else late
    return max(late, early)


def summary_stats(values):
    return {"min": min(values), "mean": statistics.fmean(values), "max": max(values), "count": len(values)}


def partition_of(pin, instances):
    head = pin.split("/", 1)[0]
    return head if head in instances else "top"


def judge_session(session, result, args, verdicts):
    """Turn one session's records into figures and checks"""
    mode, corner = session["mode"], session["corner"]
    label = f"{mode}/{corner}"
    figures = {"mode": mode, "corner": corner}

    if result["timed_out"]:
        verdicts.error(f"{label}: sta timed out after {args.timeout} s")
    if result["status"] != 0:
        verdicts.error(f"{label}: sta exited with status {result['status']}")
    unknown = [line for line in result["log"] if not any(p.match(line) for p in KNOWN_LOG)]
    for line in unknown[:20]:
        verdicts.error(f"{label}: unexpected sta output: {line[:200]}")
    if len(unknown) > 20:
        verdicts.error(f"{label}: {len(unknown) - 20} more unexpected lines in {session['out'] / 'sta.log'}")
    if not any(line.startswith("flat: done") for line in result["log"]):
        verdicts.error(f"{label}: the session did not finish")

    records = read_records(session["out"] / "records.tsv", verdicts, label)
    for kind, *rest in records.get("unparsed", []):
        verdicts.error(f"{label}: unparsed {kind} at {rest[0]}: {rest[1][:160]}")

    # Partitions and parasitics
    counts = {name: int(count) for name, count in records.get("partition", [])}
    figures["partition_cells"] = counts
    for instance in args.instances:
        if counts.get(instance, 0) == 0:
            verdicts.error(f"{label}: partition {instance} has no cells (black box or wrong netlist)")
    if records.get("parasitics"):
        figures["parasitics"] = "none"
        say(f"[{label}] note: no parasitics, wires are not timed")
    else:
        figures["parasitics"] = {"top": str(session["top_spef"]), "partition": str(session["block_spef"])}
        totals = records.get("annotation_total", [])
        summary = records.get("annotation", [])
        if len(totals) != 2 or len(summary) != 1:
            verdicts.error(f"{label}: could not read the parasitic annotation report")
        else:
            loaded, floating = (int(value) for value in summary[0])
            figures["unannotated_drivers"] = {"loaded": loaded, "floating": floating,
                                              "examples": [r[0] for r in records.get("unannotated", [])[:20]]}
            verdicts.check(f"parasitics/{label}", loaded, 0, loaded == 0, unit="drivers",
                           detail=f"loaded nets without parasitics, {floating} floating outputs left out")

    # Clocks
    clocks = {}
    for name, period, generated, rise, fall, sources in records.get("clock", []):
        clocks[name] = {"period": float(period), "generated": generated == "1", "rise": float(rise),
                        "fall": float(fall), "sources": sources.split()}
    figures["clocks"] = sorted(clocks)

    # Setup and hold
    for check, worst, total in records.get("slack", []):
        worst, total = float(worst), float(total)
        if abs(worst) > 1e20:
            verdicts.error(f"{label}: no constrained {check} path")
            continue
        figures[f"{check}_wns"] = worst
        figures[f"{check}_tns"] = total
        verdicts.check(f"{check}/{label}", worst, ">= 0", worst >= 0, detail=f"TNS {total:.1f} ps")
    if len(records.get("slack", [])) != 2:
        verdicts.error(f"{label}: setup and hold figures missing")
    figures["worst_paths"] = [{"check": c, "slack": float(s), "from": f, "to": t}
                              for c, s, f, t in records.get("path", [])]
    if not session["measure"]:
        return figures

    # Clock sinks
    sinks = []
    for pin, cell, edge, clock, source, late, early in records.get("sink", []):
        sinks.append({"pin": pin, "cell": cell, "edge": edge, "clock": clock, "source": source,
                      "late": number(late), "early": number(early)})
    figures["register_clock_pins"] = len({s["pin"] for s in sinks})
    figures["unclocked_registers"] = len(records.get("unclocked", []))
    figures["macro_clock_pins"] = len(records.get("macro", []))
    unclocked = [pin for pin, cell, edge in records.get("unclocked", [])]
    verdicts.check(f"registers/unclocked/{corner}", len(unclocked), 0, not unclocked, unit="registers",
                   detail=f"e.g. {unclocked[0]}" if unclocked else "")
    if not sinks:
        verdicts.error(f"{label}: no register clock pin measured")
        return figures
    incomplete = [s["pin"] for s in sinks if s["late"] is None or s["early"] is None]
    if incomplete:
        verdicts.error(f"{label}: {len(incomplete)} sinks lack a late or early arrival, e.g. {incomplete[0]}")
    sinks = [s for s in sinks if s["late"] is not None and s["early"] is not None]

    def clock_at(port):
        names = [n for n, c in clocks.items() if not c["generated"] and c["sources"] == [port]]
        return names[0] if len(names) == 1 else None

    # Skip the registers that make a generated clock on an inner pin (the cfg_clk divider)
    generators = {pin for clock, source, pin in records.get("generator", [])
                  if "/" in source}
    figures["clock_generators_excluded"] = sorted(generators)

    # core_clk insertion and skew
    core = clock_at(args.core_port)
    core_sinks = [s for s in sinks if s["clock"] == core and s["pin"] not in generators]
    clock_figures = {}
    if core is None or not core_sinks:
        verdicts.error(f"{label}: no {args.core_port} clock or no sinks on it")
    else:
        groups = {}
        for s in core_sinks:
            groups.setdefault(partition_of(s["pin"], args.instances), []).append(s)
        for instance in args.instances:
            if instance not in groups:
                verdicts.error(f"{label}: no {core} sinks in {instance}")
        for name in sorted(groups):
            members = groups[name]
            late = [s["late"] for s in members]
            early = [s["early"] for s in members]
            stats = summary_stats(late)
            stats["skew"] = spread(late, early)
            clock_figures[name] = stats
            if name == "top":
                continue
            verdicts.check(f"core_clk/insertion/{name}/{corner}", stats["max"], LIMITS["core_insertion"],
                           stats["max"] <= LIMITS["core_insertion"],
                           detail=f"min {stats['min']:.1f}, mean {stats['mean']:.1f}, {stats['count']} sinks")
            verdicts.check(f"core_clk/skew/{name}/{corner}", stats["skew"], LIMITS["core_skew_partition"],
                           stats["skew"] <= LIMITS["core_skew_partition"])
        late = [s["late"] for s in core_sinks]
        early = [s["early"] for s in core_sinks]
        block = summary_stats(late)
        block["skew"] = spread(late, early)
        clock_figures["block"] = block
        verdicts.check(f"core_clk/skew/block/{corner}", block["skew"], LIMITS["core_skew_block"],
                       block["skew"] <= LIMITS["core_skew_block"],
                       detail=f"{block['count']} sinks, insertion {block['min']:.1f} to {block['max']:.1f}")
    figures["core_clk"] = clock_figures

    # cfg_clk insertion from the core_clk port
    cfg_names = [n for n, c in clocks.items() if c["generated"] and any("/" in p for p in c["sources"])]
    cfg_sinks = [s for s in sinks if s["clock"] in cfg_names]
    if not cfg_sinks:
        verdicts.error(f"{label}: no sinks of a divided clock ({', '.join(cfg_names) or 'none defined'})")
    else:
        late = [s["late"] for s in cfg_sinks]
        stats = summary_stats(late)
        stats["skew"] = spread(late, [s["early"] for s in cfg_sinks])
        stats["clocks"] = cfg_names
        figures["cfg_clk"] = stats
        verdicts.check(f"cfg_clk/insertion/{corner}", stats["max"], LIMITS["cfg_insertion"],
                       stats["max"] <= LIMITS["cfg_insertion"],
                       detail=f"min {stats['min']:.1f}, {stats['count']} sinks")

    # Strobes at the capture flops
    lanes = []
    by_pin = {}
    for s in sinks:
        by_pin.setdefault(s["pin"], []).append(s)
    lane_paths = {}
    for lane, check, end, start, clock, slack in records.get("lane_path", []):
        lane_paths.setdefault((int(lane), check), []).append((end, start, clock, float(slack)))
    lane_ports = {int(lane): int(count) for lane, count in records.get("lane_ports", [])}
    for lane in range(args.lanes):
        channel, group = divmod(lane, args.groups)
        instance = args.instances[channel]
        tag = f"lane{lane:02d}"
        row = {"lane": lane, "partition": instance, "group": group, "corner": corner}
        pattern = re.compile(rf"^{re.escape(instance)}/g_group\[{group}\]\.u_lane[/.\\]+"
                             rf"(rise|fall)_capture(?:_reg)?\[(\d+)\][^/]*/\w+$")
        strobe = clock_at(f"rd{lane}_rdqs")
        captured = {}
        matches = 0
        for pin, entries in by_pin.items():
            match = pattern.match(pin)
            if match:
                matches += 1
                captured[(match.group(1), int(match.group(2)))] = (pin, entries)
        expected = {(half, bit) for half in ("rise", "fall") for bit in range(16)}
        wrong = []
        for (half, bit), (pin, entries) in sorted(captured.items()):
            edges = {(e["clock"], e["source"]) for e in entries}
            if edges != {(strobe, half)}:
                wrong.append(f"{pin} on {','.join(sorted(f'{c} {e}' for c, e in edges))}")
        missing = sorted(expected - set(captured))
        good = matches == 32 and len(captured) == 32 and not missing and not wrong
        detail = f"{matches} found"
        if missing:
            detail += f", missing {' '.join(f'{h}[{b}]' for h, b in missing[:4])}"
        if wrong:
            detail += f", not on the {strobe} edge of their name: {'; '.join(wrong[:2])}"
        verdicts.check(f"strobe/{tag}/flops/{corner}", len(captured) - len(wrong), 32, good,
                       unit="flops", detail=detail)
        row["flops"] = len(captured) - len(wrong)
        entries = [e for pin, found in captured.values() for e in found if e["clock"] == strobe]
        if entries:
            late = [e["late"] for e in entries]
            early = [e["early"] for e in entries]
            row["insertion_min"] = min(late)
            row["insertion_max"] = max(late)
            row["spread"] = spread(late, early)
            for half in ("rise", "fall"):
                edge = [e for e in entries if e["edge"] == half]
                if edge:
                    row[f"spread_{half}"] = spread([e["late"] for e in edge], [e["early"] for e in edge])
            verdicts.check(f"strobe/{tag}/insertion/{corner}", row["insertion_max"], LIMITS["strobe_insertion"],
                           row["insertion_max"] <= LIMITS["strobe_insertion"],
                           detail=f"min {row['insertion_min']:.1f}")
            verdicts.check(f"strobe/{tag}/spread/{corner}", row["spread"], LIMITS["strobe_spread"],
                           row["spread"] <= LIMITS["strobe_spread"])
        else:
            verdicts.error(f"{label}: {tag} has no capture flop on {strobe}")

        # Data to strobe margin at the capture flops
        if lane_ports.get(lane, 0) != 16:
            verdicts.error(f"{label}: {tag} has {lane_ports.get(lane, 0)} data ports, not 16")
        capture_pins = {pin.rsplit("/", 1)[0] for pin, _ in captured.values()}
        for check in ("setup", "hold"):
            paths = lane_paths.get((lane, check), [])
            reached = {end.rsplit("/", 1)[0]: slack for end, start, clock, slack in paths
                       if end.rsplit("/", 1)[0] in capture_pins}
            others = [end for end, start, clock, slack in paths if end.rsplit("/", 1)[0] not in capture_pins]
            if others:
                row[f"{check}_other_endpoints"] = others[:8]
            if len(reached) != len(capture_pins) or not reached:
                verdicts.error(f"{label}: {tag} {check} paths reach {len(reached)} of "
                               f"{len(capture_pins)} capture flops")
            if reached:
                worst = min(reached.values())
                row[f"{check}_slack"] = worst
                verdicts.check(f"lane/{tag}/{check}/{corner}", worst, ">= 0", worst >= 0,
                               detail=f"{len(reached)} flops, data at the pin 150 ps about each strobe edge")
        lanes.append(row)
    figures["lanes"] = lanes

    # Command lanes
    commands = []
    port_counts = {int(c): (int(k), int(b)) for c, k, b in records.get("command_ports", [])}
    for channel in range(len(args.instances)):
        row = {"channel": channel, "corner": corner}
        tag = f"ch{channel}"
        if port_counts.get(channel) != (1, 12):
            verdicts.error(f"{label}: ca{channel}_ck and ca{channel}_cmd ports: {port_counts.get(channel)}")
            continue
        slacks = {"setup": {}, "hold": {}}
        for chan, check, port, clock, slack in records.get("command_path", []):
            if int(chan) == channel:
                slacks[check][port] = float(slack)
        for check, side in (("setup", "before"), ("hold", "after")):
            if len(slacks[check]) != 12:
                verdicts.error(f"{label}: {tag} {check} paths reach {len(slacks[check])} of 12 command bits")
            if slacks[check]:
                worst = min(slacks[check].values())
                row[f"valid_{side}"] = LIMITS["command_window"] + worst
                row[f"{check}_slack"] = worst
                verdicts.check(f"command/{tag}/valid_{side}/{corner}", row[f"valid_{side}"],
                               f">= {LIMITS['command_window']:.0f}", worst >= 0,
                               detail=f"{check} slack {worst:.1f} against the constraints' window")

        # Find the duty-cycle error of core_clk that the window still takes
        # The constraints give core_clk an ideal 50% waveform. An error of d moves ca_ck's rising
        # edge, which comes from the falling edge, by d against the bits, so the window takes as
        # much error as its worse side has slack.
        if "setup_slack" in row and "hold_slack" in row:
            row["duty_tolerance"] = min(row["setup_slack"], row["hold_slack"])
            verdicts.check(f"command/{tag}/duty_tolerance/{corner}", row["duty_tolerance"],
                           f">= {LIMITS['command_duty']}", row["duty_tolerance"] >= LIMITS["command_duty"],
                           detail=f"{row['setup_slack']:.1f} for a short high phase, "
                                  f"{row['hold_slack']:.1f} for a long one")

        # Bit delays from core_clk's rising edge, late and early
        delays = {}
        for chan, port, transition, side, clock, source, delay in records.get("command_bit", []):
            if int(chan) != channel:
                continue
            if clock != core or source != "rise":
                verdicts.error(f"{label}: {port} launched by {clock} {source}")
                continue
            pick = max if side == "max" else min
            key = (port, side)
            delays[key] = pick(delays.get(key, float(delay)), float(delay))
        clock_delay = {}
        for chan, clock, side, delay, disabled in records.get("command_clock", []):
            if int(chan) == channel:
                pick = max if side == "max" else min
                clock_delay[side] = pick(clock_delay.get(side, float(delay)), float(delay))
                row["toggle_disabled"] = disabled
        toggles = {}
        falling = set()
        for chan, pin, active, pin_edge, clock, source, side, latency in records.get("toggle", []):
            if int(chan) == channel and clock == core:
                toggles.setdefault(pin, {})[(pin_edge, side)] = float(latency)
                if active == "1" and source == "fall":
                    falling.add(pin)
        ports = sorted({port for port, side in delays})
        if len(ports) != 12 or set(clock_delay) != {"min", "max"}:
            verdicts.error(f"{label}: {tag} arrivals for {len(ports)} bits and {sorted(clock_delay)} clock sides")
            commands.append(row)
            continue
        row["clock_delay_late"] = clock_delay["max"]
        row["clock_delay_early"] = clock_delay["min"]
        literal = []
        for port in ports:
            for side in ("max", "min"):
                literal.append(delays[(port, side)] - clock_delay[side])
        row["skew_at_ports"] = max(abs(v) for v in literal)

        # Take the duty error of core_clk out of the skew. ca_ck rises from the falling-edge
        # toggle register while the bits leave on the rising edge, and the specification budgets
        # that error apart from the bit-to-clock skew. It is the fall latency minus the rise
        # latency at that register's clock pin.
        edge_pins = sorted(falling)
        if len(edge_pins) != 1 or len(toggles[edge_pins[0]]) != 4:
            verdicts.error(f"{label}: {tag} expects one falling-edge toggle register with both edges timed, "
                           f"found {' '.join(edge_pins) or 'none'}")
            commands.append(row)
            continue
        values = toggles[edge_pins[0]]
        duty = {side: values[("fall", side)] - values[("rise", side)] for side in ("max", "min")}
        row["duty_error"] = max(abs(v) for v in duty.values())
        net = []
        for port in ports:
            for side in ("max", "min"):
                net.append(delays[(port, side)] - clock_delay[side] + duty[side])
        row["skew"] = max(abs(v) for v in net)
        verdicts.check(f"command/{tag}/skew/{corner}", row["skew"], LIMITS["command_skew"],
                       row["skew"] <= LIMITS["command_skew"],
                       detail=f"{row['skew_at_ports']:.1f} at the ports with the duty error")
        verdicts.check(f"command/{tag}/duty/{corner}", row["duty_error"], LIMITS["command_duty"],
                       row["duty_error"] <= LIMITS["command_duty"], detail=f"at {edge_pins[0]}")
        commands.append(row)
    figures["command_lanes"] = commands
    return figures


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_tables(out, results):
    lines = []
    for figures in results["sessions"]:
        label = f"{figures['mode']}/{figures['corner']}"
        if figures.get("parasitics") == "none":
            lines.append(f"== {label}, note: no parasitics, wires are not timed")
        else:
            lines.append(f"== {label}, parasitics read")
        lines.append(f"setup WNS {fmt(figures.get('setup_wns'))} ps, TNS {fmt(figures.get('setup_tns'))} ps; "
                     f"hold WNS {fmt(figures.get('hold_wns'))} ps, TNS {fmt(figures.get('hold_tns'))} ps")
        for check in ("setup", "hold"):
            for path in [p for p in figures.get("worst_paths", []) if p["check"] == check][:3]:
                lines.append(f"  {check:5} {path['slack']:9.1f}  {path['from']} -> {path['to']}")
        if "core_clk" in figures:
            lines.append(f"{'core_clk sinks':16} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}")
            for name, stats in figures["core_clk"].items():
                lines.append(f"{name:16} {stats['count']:6d} {stats['min']:8.1f} {stats['mean']:8.1f} "
                             f"{stats['max']:8.1f} {stats['skew']:8.1f}")
        if "cfg_clk" in figures:
            stats = figures["cfg_clk"]
            lines.append(f"{'cfg_clk':16} {stats['count']:6d} {stats['min']:8.1f} {stats['mean']:8.1f} "
                         f"{stats['max']:8.1f} {stats['skew']:8.1f}")
        if figures.get("command_lanes"):
            lines.append(f"{'command lane':13} {'before':>8} {'after':>8} {'skew':>8} {'at ports':>9} {'duty':>8} "
                         f"{'duty tolerance':>15}")
            for row in figures["command_lanes"]:
                lines.append(f"ca{row['channel']:<11} {fmt(row.get('valid_before')):>8} "
                             f"{fmt(row.get('valid_after')):>8} {fmt(row.get('skew')):>8} "
                             f"{fmt(row.get('skew_at_ports')):>9} {fmt(row.get('duty_error')):>8} "
                             f"{fmt(row.get('duty_tolerance')):>15}")
        lines.append("")
    lines.append(f"{'check':44} {'status':6} {'value':>10} limit")
    for check in results["checks"]:
        value = check["value"]
        shown = fmt(value) if isinstance(value, float) else str(value)
        lines.append(f"{check['name']:44} {check['status']:6} {shown:>10} {check['limit']}")
    for error in results["errors"]:
        lines.append(f"error: {error}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    # Lane table
    rows = [row for figures in results["sessions"] for row in figures.get("lanes", [])]
    rows.sort(key=lambda row: (row["lane"], row["corner"]))
    columns = [("lane", "Lane"), ("partition", "Partition"), ("group", "Group"), ("corner", "Corner"),
               ("insertion_min", "Insertion min (ps)"), ("insertion_max", "Insertion max (ps)"),
               ("spread", "Spread (ps)"), ("setup_slack", "Setup slack (ps)"), ("hold_slack", "Hold slack (ps)")]
    with open(out / "lane_table.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([key for key, _ in columns])
        for row in rows:
            writer.writerow([fmt(row.get(key)) if isinstance(row.get(key), float) else row.get(key, "")
                             for key, _ in columns])
    rst = ["Read lanes", "==========", "",
           "Strobe insertion and spread at the 32 capture flops of each lane, and the worst setup and",
           "hold slack from the lane's data ports to those flops. The limits are 120 ps of insertion,",
           "25 ps of spread and no negative slack.", "",
           ".. list-table::", "   :header-rows: 1", ""]
    rst.append("   * - " + "\n     - ".join(title for _, title in columns))
    for row in rows:
        cells = [fmt(row.get(key)) if isinstance(row.get(key), float) or row.get(key) is None
                 else str(row.get(key)) for key, _ in columns]
        rst.append("   * - " + "\n     - ".join(cells))
    (out / "lane_table.rst").write_text("\n".join(rst) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, help="final netlist of the top")
    parser.add_argument("--channel-netlist", type=Path, help="final netlist of the partition")
    parser.add_argument("--top-odb", type=Path, help="write the top's netlist from this database instead")
    parser.add_argument("--channel-odb", type=Path, help="write the partition's netlist from this database instead")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE", help="the top's parasitics")
    parser.add_argument("--channel-spef", action="append", metavar="CORNER=FILE",
                        help="the partition's parasitics, read once for each instance")
    parser.add_argument("--top-signoff", type=Path, metavar="DIR",
                        help="take the top's layout/final.v and parasitics/CORNER.spef from a sign-off folder")
    parser.add_argument("--channel-signoff", type=Path, metavar="DIR",
                        help="the same for the partition")
    parser.add_argument("--out", type=Path, required=True, help="folder for the reports")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--sdc", default="constraints/bgs_top.{mode}.sdc")
    parser.add_argument("--top", default="bgs_top")
    parser.add_argument("--instances", default="u_ch0,u_ch1,u_ch2,u_ch3")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--groups", type=int, default=4, help="lanes in each partition")
    parser.add_argument("--core-port", default="core_clk")
    parser.add_argument("--flow-config", type=Path, default=ROOT / "flow" / "bgs_top" / "config.mk")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once, at most 2")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the sessions already in --out again without running sta")
    parser.add_argument("--case", type=Path, help="a bad-input case folder, which must fail as it says")
    args = parser.parse_args()

    args.instances = args.instances.split(",")
    args.jobs = max(1, min(args.jobs, 2))
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    modes = args.modes.split(",")
    corners = args.corners.split(",")

    # Load the case
    fault = None
    expected = []
    if args.case:
        case = json.loads((args.case / "case.json").read_text())
        fault = (args.case / case["fault"]).resolve()
        modes = case.get("modes", modes)
        corners = case.get("corners", corners)
        expected = case["expect_fail"]
        say(f"case {args.case}: fault {fault.name}, expecting {len(expected)} checks to fail")

    # Take the sign-off outputs
    for folder, netlist, spef in ((args.top_signoff, "top_netlist", "top_spef"),
                                  (args.channel_signoff, "channel_netlist", "channel_spef")):
        if folder is None:
            continue
        setattr(args, netlist, folder / "layout" / "final.v")
        setattr(args, spef, (getattr(args, spef) or []) +
                [f"{corner}={folder / 'parasitics' / (corner + '.spef')}" for corner in corners])

    # Find the netlists
    netlist_dir = out / "netlists"
    netlist_dir.mkdir(exist_ok=True)
    if args.top_odb:
        args.top_netlist = netlist_dir / "top.v"
        export_netlist(args.top_odb.resolve(), args.top_netlist, netlist_dir / "top.log")
    if args.channel_odb:
        args.channel_netlist = netlist_dir / "channel.v"
        export_netlist(args.channel_odb.resolve(), args.channel_netlist, netlist_dir / "channel.log")
    if not args.top_netlist or not args.channel_netlist:
        raise SystemExit("flat_timing: give --top-netlist and --channel-netlist (or the databases)")
    for netlist in (args.top_netlist, args.channel_netlist):
        if not netlist.exists():
            raise SystemExit(f"flat_timing: missing netlist {netlist}")
    netlists = [args.channel_netlist.resolve(), args.top_netlist.resolve()]

    # Libraries, SRAMs and parasitics
    srams = flow_setting(args.flow_config, "SRAMS")
    vts = flow_setting(args.flow_config, "ASAP7_USE_VT")
    say(f"SRAMs {' '.join(srams)}, threshold flavours {' '.join(vts)} (from {args.flow_config})")
    top_spef = parse_corner_files(args.top_spef, "--top-spef")
    block_spef = parse_corner_files(args.channel_spef, "--channel-spef")
    for corner in corners:
        if corner not in CORNER_FILES:
            raise SystemExit(f"flat_timing: corner {corner} is not one of {' '.join(CORNER_FILES)}")
        for name, table in (("top", top_spef), ("partition", block_spef)):
            if corner in table and not table[corner].exists():
                raise SystemExit(f"flat_timing: missing {name} SPEF {table[corner]}")
            if corner not in table:
                say(f"note: no {name} parasitics at {corner}, its wires are not timed")

    sessions = []
    for mode in modes:
        sdc = (ROOT / args.sdc.format(mode=mode)).resolve()
        if not sdc.exists():
            raise SystemExit(f"flat_timing: missing constraints {sdc}")
        derated = sram_derated(sdc.read_text(), srams)
        say(f"{sdc.name}: SRAM derate {'already set, not added' if derated else 'missing, added'}")
        for corner in corners:
            sessions.append({
                "mode": mode, "corner": corner, "sdc": sdc, "out": out / f"{mode}_{corner}",
                "libs": libraries(args.platform, corner, vts, srams, out), "netlists": netlists,
                "top_spef": top_spef.get(corner), "block_spef": block_spef.get(corner),
                "sram_derate": not derated, "srams": srams, "fault": fault, "measure": mode == "func",
            })

    # Run the sessions, at most two at once
    if args.judge_only:
        runs = [load_session(session) for session in sessions]
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = list(pool.map(lambda s: run_session(s, args), sessions))

    verdicts = Verdicts()
    results = {"inputs": {"top_netlist": str(args.top_netlist), "channel_netlist": str(args.channel_netlist),
                          "top_spef": {k: str(v) for k, v in top_spef.items()},
                          "channel_spef": {k: str(v) for k, v in block_spef.items()},
                          "fault": str(fault) if fault else None},
               "limits": LIMITS, "sessions": []}
    for session, result in zip(sessions, runs):
        say(f"judging {session['mode']}/{session['corner']}")
        results["sessions"].append(judge_session(session, result, args, verdicts))
    results["checks"] = verdicts.checks
    results["errors"] = verdicts.errors
    failed = verdicts.failed()

    if args.case:
        names = {c["name"]: c["status"] for c in verdicts.checks}
        missing = [name for name in expected if name not in names]
        passing = [name for name in expected if names.get(name) == "PASS"]
        for name in missing:
            say(f"ERROR expected check {name} was not made")
        for name in passing:
            say(f"ERROR expected check {name} passed on the bad input")
        good = not missing and not passing and not verdicts.errors
        results["case"] = {"folder": str(args.case), "expected": expected, "seen": good}
    (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")
    write_tables(out, results)
    say(f"wrote {out / 'results.json'}, {out / 'summary.txt'}, {out / 'lane_table.csv'}, {out / 'lane_table.rst'}")

    if args.case:
        if good:
            print(f"PASS: the bad input failed as expected ({', '.join(expected)})")
            return 0
        print("FAIL: the bad input did not fail as expected")
        return 1
    print(f"{len(verdicts.checks) - len(failed)} checks passed, {len(failed)} failed, "
          f"{len(verdicts.errors)} errors")
    if failed or verdicts.errors:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
