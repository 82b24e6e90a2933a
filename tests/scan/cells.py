#!/usr/bin/env python3
# Cell models for the shift simulation

import argparse
import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
SUFFIX = "_ASAP7_75t_"
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Every register and latch output changes 20 ps after its clock, while clock buffers, gates
# and multiplexers have no delay. Otherwise a zero-delay flop would race a flop whose clock
# passes a clock gate or an inverter and so arrives a few delta cycles later.
DELAY = "#0.020"

SEQUENTIAL = [
    (r"SDF([HL])x\d+", """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK)
    QN <= {delay} ~(SE ? SI : D);
endmodule
"""),
    (r"DFF([HL])QNx\d+", """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @({edge} CLK)
    QN <= {delay} ~D;
endmodule
"""),
    (r"DFF([HL])Qx\d+", """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @({edge} CLK)
    Q <= {delay} D;
endmodule
"""),
    (r"DFFASRHQNx1", """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= {delay} 1'b0;
    else if (!RESETN)
      QN <= {delay} 1'b1;
    else
      QN <= {delay} ~D;
endmodule
"""),
    (r"D([HL])Lx\d+", """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D)
    if ({open})
      Q <= {delay} D;
endmodule
"""),
    (r"ICGx\w+", """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""),
]


def fail(message):
    print(f"cells: FAIL {message}")
    sys.exit(1)


def masters_of(netlists):
    masters = set()
    modules = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    modules.add(line.split()[1].rstrip("("))
                    continue
                match = pattern.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
    return masters - modules


def kit_modules():
    """Module text of every kit cell by name, with the family it belongs to"""
    modules = {}
    files = sorted(glob.glob(os.path.join(KIT, "verilog/stdcell/*.v")))
    if not files:
        fail(f"no cell models under {KIT}/verilog/stdcell")
    for path in files:
        base = os.path.basename(path)
        if base == "dff.v":
            continue
        family = base.split("_")[1] if base.startswith("asap7sc7p5t_") else "PHYSICAL"
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules[match.group(1)] = (family, match.group(0))
    return modules


def sequential_model(base, name):
    for pattern, template in SEQUENTIAL:
        match = re.fullmatch(pattern, base)
        if match:
            edge = match.group(1) if match.groups() else "H"
            return template.format(name=name, delay=DELAY,
                                   edge="posedge" if edge == "H" else "negedge",
                                   open="CLK" if edge == "H" else "!CLK")
    return None


def liberty_functions(path, cells):
    """Logic attributes of each wanted cell, in file order"""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    cell = None
    group = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    group_pattern = re.compile(r'^\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)')
    attribute_pattern = re.compile(
        r'^\s*(function|next_state|clocked_on|enable|data_in|clear|preset|'
        r'clear_preset_var1|clear_preset_var2|state_function)\s*:\s*"?([^";]*)')
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1) if match.group(1) in cells else None
                if cell:
                    found[cell] = []
                continue
            if cell is None:
                continue
            match = group_pattern.match(line)
            if match:
                group = f"{match.group(1)}({match.group(2).strip()})"
                continue
            match = attribute_pattern.match(line)
            if match:
                found[cell].append((group, match.group(1), match.group(2).strip()))
    return found


def liberty_file(family, vt):
    pattern = os.path.join(KIT, "lib/NLDM", f"asap7sc7p5t_{family}_{VT_LIBRARY[vt]}_TT_nldm_*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        fail(f"no Liberty file matches {pattern}")
    return files[0]


def check_thresholds(used, modules):
    """The L and SL cells take the R models, so their Liberty functions must agree"""
    wanted = {}
    for base, vt in used:
        family = modules[base + SUFFIX + "R"][0]
        if vt == "R" or family == "PHYSICAL":
            continue
        wanted.setdefault(family, set()).add(base)
    checked = 0
    for family, bases in sorted(wanted.items()):
        reference = liberty_functions(liberty_file(family, "R"), {b + SUFFIX + "R" for b in bases})
        for vt in ("L", "SL"):
            names = {b + SUFFIX + vt for b, v in used if v == vt and b in bases}
            if not names:
                continue
            other = liberty_functions(liberty_file(family, vt), names)
            for name in sorted(names):
                base = name[: name.rindex(SUFFIX)]
                expected = reference.get(base + SUFFIX + "R")
                if expected is None or name not in other:
                    fail(f"{name} or its R twin is missing from the {family} Liberty")
                if not expected:
                    fail(f"{base}{SUFFIX}R has no logic function in the {family} Liberty")
                if other[name] != expected:
                    fail(f"{name} differs in function from {base}{SUFFIX}R")
                checked += 1
    print(f"cells: {checked} L and SL cells have the functions of their R twins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog file of other modules")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    defined = set()
    for path in options.model:
        with open(path) as source:
            defined.update(re.findall(r"^module\s+(\w+)", source.read(), re.M))
    masters = masters_of(options.netlists) - defined
    modules = kit_modules()

    # Sort the masters into kit models and own models
    used = set()
    unknown = []
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+)" + SUFFIX + r"(R|L|SL)", master)
        if not match or match.group(1) + SUFFIX + "R" not in modules:
            unknown.append(master)
            continue
        used.add((match.group(1), match.group(2)))
    if unknown:
        fail("no model for " + " ".join(unknown))

    # Write the library
    own = 0
    kit = 0
    missing = []
    with open(options.out, "w") as library:
        library.write("`timescale 1ns/1ps\n\n")
        for base, vt in sorted(used):
            name = base + SUFFIX + vt
            family, text = modules[base + SUFFIX + "R"]
            if family == "SEQ":
                model = sequential_model(base, name)
                if model is None:
                    missing.append(name)
                    continue
                library.write(model + "\n")
                own += 1
            else:
                header = re.sub(r"^module\s+\w+", f"module {name}", text, count=1)
                library.write("`celldefine\n" + header + "\n`endcelldefine\n\n")
                kit += 1
    if missing:
        fail("no own model for the sequential cells " + " ".join(missing))
    print(f"cells: {len(used)} masters, {kit} from the kit models, {own} own sequential models")

    check_thresholds(used, modules)
    print(f"cells: wrote {options.out}")


if __name__ == "__main__":
    main()
