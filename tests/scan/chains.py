#!/usr/bin/env python3
# Chain tables for the shift testbench

import argparse
import re
import sys


def fail(message):
    print(f"chains: FAIL {message}")
    sys.exit(1)


def verilog_name(name):
    """Escaped Verilog identifier of an instance named in the database"""
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != ["#", "chain", "element", "master", "root", "edge"]:
        fail(f"{path} does not start with the chain list header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, element, master, root, edge = fields
        members = chains.setdefault(int(chain), [])
        if edge == "lockup":
            if not re.match(r"D[HL]Lx", master) or not members or members[-1]["latch"]:
                fail(f"{path}:{number}: lockup latch {element} does not follow a flop")
            source = members[-1]
            # A lockup latch that opens while the root is high still holds the value of
            # the previous shift cycle when its falling-edge source has already moved on
            previous = master.startswith("DHL") and source["master"].startswith("SDFL")
            members.append({"name": element, "master": master, "latch": True,
                            "previous": previous})
        elif re.match(r"SDF[HL]x", master) and edge in ("rise", "fall"):
            members.append({"name": element, "master": master, "latch": False, "edge": edge})
        else:
            fail(f"{path}:{number}: unexpected element '{line}'")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} numbers its chains {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="FIRST:PREFIX:FILE, the scan port of the file's chain 0 and the "
                             "instance path of its block")
    options = parser.parse_args()

    # Place every file's chains at their scan ports
    ports = {}
    for spec in options.chains:
        first, prefix, path = spec.split(":", 2)
        for index, members in enumerate(read_chains(path)):
            port = int(first) + index
            if port in ports:
                fail(f"scan port {port} is given twice")
            ports[port] = (prefix, path, members)
    if sorted(ports) != list(range(len(ports))):
        fail(f"the chain lists cover scan ports {sorted(ports)}")

    flops = []
    latches = []
    lengths = []
    for port in range(len(ports)):
        prefix, path, members = ports[port]
        scope = "dut." + (prefix + "." if prefix else "")
        length = 0
        for member in members:
            reference = scope + verilog_name(member["name"])
            shown = (prefix + "/" if prefix else "") + re.sub(r"\\(.)", r"\1", member["name"])
            if member["latch"]:
                latches.append((port, length - 1, member["previous"], reference + ".Q", shown))
            else:
                flops.append((port, length, reference + ".QN", shown))
                length += 1
        falling = [m for m in members if not m["latch"] and m["edge"] == "fall"]
        rising_seen = False
        for member in members:
            if member["latch"]:
                continue
            if member["edge"] == "rise":
                rising_seen = True
            elif rising_seen:
                print(f"chains: note chain {port} has a falling-edge flop after a rising one")
                break
        lengths.append(length)
        print(f"chains: scan port {port:2d} {length:5d} flops ({len(falling)} falling-edge), "
              f"{sum(m['latch'] for m in members)} lockup latches, from {path}")

    # Write the tables and the task that reads every element
    with open(options.out, "w") as out:
        out.write("// Chain tables\n\n")
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int ELEMENTS = {len(flops)};\n")
        out.write(f"localparam int LATCHES = {max(len(latches), 1)};\n")
        out.write(f"localparam int LATCH_COUNT = {len(latches)};\n\n")
        out.write("int chain_length [CHAINS];\n")
        out.write("int chain_first [CHAINS];\n")
        out.write("string element_name [ELEMENTS];\n")
        out.write("logic element_value [ELEMENTS];\n")
        out.write("int latch_chain [LATCHES];\n")
        out.write("int latch_source [LATCHES];\n")
        out.write("bit latch_previous [LATCHES];\n")
        out.write("string latch_name [LATCHES];\n")
        out.write("logic latch_value [LATCHES];\n\n")

        out.write("task automatic load_tables;\n")
        first = 0
        for port, length in enumerate(lengths):
            out.write(f"  chain_length[{port}] = {length};\n")
            out.write(f"  chain_first[{port}] = {first};\n")
            first += length
        for index, (_, _, _, shown) in enumerate(flops):
            out.write(f'  element_name[{index}] = "{shown}";\n')
        for index, (port, source, previous, _, shown) in enumerate(latches):
            out.write(f"  latch_chain[{index}] = {port};\n")
            out.write(f"  latch_source[{index}] = {source};\n")
            out.write(f"  latch_previous[{index}] = {int(previous)};\n")
            out.write(f'  latch_name[{index}] = "{shown}";\n')
        out.write("endtask\n\n")

        out.write("task automatic read_elements;\n")
        for index, (_, _, reference, _) in enumerate(flops):
            out.write(f"  element_value[{index}] = {reference};\n")
        for index, (_, _, _, reference, _) in enumerate(latches):
            out.write(f"  latch_value[{index}] = {reference};\n")
        out.write("endtask\n")
    print(f"chains: {len(lengths)} chains, {len(flops)} flops, {len(latches)} lockup latches, "
          f"wrote {options.out}")


if __name__ == "__main__":
    main()
