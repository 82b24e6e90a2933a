#!/usr/bin/env python3
# Bulkhead-BGS block figures

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
SCRATCH = os.path.join(ROOT, "build", "figures")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# Limits and plan figures of the specification
IDLE_RATIO_LIMIT = 15.0
SLVT_LIMIT = 32.0
PLAN_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
IR_LIMIT = 2.5
IR_SHARE = {"bgs_channel": 1.0, "bgs_top": 1.5}

# Own bar for the workload's activity, on the standard cells' pins
ANNOTATED_MINIMUM = 95.0

PARTITIONS = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
CELL_FAMILIES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                 ("SIMPLE", "211120.lib.gz"))
TYPICAL_LIBS = [f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{stamp}"
                for flavour in ("LVT", "RVT", "SLVT") for family, stamp in CELL_FAMILIES]
# The power ratio's corner is the specification's target corner
POWER_LIBS = [f"asap7sc7p5t_{family}_{flavour}_SS_nldm_{stamp}"
              for flavour in ("LVT", "RVT", "SLVT") for family, stamp in CELL_FAMILIES]
POWER_CORNER = "SS (Liberty of LVT, RVT and SLVT at 0.63 V and 100 C)"
SRAMS = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"]
THREADS = 3


class CannotRun(Exception):
    pass


class Verdict:
    def __init__(self, title):
        self.title = title
        self.failures = []
        print(f"== {title}", flush=True)

    def expect(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text, flush=True)
        if not condition:
            self.failures.append(text)


def say(text):
    print(f"..    {text}", flush=True)


def path_of(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def need(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"no {what} at {os.path.relpath(path, ROOT)}")
    return path


def openroad(script, environment, log, minutes=30):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, script)]
    return tool(command, environment, log, minutes)


def tool(command, environment, log, minutes=30, folder=None):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=dict(os.environ, **environment), stdout=stream,
                                    stderr=subprocess.STDOUT, cwd=folder or ROOT, timeout=60 * minutes)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {minutes} minutes; see {os.path.relpath(log, ROOT)}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    text = open(log, errors="replace").read()
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} stopped with status {result.returncode}; see {os.path.relpath(log, ROOT)}")
    return text


def stamp(*paths, extra=""):
    digest = hashlib.sha1(extra.encode())
    for path in paths:
        if path:
            digest.update(f"{os.path.abspath(path)} {os.path.getmtime(path)} {os.path.getsize(path)}".encode())
    return digest.hexdigest()[:12]


# Database survey

class Survey:
    def __init__(self, path):
        self.instances = []
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "BLOCK":
                self.name, self.units = fields[1], float(fields[2])
            elif fields[0] in ("DIE", "CORE"):
                setattr(self, fields[0].lower(), [float(value) / self.units for value in fields[1:5]])
            elif fields[0] == "INST":
                name, master, kind, signals, width, height, status, orient = fields[1:9]
                self.instances.append({
                    "name": name, "master": master, "type": kind, "signals": int(signals),
                    "area": float(width) * float(height) / self.units ** 2, "status": status, "orient": orient,
                    "box": [float(value) / self.units for value in fields[9:13]]})
        if not hasattr(self, "core") or not self.instances:
            raise CannotRun(f"the survey {os.path.relpath(path, ROOT)} is incomplete")

    def macros(self):
        return [inst for inst in self.instances if inst["type"].startswith("BLOCK")]

    def cells(self):
        """Standard cells of the netlist: fill, decap, taps and macros left out"""
        return [inst for inst in self.instances if inst["type"].startswith("CORE")
                and not inst["type"].startswith(PHYSICAL_TYPES) and not inst["master"].startswith(PHYSICAL_NAMES)]

    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])


def survey(database, edit=None):
    need(database, "database")
    if edit:
        need(edit, "edit script")
    out = os.path.join(SCRATCH, "survey", f"{os.path.basename(database)}.{stamp(database, edit)}.tsv")
    if not os.path.isfile(out):
        say(f"surveying {os.path.relpath(database, ROOT)}" + (f" after {os.path.relpath(edit, ROOT)}" if edit else ""))
        part = f"{out}.{os.getpid()}"
        environment = {"FIGURES_ODB": database, "FIGURES_OUT": part, "FIGURES_EDIT": edit or ""}
        openroad("block_survey.tcl", environment, part + ".log")
        os.replace(part, out)
    return Survey(out)


def level_name(found, expected):
    if found.name != expected:
        raise CannotRun(f"the database holds {found.name}, not {expected}")


# SLVT share

