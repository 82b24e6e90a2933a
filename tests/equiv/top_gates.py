#!/usr/bin/env python3
"""Top unit gates against the RTL before them"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BASE = "c56f793"
UNITS = ["bgs_obuf", "bgs_act_store", "bgs_cmdq", "bgs_drain", "bgs_regs"]

# PDR alone does not conclude on the activation store in 15 minutes. ABC's dprove first merges
# the registers that both sides share, and PDR then proves the reduced miter in about a minute.
REDUCED = {"bgs_act_store"}
SHARED = ["bgs_clock_gate", "bgs_clock_mux", "bgs_reset_sync", "bgs_sram_sp_256x64", "bgs_sram_tp_64x64",
          "bgs_sram_tp_32x46", "bgs_clkrst"]
MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"]

# SRAM pins that become compared outputs, by instance
SRAMS = {
    "bgs_obuf": {"u_buffer": "two_port"},
    "bgs_cmdq": {"u_queue": "two_port"},
    "bgs_act_store": {f"u_bank{bank}": "single_port" for bank in range(4)},
}
PINS = {
    "two_port": ["write_enable", "write_address", "write_data", "read_enable", "read_address"],
    "single_port": ["enable", "write_enable", "address", "write_data"],
}

# Outputs that the reader takes only with their valid bit
QUALIFIED = {"bgs_cmdq": {"desc_group": "desc_valid"}}

# With test_enable high every gate opens, and the activation store's held head words and issued
# rows then reach its read and column registers. In the netlist that only happens in scan shift,
# where the flops take their scan input, so the store is compared with test_enable low.
TEST_ENABLE_LOW = {"bgs_act_store"}

PORT = re.compile(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)")


def say(message):
    print(message, flush=True)


def ports_of(text, module):
    header = text[text.index(f"module {module}"):]
    return PORT.findall(header[:header.index(");")])


def unit_wrapper(side, module, ports, old_names, unit):
    """Wrapper with a start-up reset and the qualified outputs masked"""
    qualified = QUALIFIED.get(unit, {})
    lines = [f"module wrap_{side} ("]
    lines.append(",\n".join(f"  {direction} logic {width} {name}" for direction, width, name in ports))
    lines += [");", "", "  logic [1:0] startup = 2'b11;", ""]
    clock = "clk" if any(name == "clk" for _, _, name in ports) else "cfg_clk"
    lines += [f"  always_ff @(posedge {clock}) startup <= {{1'b0, startup[1]}};", ""]
    lines += [f"  logic {width} {name}_raw;" for _, width, name in ports if name in qualified]
    connections = []
    for _, _, name in ports:
        if name not in old_names:
            continue
        if name in ("reset", "cfg_reset"):
            connections.append(f".{name} ({name} || startup[0])")
        elif name == "test_enable" and unit in TEST_ENABLE_LOW:
            connections.append(".test_enable (1'b0)")
        elif name in qualified:
            connections.append(f".{name} ({name}_raw)")
        else:
            connections.append(f".{name} ({name})")
    lines.append(f"  {module} u (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += [f"  assign {name} = {valid} ? {name}_raw : '0;" for name, valid in qualified.items()]
    return "\n".join(lines + ["", "endmodule", ""])


def regs_wrapper(side, module, ports, old_names):
    """The register file behind the top's clock and reset block, in the functional mode"""
    inner = ("cfg_clk", "cfg_reset", "clk", "reset", "cfg_phase")
    outer = [(direction, width, name) for direction, width, name in ports if name not in inner]
    lines = [f"module wrap_{side} (",
             "  input logic core_clk,\n  input logic scan_clk,\n  input logic rst_n,\n  input logic cfg_rst_n,",
             ",\n".join(f"  {direction} logic {width} {name}" for direction, width, name in outer),
             ");", "",
             "  logic clk, cfg_clk, cfg_clk_out, cfg_phase, reset, cfg_reset, partition_rst_n;",
             "  logic [1:0] startup = 2'b11;",
             "  logic [1:0] loaded = 2'b00;", "",
             "  always_ff @(posedge core_clk) startup <= {1'b0, startup[1]};", "",
             "  bgs_clkrst u_clkrst (",
             "    .core_clk (core_clk), .scan_clk (scan_clk), .scan_mode (1'b0),",
             "    .rst_n (rst_n && !startup[0]), .cfg_rst_n (cfg_rst_n && !startup[0]),",
             "    .clk (clk), .cfg_clk (cfg_clk), .cfg_clk_out (cfg_clk_out), .cfg_phase (cfg_phase),",
             "    .reset (reset), .cfg_reset (cfg_reset), .partition_rst_n (partition_rst_n)",
             "  );", ""]

    # Compare the parameter copies once a core reset has loaded them, as at power-up
    lines.append("  always_ff @(posedge clk) loaded <= {loaded[0], loaded[0] || reset};")
    for _, width, name in ports:
        if name.startswith("par_"):
            lines += [f"  logic {width} {name}_raw;", f"  assign {name} = loaded[1] ? {name}_raw : '0;"]
    connections = [f".{name} ({name}_raw)" if name.startswith("par_") else f".{name} ({name})"
                   for _, _, name in ports if name in old_names]
    lines.append(f"  {module} u (\n    " + ",\n    ".join(connections) + "\n  );")
    return "\n".join(lines + ["", "endmodule", ""])


