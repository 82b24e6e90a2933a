#!/usr/bin/env python3
# Cell count by unit

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam", "integer", "genvar"}
STANDARD_CELL = re.compile(r"_ASAP7_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
FILL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class BadNetlist(Exception):
    pass


# Modules and their instances, from gate-level Verilog
def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    statement = []
    depth = 0
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        token = match.group()
        if kind == "escaped":
            token = token[1:]
        if kind == "word" and token == "endmodule":
            module = None
            statement = []
            continue
        if kind == "other" and depth == 0 and token == ";":
            if statement and statement[0] == ("word", "module"):
                if len(statement) < 2:
                    raise BadNetlist(f"{path}: module without a name")
                module = statement[1][1]
                modules[module] = []
            elif module is not None:
                instance = parse_instance(statement)
                if instance:
                    modules[module].append(instance)
            statement = []
            continue
        if kind == "other" and token in "({[":
            depth += 1
        elif kind == "other" and token in ")}]":
            depth -= 1
        statement.append((kind, token))
    return modules


# Master and name of an instance statement
def parse_instance(statement):
    if statement[0][0] not in ("word", "escaped") or statement[0][1] in DECLARATIONS:
        return None
    master = statement[0][1]
    index = 1
    if index < len(statement) and statement[index] == ("other", "#"):
        index += 1
        depth = 0
        while index < len(statement):
            token = statement[index][1]
            depth += token == "("
            depth -= token == ")"
            index += 1
            if depth == 0:
                break
    if index + 1 < len(statement) and statement[index][0] in ("word", "escaped") \
            and statement[index + 1] == ("other", "("):
        return master, statement[index][1]
    return None


# The one module that no other instantiates
def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise BadNetlist(f"no module {requested}")
        return requested
    used = {master for cells in modules.values() for master, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise BadNetlist(f"cannot tell the top module among {', '.join(tops) or 'none'}, give --top")
    return tops[0]


# Every leaf instance under the top, with its hierarchical name
def leaf_cells(modules, top):
    cells = []
    masters = {}
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for master, name in modules[module]:
            full = path + name
            masters[full] = master
            if master in modules:
                stack.append((master, full + "/"))
            else:
                cells.append((full, master))
    return cells, masters


# Longest prefix that holds a path
# A prefix matches only up to a hierarchy or scope boundary, so that u_obuf1 does not take the
# cells of u_obuf10.
def unit_of(path, prefixes):
    if path in prefixes:
        return path
    for index in range(len(path) - 1, 0, -1):
        if path[index] in "/." and path[:index] in prefixes:
            return path[:index]
    return None


# Expand ranges such as g_group[{0..3}].u_lane into one prefix per copy
def expand(argument):
    match = re.search(r"\{(\d+)\.\.(\d+)\}", argument)
    if not match:
        return [argument]
    first, last = int(match.group(1)), int(match.group(2))
    step = 1 if last >= first else -1
    return [expanded for value in range(first, last + step, step)
            for expanded in expand(argument[:match.start()] + str(value) + argument[match.end():])]


def simple_table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.rjust(width) if index else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def progress(message):
    print(f"unit cells: {message}", file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist by unit")
    parser.add_argument("netlist", help="gate-level Verilog, flat or hierarchical")
    parser.add_argument("prefixes", nargs="+", metavar="[UNIT=]PREFIX",
                        help="instance path of a unit copy, for example 'bgs_group=g_group[{0..3}].u_group'")
    parser.add_argument("--top", help="top module, if the netlist holds more than one")
    args = parser.parse_args()

    try:
        # Read the netlist
        if not os.path.isfile(args.netlist):
            raise BadNetlist(f"{args.netlist}: no such netlist")
        progress(f"reading {args.netlist} ({os.path.getsize(args.netlist) / 1e6:.1f} MB)")
        modules = read_modules(args.netlist)
        if not modules:
            raise BadNetlist(f"{args.netlist}: no module")
        top = find_top(modules, args.top)
        progress(f"{len(modules)} modules, top {top}")
        cells, masters = leaf_cells(modules, top)
        if not cells:
            raise BadNetlist(f"{args.netlist}: no cell instance under {top}")
        progress(f"{len(cells):,} cell instances under {top}")

        # Read the prefixes
        labels = {}
        for argument in [item for given in args.prefixes for item in expand(given)]:
            label, _, prefix = argument.rpartition("=")
            prefix = prefix.strip().lstrip("\\").rstrip("/")
            if prefix in labels:
                raise BadNetlist(f"prefix {prefix} given twice")
            if not label:
                label = re.sub(r"\$.*", "", masters.get(prefix, prefix)).lstrip("\\")
            labels[prefix] = label

        # Count each cell under its longest prefix
        progress(f"matching {len(labels)} prefixes")
        standard = dict.fromkeys(labels, 0)
        macros = dict.fromkeys(labels, 0)
        standard[None] = 0
        macros[None] = 0
        ties = 0
        fills = 0
        kinds = {}
        for path, master in cells:
            unit = unit_of(path, labels)
            if STANDARD_CELL.search(master):
                standard[unit] += 1
                ties += bool(TIE_CELL.match(master))
                fills += bool(FILL_CELL.match(master))
            else:
                macros[unit] += 1
                kinds[master] = kinds.get(master, 0) + 1
        unmatched = [prefix for prefix in labels if standard[prefix] + macros[prefix] == 0]
        if unmatched:
            raise BadNetlist(f"no cell matches the prefix {', '.join(unmatched)}")
    except (OSError, UnicodeDecodeError, BadNetlist) as error:
        print(f"unit cells: error: {error}", file=sys.stderr)
        return 1

    # Group the prefixes by unit
    units = {}
    for prefix, label in labels.items():
        units.setdefault(label, []).append(prefix)
    units[f"{top}, other"] = [None]
    body = []
    for label, members in units.items():
        counts = [standard[prefix] for prefix in members]
        each = f"{min(counts):,}" if min(counts) == max(counts) else f"{min(counts):,} to {max(counts):,}"
        body.append([label, str(len(members)), each, f"{sum(counts):,}",
                     f"{sum(macros[prefix] for prefix in members):,}"])
    print(f"Netlist {args.netlist}, top {top}")
    print(simple_table(["Unit", "Instances", "Standard cells each", "Standard cells", "Macros"], body))

    # Print the whole count and name the cells that are not standard cells
    total_standard = sum(standard.values())
    total_macros = sum(macros.values())
    print(f"Whole: {total_standard + total_macros:,} cell instances, {total_standard:,} standard cells "
          f"(tie cells {ties:,}, fillers, taps and decaps {fills:,}), macros and black boxes {total_macros:,}")
    for master, count in sorted(kinds.items()):
        print(f"  {master}: {count:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