def slvt(args):
    verdict = Verdict("SLVT share of the standard cells")
    channel = survey(path_of(args.channel_odb), args.channel_edit and path_of(args.channel_edit))
    top = survey(path_of(args.top_odb), args.top_edit and path_of(args.top_edit))
    level_name(channel, "bgs_channel")
    level_name(top, "bgs_top")
    say("counted: every standard cell with its tie cells; fill, decap, well taps and macros are left out")

    shares = {}
    for level, found in (("bgs_channel", channel), ("bgs_top", top)):
        cells = found.cells()
        fast = sum(1 for inst in cells if inst["master"].endswith("_SL"))
        shares[level] = (fast, len(cells))
        if not cells:
            raise CannotRun(f"{level} has no standard cells")
        share = 100.0 * fast / len(cells)
        verdict.expect(share <= SLVT_LIMIT, f"{level}: {fast} of {len(cells)} cells are SLVT, {share:.2f}% (at most {SLVT_LIMIT:g}%)")

    copies = [inst for inst in top.macros() if inst["master"] == "bgs_channel"]
    if len(copies) != len(PARTITIONS):
        raise CannotRun(f"the top holds {len(copies)} partitions, not {len(PARTITIONS)}")
    fast = shares["bgs_top"][0] + len(copies) * shares["bgs_channel"][0]
    total = shares["bgs_top"][1] + len(copies) * shares["bgs_channel"][1]
    share = 100.0 * fast / total
    verdict.expect(share <= SLVT_LIMIT, f"block (top and {len(copies)} partitions): {fast} of {total} cells are SLVT, "
                   f"{share:.2f}% (at most {SLVT_LIMIT:g}%)")
    return verdict


# Partition utilization

def utilization(args):
    verdict = Verdict("Partition utilization")
    final = survey(path_of(args.channel_odb), args.channel_edit and path_of(args.channel_edit))
    synthesized = survey(path_of(args.synth_odb))
    level_name(final, "bgs_channel")
    level_name(synthesized, "bgs_channel")
    say("standard cells without fill, decap and well taps, over the core less the macros")

    macros = sum(inst["area"] for inst in final.macros())
    room = final.core_area() - macros
    if room <= 0:
        raise CannotRun("the macros cover the whole core")
    say(f"core {final.core_area():.1f} um2, macros {macros:.1f} um2, plan {PLAN_UTILIZATION:g}%")

    cells = sum(inst["area"] for inst in synthesized.cells())
    if not cells:
        raise CannotRun("the synthesis netlist has no standard cells")
    share = 100.0 * cells / room
    verdict.expect(abs(share - PLAN_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"synthesis netlist: {cells:.1f} um2 of cells, {share:.2f}% of the core "
                   f"(plan {PLAN_UTILIZATION:g}% within {UTILIZATION_TOLERANCE:g} points)")

    placed = sum(inst["area"] for inst in final.cells())
    taps = sum(inst["area"] for inst in final.instances if inst["type"].startswith("CORE_WELLTAP"))
    say(f"final database {os.path.relpath(path_of(args.channel_odb), ROOT)}: {placed:.1f} um2 of cells, "
        f"{100.0 * placed / room:.2f}% of the core, {100.0 * (placed + taps) / room:.2f}% with the well taps (not judged)")
    return verdict


# Channels between partitions

def channels(args):
    verdict = Verdict("Channels between partitions")
    top = survey(path_of(args.top_odb), args.top_edit and path_of(args.top_edit))
    level_name(top, "bgs_top")
    copies = sorted((inst for inst in top.macros() if inst["master"] == "bgs_channel"), key=lambda inst: inst["box"][0])
    names = [inst["name"] for inst in copies]
    if sorted(names) != PARTITIONS:
        raise CannotRun(f"the top holds the partitions {names}, not {PARTITIONS}")
    unplaced = [inst["name"] for inst in copies if inst["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if unplaced:
        raise CannotRun(f"unplaced partitions: {unplaced}")

    verdict.expect(names == PARTITIONS, "partitions west to east: " + " ".join(names))
    for west, east in zip(copies, copies[1:]):
        gap = east["box"][0] - west["box"][2]
        low = max(west["box"][1], east["box"][1])
        high = min(west["box"][3], east["box"][3])
        facing = high - low
        verdict.expect(facing > 0, f"{west['name']} and {east['name']} face each other over {facing:.3f} um")
        verdict.expect(0 < gap <= CHANNEL_LIMIT,
                       f"channel between {west['name']} and {east['name']}: {gap:.3f} um (at most {CHANNEL_LIMIT:g} um)")
    return verdict


# Cell models for the netlist simulation

GROUP = re.compile(r"\b(\w+)\s*\(([^()]*)\)\s*\{")
BRACE = re.compile(r"[{}]")


def liberty_groups(text, start, end):
    """Groups directly inside text[start:end], as (kind, argument, body start, body end)"""
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return
        depth, cursor = 1, match.end()
        for brace in BRACE.finditer(text, cursor, end):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                close = brace.start()
                break
        else:
            raise CannotRun(f"unbalanced Liberty group {match.group(1)}")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), close
        position = close + 1


def liberty_attributes(text, start, end):
    flat, depth, last = [], 0, start
    for brace in BRACE.finditer(text, start, end):
        at = brace.start()
        if depth == 0:
            flat.append(text[last:at])
        depth += 1 if brace.group() == "{" else -1
        last = at + 1
    if depth == 0:
        flat.append(text[last:end])
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^\";\n]*)\"?\s*;", "".join(flat)))