def prove(unit, base, rtl, folder, limit):
    os.makedirs(folder, exist_ok=True)

    # Take the unit before the gates under a name of its own
    old_text = subprocess.run(["git", "-C", ROOT, "show", f"{base}:rtl/{unit}.sv"], capture_output=True,
                              text=True, check=True).stdout
    old_text = re.sub(rf"\bmodule {unit}\b", f"module {unit}_old", old_text)
    with open(os.path.join(folder, f"{unit}_old.sv"), "w") as stream:
        stream.write(old_text)

    # Write both wrappers
    new_text = open(os.path.join(rtl, f"{unit}.sv")).read()
    ports = ports_of(new_text, unit)
    old_names = {name for _, _, name in ports_of(old_text, f"{unit}_old")}
    new_names = {name for _, _, name in ports}
    for side, module, names in (("old", f"{unit}_old", old_names), ("new", unit, new_names)):
        if unit == "bgs_regs":
            text = regs_wrapper(side, module, ports, names)
        else:
            text = unit_wrapper(side, module, ports, names, unit)
        with open(os.path.join(folder, f"wrap_{side}.sv"), "w") as stream:
            stream.write(text)

    # Cut the SRAMs out, expose their pins and build the miter
    sources = [os.path.join(rtl, f"{name}.sv") for name in SHARED + [unit]]
    sources += [os.path.join(folder, name) for name in (f"{unit}_old.sv", "wrap_old.sv", "wrap_new.sv")]
    models = " ".join(os.path.join(ROOT, "tb", "models", f"{name}.v") for name in MACROS)
    script = [f"read_verilog -lib {models}",
              f"read_slang {' '.join(sources)} --top wrap_old --top wrap_new",
              "proc",
              "memory"]
    for side in ("old", "new"):
        script.append(f"cd wrap_{side}")
        for instance, kind in SRAMS.get(unit, {}).items():
            script += [f"expose w:u.{instance}.{pin}" for pin in PINS[kind]]
        script += [f"delete {' '.join('t:' + name for name in MACROS)}",
                   "opt_clean",
                   "setundef -undriven -expose",
                   "cd .."]
    script += ["setundef -init -zero",
               "miter -equiv -flatten -make_assert wrap_old wrap_new miter",
               "hierarchy -top miter",
               "setundef -undriven -anyseq"]
    config = ["[options]", "mode prove", "multiclock on", f"timeout {60 if unit in REDUCED else limit}", "",
              "[engines]", "abc pdr", "", "[script]"] + script + ["", "[files]"] + sources
    with open(os.path.join(folder, "top_gates.sby"), "w") as stream:
        stream.write("\n".join(config) + "\n")

    run = subprocess.run(["sby", "-f", "top_gates.sby"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "sby.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    status = re.search(r"DONE \((\w+)", run.stdout)
    status = status.group(1) if status else "ERROR"
    if unit not in REDUCED or status != "TIMEOUT":
        return status

    # Reduce the miter, then prove what is left
    model = os.path.join(folder, "top_gates", "model")
    say(f"{unit}: reducing the miter with dprove")
    reduce = subprocess.run(["yosys-abc", "-c", "read_aiger design_aiger.aig; fold; dprove -v"], cwd=model,
                            capture_output=True, text=True, timeout=limit)
    with open(os.path.join(folder, "dprove.log"), "w") as stream:
        stream.write(reduce.stdout + reduce.stderr)
    if "Networks are equivalent" in reduce.stdout:
        return "PASS"
    if "UNDECIDED" not in reduce.stdout or not os.path.exists(os.path.join(model, "sm01.aig")):
        return "FAIL"
    say(f"{unit}: proving the reduced miter with pdr")
    final = subprocess.run(["yosys-abc", "-c", f"read_aiger sm01.aig; pdr -T {limit}"], cwd=model,
                           capture_output=True, text=True, timeout=limit + 60)
    with open(os.path.join(folder, "pdr.log"), "w") as stream:
        stream.write(final.stdout + final.stderr)
    return "PASS" if "Property proved" in final.stdout else "FAIL"


def main():
    parser = argparse.ArgumentParser(description="Prove that the top's unit gates leave each unit's ports unchanged")
    parser.add_argument("--base", default=BASE, help=f"revision of the RTL before the gates (default {BASE})")
    parser.add_argument("--unit", action="append", choices=UNITS, help="prove this unit only (repeatable)")
    parser.add_argument("--patch", help="prove on a copy of the RTL changed by this patch")
    parser.add_argument("--limit", type=int, default=1800, help="seconds for each unit (default 1800)")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.join(ROOT, "build", "equiv", "top_gates_patched" if args.patch else "top_gates")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Copy and patch the RTL if asked
    rtl = os.path.join(ROOT, "rtl")
    if args.patch:
        shutil.copytree(rtl, os.path.join(out, "tree", "rtl"))
        rtl = os.path.join(out, "tree", "rtl")
        say(f"applying {args.patch} to a copy of rtl/")
        with open(args.patch) as stream:
            if subprocess.run(["patch", "--batch", "--silent", "-p1", "-d", os.path.join(out, "tree")],
                              stdin=stream).returncode:
                say(f"top_gates FAIL: {args.patch} does not apply")
                return 1

    # Prove each unit
    results = {}
    for unit in args.unit or UNITS:
        start = time.time()
        say(f"{unit}: proving against {args.base}")
        results[unit] = prove(unit, args.base, rtl, os.path.join(out, unit), args.limit)
        say(f"{unit}: {results[unit]} in {time.time() - start:.0f} s, see {os.path.relpath(out, ROOT)}/{unit}")

    failed = [unit for unit, status in results.items() if status != "PASS"]
    if failed:
        say(f"top_gates FAIL: {' '.join(failed)}")
        return 1
    say(f"top_gates PASS: {len(results)} units equal to {args.base} at their ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