def verilog_expression(function):
    text = function.strip()
    if "'" in text:
        raise CannotRun(f"unsupported Liberty function {function!r}")
    text = re.sub(r"([\w)])\s+(?=[\w(!])", r"\1 & ", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_model(name, text, start, end):
    pins, states, lines = {}, [], []
    for kind, argument, inner, close in liberty_groups(text, start, end):
        attributes = liberty_attributes(text, inner, close)
        if kind == "pin":
            pins[argument] = attributes
        elif kind in ("ff", "latch"):
            states.append((kind, [word.strip() for word in argument.split(",")], attributes))
        elif kind == "statetable":
            states.append((kind, [], attributes))
    ports = [pin for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output")]
    lines.append(f"module {name} ({', '.join(ports)});")
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    gating = liberty_attributes(text, start, end).get("clock_gating_integrated_cell")
    for kind, (state, *inverse), attributes in ((k, v or [""], a) for k, v, a in states):
        if kind == "statetable":
            if gating != "latch_posedge_precontrol":
                raise CannotRun(f"{name}: no model for a statetable of kind {gating!r}")
            clock = next(pin for pin, value in pins.items() if value.get("clock_gate_clock_pin") == "true")
            enables = [pin for pin, value in pins.items()
                       if value.get("clock_gate_enable_pin") == "true" or value.get("clock_gate_test_pin") == "true"]
            output = next(pin for pin, value in pins.items() if value.get("clock_gate_out_pin") == "true")
            lines += ["  logic open_q;", f"  always_latch if (!{clock}) open_q <= {' | '.join(enables)};",
                      f"  assign {output} = {clock} & open_q;"]
            pins[output].pop("function", None)
            continue
        lines.append(f"  logic {state};" + (f" wire {inverse[0]} = ~{state};" if inverse else ""))
        clear = verilog_expression(attributes["clear"]) if "clear" in attributes else "1'b0"
        preset = verilog_expression(attributes["preset"]) if "preset" in attributes else "1'b0"
        lines += [f"  wire clear_w = {clear};", f"  wire preset_w = {preset};"]
        if kind == "ff":
            data = verilog_expression(attributes["next_state"])
            lines += [f"  wire clock_w = {verilog_expression(attributes['clocked_on'])};",
                      "  always @(posedge clock_w or posedge clear_w or posedge preset_w)",
                      f"    if (clear_w) {state} <= 1'b0; else if (preset_w) {state} <= 1'b1; else {state} <= {data};"]
        else:
            # A latch writes in the NBA region, so a flop on the edge that opens it takes the old value
            data = verilog_expression(attributes["data_in"])
            lines += [f"  wire enable_w = {verilog_expression(attributes['enable'])};",
                      f"  always_latch if (clear_w) {state} <= 1'b0; else if (preset_w) {state} <= 1'b1;"
                      f" else if (enable_w) {state} <= {data};"]

    for pin in ports:
        if pins[pin]["direction"] == "output" and "function" in pins[pin]:
            lines.append(f"  assign {pin} = {verilog_expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(masters, out):
    remaining, models = set(masters), []
    for library in TYPICAL_LIBS:
        if not remaining:
            break
        path = need(os.path.join(NLDM, library), "Liberty file")
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in remaining:
                continue
            _, _, inner, close = next(liberty_groups(text, match.start(), len(text)))
            models.append(cell_model(match.group(1), text, inner, close))
            remaining.discard(match.group(1))
    for master in sorted(remaining):
        if master.startswith(PHYSICAL_NAMES):
            models.append(f"module {master} ();\nendmodule")
            remaining.discard(master)
    if remaining:
        raise CannotRun(f"no typical Liberty model for {sorted(remaining)}")
    with open(out, "w") as stream:
        stream.write("// Cell models from the typical Liberty files, without delays\n\n")
        stream.write("\n\n".join(models) + "\n")
    say(f"{len(models)} cell models in {os.path.relpath(out, ROOT)}")


DUMP = """// Power window dump, a second top beside the bench
`timescale 1ns/1ps

module figures_dump;
  localparam int SIGNALS = @SIGNALS@;

  real         from_ns;
  real         to_ns;
  string       dump;
  string       counts;
  int          stream;
  bit          counting;
  bit          level [SIGNALS];
  int unsigned toggles [SIGNALS];
  real         high_ns [SIGNALS];
  real         since_ns [SIGNALS];

  // Count a change of one of the top's signals
  function automatic void change(int index, bit value);
    if (value == level[index])
      return;
    if (counting) begin
      toggles[index]++;
      if (level[index])
        high_ns[index] += $realtime - since_ns[index];
      since_ns[index] = $realtime;
    end
    level[index] = value;
  endfunction

  // Take the level of every signal
  function automatic void sample();
@SAMPLE@
  endfunction

  // Watch every signal on the top's own cells
@WATCH@

  // Dump the window, count the top's changes and stop at the window's end
  initial begin
    if ($value$plusargs("figures_from_ns=%f", from_ns) && $value$plusargs("figures_to_ns=%f", to_ns)
        && $value$plusargs("figures_vcd=%s", dump) && $value$plusargs("figures_counts=%s", counts)) begin
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(0, bgs_tb.dut);
      sample();
      foreach (since_ns[index])
        since_ns[index] = $realtime;
      counting = 1;
      #(to_ns - from_ns);
      counting = 0;
      stream = $fopen(counts, "w");
      foreach (toggles[index]) begin
        if (level[index])
          high_ns[index] += $realtime - since_ns[index];
        $fdisplay(stream, "%0d %0d %.4f", index, toggles[index], high_ns[index]);
      end
      $fclose(stream);
      $display("FIGURES WINDOW END %0t", $realtime);
      $finish;
    end
  end
endmodule
"""


# Activity of the top's own cells

def top_signals(netlist, models, out):
    """Each pin of the top's standard cells, with the top's signal it sees or a constant"""
    if os.path.isfile(out) and os.path.getmtime(out) > max(os.path.getmtime(netlist), os.path.getmtime(models)):
        return json.load(open(out))
    ports = {name: re.findall(r"\w+", pins) for name, pins in
             re.findall(r"^module (\w+) \(([^)]*)\);", open(models).read(), re.M)}
    text = open(netlist).read()
    body = text[text.index(";", text.index("module bgs_top")) + 1:text.rindex("endmodule")]
    signals, cells = {}, []
    for statement in body.split(";"):
        match = re.fullmatch(r"\s*(\w+)\s+(\w+)\s*\((.*)\)\s*", statement, re.S)
        if not match or match.group(1) not in ports or match.group(1).startswith(PHYSICAL_NAMES):
            continue
        master, name, connections = match.groups()
        given = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", connections))
        if len(given) != len(re.findall(r"\.\w+\s*\(", connections)):
            raise CannotRun(f"{os.path.relpath(netlist, ROOT)}: unparsed connections of {name}")
        pins = []
        for pin in ports[master]:
            value = given.get(pin, "")
            if value in ("1'b0", "1'b1"):
                pins.append([pin, value[-1]])
                continue
            if value.startswith("\\"):
                reference = f"bgs_tb.dut.{value} "
            elif re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", value):
                reference = f"bgs_tb.dut.{value}"
            elif not value:
                reference = f"bgs_tb.dut.{name}.{pin}"
            else:
                raise CannotRun(f"{os.path.relpath(netlist, ROOT)}: pin {name}/{pin} sees {value!r}, not a net")
            pins.append([pin, signals.setdefault(reference, len(signals))])
        cells.append([name, pins])
    if not cells:
        raise CannotRun(f"no standard cells found in {os.path.relpath(netlist, ROOT)}")
    found = {"signals": sorted(signals, key=signals.get), "cells": cells}
    json.dump(found, open(out, "w"))
    return found


def dump_module(found):
    sample = "\n".join(f"    level[{index}] = {reference};" for index, reference in enumerate(found["signals"]))
    watch = "\n".join(f"  always @({reference}) change({index}, {reference});" for index, reference in enumerate(found["signals"]))
    return DUMP.replace("@SIGNALS@", str(len(found["signals"]))).replace("@SAMPLE@", sample).replace("@WATCH@", watch)


def write_saif(counts, found, start, end, out):
    """Window activity of the top's cells, one SAIF net per cell pin"""
    if os.path.isfile(out) and os.path.getmtime(out) > os.path.getmtime(counts):
        return out
    duration = round((end - start) * 1000)
    figures = {}
    for number, line in enumerate(open(counts), 1):
        fields = line.split()
        if len(fields) != 3:
            raise CannotRun(f"unparsed line {number} of {os.path.relpath(counts, ROOT)}")
        figures[int(fields[0])] = (int(fields[1]), min(duration, round(float(fields[2]) * 1000)))
    if len(figures) != len(found["signals"]):
        raise CannotRun(f"{os.path.relpath(counts, ROOT)} counts {len(figures)} signals, not {len(found['signals'])}")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "bgs_top")', "(TIMESCALE 1 ps)",
             f"(DURATION {duration})", "(INSTANCE bgs_tb", " (INSTANCE dut"]
    for name, pins in found["cells"]:
        lines += [f"  (INSTANCE {name}", "   (NET"]
        for pin, signal in pins:
            if signal in ("0", "1"):
                toggles, high = 0, duration if signal == "1" else 0
            else:
                toggles, high = figures[signal]
            lines.append(f"    ({pin} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}) (IG 0))")
        lines += ["   )", "  )"]
    lines += [" )", ")", ")"]
    open(out + ".part", "w").write("\n".join(lines) + "\n")
    os.replace(out + ".part", out)
    return out


def bench_settings():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design.get("bench") or {}
    workload = next((entry for entry in bench.get("plusargs", []) if "test=workload" in entry), None)
    if not workload:
        raise CannotRun("design.json names no workload run")
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        raise CannotRun("design.json gives no period for its first clock")
    return bench, workload.split() + [f"+period_ns={clocks[0]['period_ns']:g}"]


def trace_config(args):
    if args.trace_config:
        return open(need(path_of(args.trace_config), "trace configuration")).read()

    # Leave the bench out of the trace, and keep bgs_top a module of its own. Traced any further,
    # Verilator 5.046 stops with an internal error in V3Localize (with -fno-localize it crashes).
    # The top's own cells stay out of the dump, since the dut instance is declared in the bench,
    # so the dump module counts their changes itself.
    return f'`verilator_config\ntracing_off -file "{ROOT}/tb/*"\nno_inline -module "bgs_top"\n'


def build_simulation(folder, netlists, trace, found):
    bench, _ = bench_settings()
    dump = os.path.join(folder, "dump.sv")
    open(dump, "w").write(dump_module(found))
    models = os.path.join(folder, "cells.sv")

    untraced = os.path.join(folder, "bench.vlt")
    open(untraced, "w").write(trace)
    sram_models = [need(os.path.join(ROOT, "tb", "models", f"{name}.v"), "SRAM model") for name in SRAMS]
    files = [untraced, models] + sram_models + netlists + [os.path.join(ROOT, name) for name in bench["files"]] + [dump]
    program = os.path.join(folder, "obj", "Vfigures")

    # Compile without optimisation, because the traced netlists take far longer to compile at
    # -O1 than the windows take to run
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--prefix", "Vfigures",
               "--build-jobs", str(THREADS), "--threads", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", os.path.join(folder, "obj")] + files
    recipe = os.path.join(folder, "obj", "recipe.txt")
    written = " ".join(hashlib.sha1(open(path, "rb").read()).hexdigest()[:12] for path in (untraced, models, dump))
    same = lambda text: re.sub(r"--build-jobs \d+ ", "", text)
    if os.path.isfile(program) and os.path.isfile(recipe) and same(open(recipe).read()) == same(" ".join(command) + "\n" + written):
        say(f"reusing {os.path.relpath(program, ROOT)}")
        return program
    say(f"building the netlist simulation ({len(files)} files)")
    begun = time.time()
    tool(command, {}, os.path.join(folder, "build.log"), minutes=90)
    open(recipe, "w").write(" ".join(command) + "\n" + written)
    say(f"built in {time.time() - begun:.0f} s")
    return program


def simulate(program, plusargs, log, extra=()):
    begun = time.time()
    tool([program] + plusargs + list(extra), {}, log, minutes=60)
    text = open(log, errors="replace").read()
    say(f"{os.path.basename(log)}: {time.time() - begun:.0f} s")
    return text


def bench_failed(text):
    return re.search(r"BENCH FAIL|%Error|\$error|Assertion failed", text)


def power_windows(args, program, folder):
    _, plusargs = bench_settings()
    log = os.path.join(folder, "workload.log")
    if os.path.isfile(log) and os.path.getmtime(log) > os.path.getmtime(program):
        say(f"reusing {os.path.relpath(log, ROOT)}")
        text = open(log, errors="replace").read()
    else:
        text = simulate(program, plusargs, log)
    if bench_failed(text) or not re.search(r"^BENCH PASS$", text, re.M):
        raise CannotRun(f"the workload fails on the netlists; see {os.path.relpath(os.path.join(folder, 'workload.log'), ROOT)}")
    say("the workload passes on the netlists")
    figures = {key: float(value) for key, value in re.findall(r"^FIGURE (\w+_ns) ([-0-9.eE]+)", text, re.M)}
    if args.windows:
        given = dict(re.findall(r"^\s*(\w+_ns)\s*=\s*(\S+)", open(need(path_of(args.windows), "windows file")).read(), re.M))
        say(f"windows from {os.path.relpath(path_of(args.windows), ROOT)}: {given}")
        for key, value in given.items():
            if value not in figures and not re.fullmatch(r"[-0-9.eE]+", value):
                raise CannotRun(f"the windows file sets {key} to {value}, which is neither a time nor a figure of the run")
        figures.update({key: figures[value] if value in figures else float(value) for key, value in given.items()})
    windows = {}
    for window in ("full", "idle"):
        try:
            start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
        except KeyError:
            raise CannotRun(f"the workload printed no {window} window")
        if not 0 <= start < end:
            raise CannotRun(f"the {window} window {start} to {end} ns is empty")
        windows[window] = (start, end)
    return windows


def dump_window(program, folder, window, start, end):
    _, plusargs = bench_settings()
    base = os.path.join(folder, f"{window}_{start:g}_{end:g}")
    vcd, counts, log = base + ".vcd", base + ".counts.txt", base + ".log"
    if (all(os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(program) for path in (vcd, counts, log))
            and "FIGURES WINDOW END" in open(log, errors="replace").read()):
        say(f"{window} window: reusing {os.path.relpath(vcd, ROOT)}")
        return vcd, counts
    for path in (vcd, counts):
        if os.path.isfile(path):
            os.remove(path)
    text = simulate(program, plusargs, log,
                    [f"+figures_from_ns={start}", f"+figures_to_ns={end}", f"+figures_vcd={vcd}", f"+figures_counts={counts}"])
    if bench_failed(text) or "FIGURES WINDOW END" not in text or not os.path.isfile(counts):
        raise CannotRun(f"the {window} window run did not reach {end} ns; see {os.path.relpath(log, ROOT)}")
    return vcd, counts


def liberty_files(abstract, libraries=TYPICAL_LIBS):
    files = [os.path.join(NLDM, name) for name in libraries] + [os.path.join(NLDM, f"{name}.lib") for name in SRAMS]
    if abstract:
        files.append(os.path.join(ROOT, "build", "bgs_channel", "abstract", "bgs_channel_typical.lib"))
    return [need(path, "Liberty file") for path in files]


def window_power(folder, window, vcd, saif, netlists, spefs, period_ns):
    base = os.path.splitext(vcd)[0]
    if os.path.dirname(saif) != folder:
        base += "." + hashlib.sha1(saif.encode()).hexdigest()[:8]
    out, cells = base + ".ss.power.json", base + ".ss.cells.tsv"
    environment = {
        "FIGURES_LIBS": " ".join(liberty_files(False, POWER_LIBS)),
        "FIGURES_NETLISTS": " ".join(netlists), "FIGURES_TOP_SPEF": spefs["bgs_top"],
        "FIGURES_CHANNEL_SPEF": spefs["bgs_channel"], "FIGURES_PARTITIONS": " ".join(PARTITIONS),
        "FIGURES_VCD": vcd, "FIGURES_SAIF": saif, "FIGURES_SCOPE": "bgs_tb/dut", "FIGURES_OUT": out, "FIGURES_CELLS": cells,
        "FIGURES_PERIOD_NS": str(period_ns)}
    inputs = [vcd, saif, os.path.join(SCRIPTS, "block_power.tcl")] + netlists + list(spefs.values())
    if all(os.path.isfile(path) and os.path.getmtime(path) > max(map(os.path.getmtime, inputs)) for path in (out, cells)):
        say(f"{window}: reusing {os.path.relpath(out, ROOT)}")
        return json.load(open(out)), cells
    say(f"{window}: timing and power in sta")
    for path in (out, cells):
        if os.path.isfile(path):
            os.remove(path)
    tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "block_power.tcl")],
         environment, base + ".sta.log", minutes=60)
    if not (os.path.isfile(out) and os.path.isfile(cells)):
        raise CannotRun(f"sta wrote no power for the {window} window")
    figures = json.load(open(out))
    return figures, cells


def power_stamp(args):
    """Scratch folder of a pair of databases, and of the trace configuration when it is not the usual one"""
    return stamp(path_of(args.channel_odb), path_of(args.top_odb), extra=trace_config(args) if args.trace_config else "")


def power(args):
    verdict = Verdict("Idle to full-load standard-cell power")
    channel_odb, top_odb = path_of(args.channel_odb), path_of(args.top_odb)
    channel, top = survey(channel_odb), survey(top_odb)
    level_name(channel, "bgs_channel")
    level_name(top, "bgs_top")
    folder = os.path.join(SCRATCH, "power", power_stamp(args))
    os.makedirs(folder, exist_ok=True)
    say(f"scratch {os.path.relpath(folder, ROOT)}")

    # Hold the scratch folder, since two runs would write the same dumps
    lock = os.path.join(folder, "lock")
    try:
        os.close(os.open(lock, os.O_CREAT | os.O_EXCL))
    except FileExistsError:
        raise CannotRun(f"another run holds {os.path.relpath(lock, ROOT)}; remove it if none is running")
    try:
        return window_ratio(args, verdict, folder, channel_odb, top_odb, channel, top)
    finally:
        os.remove(lock)


def window_ratio(args, verdict, folder, channel_odb, top_odb, channel, top):
    # Write the netlists and their parasitics, then build the simulation
    netlists, spefs, names, kinds = [], {}, {}, set()
    for name, database in (("bgs_channel", channel_odb), ("bgs_top", top_odb)):
        netlist, spefs[name] = os.path.join(folder, f"{name}.v"), os.path.join(folder, f"{name}.spef")
        names[name] = os.path.join(folder, f"{name}.names.tsv")
        log = os.path.join(folder, f"{name}.netlist.log")
        if not all(os.path.isfile(path) for path in (netlist, spefs[name], names[name], log)):
            say(f"writing the netlist and parasitics of {os.path.relpath(database, ROOT)}")
            openroad("block_netlist.tcl", {
                "FIGURES_ODB": database, "FIGURES_NETLIST": netlist, "FIGURES_SPEF": spefs[name], "FIGURES_NAMES": names[name],
                "FIGURES_LIBS": " ".join(liberty_files(True)),
                "FIGURES_RC": os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl"),
                "FIGURES_RCX": os.path.join(FLOW_HOME, "platforms", "asap7", "rcx_patterns.rules")}, log + ".part")
            os.replace(log + ".part", log)
        kind = re.search(r"^parasitics: (.*)$", open(log).read(), re.M)
        if not kind:
            raise CannotRun(f"no parasitics for {name}; see {os.path.relpath(log, ROOT)}")
        kinds.add(kind.group(1))
        say(f"{name}: parasitics {kind.group(1)}")
        netlists.append(netlist)
    masters = {inst["master"] for found in (channel, top) for inst in found.instances if not inst["type"].startswith("BLOCK")}
    models = os.path.join(folder, "cells.sv")
    cell_models(masters, models)
    found = top_signals(netlists[1], models, os.path.join(folder, "top_signals.json"))
    say(f"bgs_top: {len(found['cells'])} standard cells watched through {len(found['signals'])} signals")
    program = build_simulation(folder, netlists, trace_config(args), found)

    # Find the windows, then dump each one
    windows = power_windows(args, program, folder)
    for window, (start, end) in windows.items():
        say(f"{window} window: {start:g} to {end:g} ns")

    # Dump each span once, since a windows file can lay one window over another
    spans = {}
    for window, span in windows.items():
        spans.setdefault(span, window)
    with ThreadPoolExecutor(max_workers=min(2, THREADS)) as pool:
        jobs = {span: pool.submit(dump_window, program, folder, first, *span) for span, first in spans.items()}
        dumps = {window: jobs[span].result() for window, span in windows.items()}
    for window, (start, end) in windows.items():
        vcd, counts = dumps[window]
        if args.top_saif:
            saif = need(path_of(args.top_saif), "SAIF of the top")
            say(f"{window}: activity of the top's cells from {os.path.relpath(saif, ROOT)}")
        else:
            saif = write_saif(counts, found, start, end, os.path.splitext(vcd)[0] + ".saif")
        dumps[window] = (vcd, saif)

    # Take the power of each window
    period_ns = float(re.search(r"\+period_ns=(\S+)", " ".join(bench_settings()[1])).group(1))
    with ThreadPoolExecutor(max_workers=min(2, THREADS)) as pool:
        jobs = {span: pool.submit(window_power, folder, first, *dumps[first], netlists, spefs, period_ns)
                for span, first in spans.items()}
        results = {window: jobs[span].result() for window, span in windows.items()}

    say(f"corner: {POWER_CORNER}; SRAM macros left out, partitions counted from their own netlist")
    totals = {}
    expected = {"top": len(top.cells()), **{name: len(channel.cells()) for name in PARTITIONS}}
    for window, (figures, _) in results.items():
        levels = figures["levels"]
        counted = {name: levels.get(name, [0])[0] for name in expected}
        if counted != expected:
            raise CannotRun(f"{window}: the timer counts {counted} standard cells, the databases {expected}")
        pins = sum(levels[name][2] for name in expected)
        annotated = sum(levels[name][3] for name in expected)
        verdict.expect(100.0 * annotated / max(1, pins) >= ANNOTATED_MINIMUM,
                       f"{window}: {annotated} of {pins} standard-cell pins annotated, "
                       f"{100.0 * annotated / max(1, pins):.2f}% (at least {ANNOTATED_MINIMUM:g}%)")
        for name in expected:
            share = 100.0 * levels[name][3] / max(1, levels[name][2])
            verdict.expect(share >= ANNOTATED_MINIMUM, f"{window}: {name} {levels[name][3]} of {levels[name][2]} pins "
                           f"annotated, {share:.2f}% (at least {ANNOTATED_MINIMUM:g}%)")
        parts = {name: levels[name][1] for name in expected}
        line = ", ".join(f"{name} {watts * 1e3:.4g} mW" for name, watts in parts.items())
        totals[window] = sum(parts.values())
        say(f"{window} ({windows[window][0]:g} to {windows[window][1]:g} ns): {totals[window] * 1e3:.4g} mW ({line})")
        missing = [name for name in expected if parts.get(name, 0) <= 0]
        if missing:
            raise CannotRun(f"{window}: no power for {missing}")
    if power_stamp(args) != os.path.basename(folder):
        raise CannotRun("a database changed during the run")
    breakdown(folder, {window: cells for window, (_, cells) in results.items()}, names, period_ns)
    ratio = 100.0 * totals["idle"] / totals["full"]
    verdict.expect(ratio <= IDLE_RATIO_LIMIT, f"idle over full load: {totals['idle'] * 1e3:.4g} / {totals['full'] * 1e3:.4g} mW "
                   f"= {ratio:.2f}% (at most {IDLE_RATIO_LIMIT:g}%), parasitics {' and '.join(sorted(kinds))}")
    return verdict


KINDS = {"clock_tree": "clock tree", "clock_gate": "clock gates", "register": "registers", "combinational": "combinational"}


def unit_of(original, kind):
    """Hierarchy of a cell's name before renaming, with the group index folded"""
    if kind == "clock_tree" and re.match(r"clk(buf|load)_", original):
        return "(CTS buffers)"
    parts = re.split(r"(?<!\\)/", original)
    if len(parts) == 1:
        return "(level glue)"
    return re.sub(r"\[\d+\]", "[*]", "/".join(parts[:-1]).replace("\\", ""))


def breakdown(folder, tables, names, period_ns):
    originals = {}
    for level, path in names.items():
        originals[level] = dict(line.rstrip("\n").split("\t", 1) for line in open(path) if "\t" in line)
    sums = {}
    for window, path in tables.items():
        kinds, units, nets = {}, {}, {}
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:4] != ["level", "cell", "master", "kind"]:
                raise CannotRun(f"unexpected cell table header in {os.path.relpath(path, ROOT)}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise CannotRun(f"unparsed line {number} of {os.path.relpath(path, ROOT)}")
                level, cell, master, kind, internal, switching, leakage, net, density, _ = fields
                internal, switching, leakage = float(internal), float(switching), float(leakage)
                local = cell.split("/", 1)[1] if level != "top" else cell
                original = originals["bgs_top" if level == "top" else "bgs_channel"].get(local, local)
                scope = "top" if level == "top" else "partition"
                key = (scope, kind)
                kinds.setdefault(key, [0.0, 0.0])
                kinds[key][0] += internal + switching
                kinds[key][1] += leakage
                unit = (scope, unit_of(original, kind))
                units[unit] = units.get(unit, 0.0) + internal + switching + leakage
                if net:
                    place = net if level == "top" else f"u_ch*/{net.split('/', 1)[1]}"
                    entry = nets.setdefault(place, [0.0, 0.0, master, kind, original])
                    entry[0] += switching + internal
                    entry[1] = max(entry[1], float(density) * period_ns * 1e-9)
        sums[window] = {"kinds": kinds, "units": units, "nets": nets}

    say("breakdown by cell kind, mW, full load / idle (dynamic is internal and switching; partitions summed over the four)")
    for scope in ("top", "partition"):
        for kind, label in KINDS.items():
            full, idle = (sums[window]["kinds"].get((scope, kind), [0.0, 0.0]) for window in ("full", "idle"))
            say(f"  {scope:9} {label:14} dynamic {full[0] * 1e3:8.4f} / {idle[0] * 1e3:8.4f}, "
                f"leakage {full[1] * 1e3:7.4f} / {idle[1] * 1e3:7.4f}")
    say("units with the most idle power, mW, full load / idle (partition units summed over the four)")
    idle_units = sums["idle"]["units"]
    for unit in sorted(idle_units, key=idle_units.get, reverse=True)[:12]:
        full = sums["full"]["units"].get(unit, 0.0)
        say(f"  {unit[0]:9} {unit[1]:40} {full * 1e3:8.4f} / {idle_units[unit] * 1e3:8.4f}")
    say("nets whose drivers take the most idle dynamic power, mW, full load / idle, and transitions per core_clk cycle when idle")
    idle_nets = sums["idle"]["nets"]
    for net in sorted(idle_nets, key=lambda name: idle_nets[name][0], reverse=True)[:15]:
        power, toggles, master, kind, original = idle_nets[net]
        full = sums["full"]["nets"].get(net, [0.0])[0]
        say(f"  {net:48} {KINDS[kind]:14} {master:24} {full * 1e3:7.4f} / {power * 1e3:7.4f} mW, {toggles:.3f}")
    out = os.path.join(folder, "breakdown.json")
    json.dump({window: {"kinds": {f"{scope} {kind}": value for (scope, kind), value in found["kinds"].items()},
                        "units": {f"{scope} {unit}": value for (scope, unit), value in found["units"].items()}}
               for window, found in sums.items()}, open(out, "w"), indent=1)
    say(f"breakdown written to {os.path.relpath(out, ROOT)}")


# Command line

def main():
    global THREADS
    parser = argparse.ArgumentParser(description="Block figures that sign-off does not judge")
    parser.add_argument("figure", choices=["power", "slvt", "utilization", "channels", "all"])
    parser.add_argument("--channel-odb", default="build/bgs_channel_eco/6_final.odb")
    parser.add_argument("--top-odb", default="build/bgs_top_eco/6_final.odb")
    parser.add_argument("--synth-odb", default="build/bgs_channel/1_synth.odb")
    parser.add_argument("--channel-edit", help="Tcl run on the channel database before it is surveyed")
    parser.add_argument("--top-edit", help="Tcl run on the top database before it is surveyed")
    parser.add_argument("--windows", help="file of NAME_ns = VALUE lines that replace the workload's windows")
    parser.add_argument("--top-saif", help="SAIF that replaces the counted activity of the top's own cells")
    parser.add_argument("--trace-config", help="Verilator configuration that replaces the one choosing what is dumped")
    parser.add_argument("--case", help="bad-input folder whose args.txt adds options")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when a figure fails its limit")
    parser.add_argument("--threads", type=int, default=THREADS, help="at most this many at once (default 3)")
    args = parser.parse_args()
    if args.case:
        extra = open(os.path.join(path_of(args.case), "args.txt")).read().split()
        args = parser.parse_args(sys.argv[1:] + extra)
        print(f"bad-input case {args.case}: {' '.join(extra)}")

    THREADS = max(1, min(args.threads, 3))
    figures = {"power": power, "slvt": slvt, "utilization": utilization, "channels": channels}
    chosen = list(figures) if args.figure == "all" else [args.figure]
    failed, broken = [], []
    for name in chosen:
        try:
            if figures[name](args).failures:
                failed.append(name)
        except CannotRun as error:
            print(f"FAIL  {name} cannot run: {error}", flush=True)
            broken.append(name)
        except Exception as error:
            print(f"FAIL  {name} crashed: {type(error).__name__}: {error}", flush=True)
            broken.append(name)

    print()
    if args.expect_fail:
        if broken:
            print(f"FAIL: {' '.join(broken)} could not run, so the bad input was not judged")
            return 1
        if len(failed) != len(chosen):
            print(f"FAIL: the bad input passed: {' '.join(sorted(set(chosen) - set(failed)))}")
            return 1
        print(f"PASS: the bad input failed as it must ({' '.join(failed)})")
        return 0
    if failed or broken:
        print(f"FAIL: {' '.join(failed + broken)}")
        return 1
    print(f"PASS: {' '.join(chosen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
