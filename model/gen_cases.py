"""Bench case generator"""

import argparse
import dataclasses
import random
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from bgs_model import (
    DESCRIPTOR_END,
    EXPECT_END,
    UNITS,
    WORDS,
    Activations,
    Block,
    Descriptor,
    descriptor_line,
    dram_row,
    is_refused,
    weight_hash,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
QUEUE_DEPTH = 12
IN_FLIGHT_PHASES = 9
SIZES = {1: 0, 2: 1, 4: 2, 8: 3}
SPECIAL_ELEMENTS = (-128, 127, -1, 0, 1)


@dataclass
class Case:
    name: str
    summary: str
    activations: Activations
    pushes: list = field(default_factory=list)
    reset_after: tuple = ()
    checked: tuple = (0,)
    error_mask: int = 0
    beats: list = field(default_factory=list)

    @property
    def phases(self):
        return sorted({phase for phase, _, _ in self.pushes})

    def rows(self, phase):
        return sum(1 for p, _, _ in self.pushes if p == phase)


# Data helpers

def random_activations(rng):
    elements = []
    for _ in range(8 * WORDS):
        if rng.random() < 0.125:
            elements.append(rng.choice(SPECIAL_ELEMENTS))
        else:
            elements.append(rng.randint(-128, 127))
    return Activations.from_elements(elements)


def make_row(rng, outputs, base=None, last=False, bank=None):
    words = 128 // outputs
    if base is None:
        base = rng.randrange(WORDS - words + 1)
    if bank is None:
        bank = rng.randrange(4)
    return Descriptor(row=rng.randrange(1 << 14), bank=bank, size=SIZES[outputs], base=base, last=last)


def unit_rows(rng, sets, alternate=False):
    rows = []
    for outputs, length in sets:
        for k in range(length):
            bank = len(rows) % 4 if alternate else None
            rows.append(make_row(rng, outputs, last=k == length - 1, bank=bank))
    return rows


def random_sets(rng, rows, sizes, longest):
    sets = []
    while rows:
        length = rng.randint(1, min(longest, rows))
        sets.append((rng.choice(sizes), length))
        rows -= length
    return sets


def steer_row(activations, unit, descriptor, sign):
    weights = dram_row(unit // 4, unit % 4, descriptor.bank, descriptor.row)
    for j in range(0, 1024, descriptor.outputs):
        value = 127 if sign * weights[j] >= 0 else -128
        activations.set_element(8 * descriptor.base + j // descriptor.outputs, value)


def round_robin(phase, per_unit):
    pushes = []
    depth = max(len(rows) for rows in per_unit.values())
    for k in range(depth):
        for unit in sorted(per_unit):
            if k < len(per_unit[unit]):
                pushes.append((phase, unit, per_unit[unit][k]))
    return pushes


# Bench tests

def build_workload(rng):
    case = Case("workload", "R = 8 on all units, 12 rows each on alternating banks, every row closes a set.",
                random_activations(rng))
    per_unit = {u: unit_rows(rng, [(8, 1)] * 12, alternate=True) for u in range(UNITS)}
    case.pushes = round_robin(0, per_unit)
    return case


def build_r4_rl16(rng):
    case = Case("r4_rl16", "R = 4 on all units, 8 rows each on alternating banks, sets of 2 rows.",
                random_activations(rng))
    per_unit = {u: unit_rows(rng, [(4, 2)] * 4, alternate=True) for u in range(UNITS)}
    case.pushes = round_robin(0, per_unit)
    return case


def build_mixed(rng):
    case = Case("mixed", "Sets of R = 8, 4, 2 and 1 on every unit, each unit in its own order. "
                "The R = 1 rows of units 0 and 9 have sums of several million.",
                random_activations(rng))
    lengths = {8: 2, 4: 2, 1: 1}
    per_unit = {}
    for u in range(UNITS):
        order = [8, 4, 2, 1][u % 4:] + [8, 4, 2, 1][:u % 4]
        if u >= 8:
            order.reverse()
        sets = [(outputs, lengths.get(outputs, 1 + u % 2)) for outputs in order]
        per_unit[u] = unit_rows(rng, sets)

    # Read one DRAM row twice in succession
    rows = per_unit[1]
    rows[1] = dataclasses.replace(rows[1], row=rows[0].row, bank=rows[0].bank)

    # Steer two R = 1 rows to large sums of either sign
    for unit, base, sign in ((0, 0, 1), (9, 896, -1)):
        rows = per_unit[unit]
        k = next(k for k, row in enumerate(rows) if row.outputs == 1)
        rows[k] = dataclasses.replace(rows[k], base=base)
        steer_row(case.activations, unit, rows[k], sign)

    case.pushes = round_robin(0, per_unit)
    return case


def build_slow_group(rng):
    case = Case("slow_group", "Group 0 of every channel runs R = 1, the other groups R = 8 on alternating banks. "
                "Unit 0 gets 12 descriptors, pushed first, to fill its ring. In phases 1 to 3 only unit 5 "
                "runs, 12 rows alternating between banks 0 and 1, then 8 rows on bank 1 and 4 rows on bank 0.",
                random_activations(rng), checked=(0, 1, 2, 3))
    per_unit = {}
    for u in range(UNITS):
        if u == 0:
            sets = [(1, 1), (1, 2), (1, 3), (1, 1), (1, 2), (1, 3)]
        elif u % 4 == 0:
            sets = [(1, 1), (1, 2)]
        else:
            sets = [(8, 1), (8, 2), (8, 1), (8, 2), (8, 2)]
        per_unit[u] = unit_rows(rng, sets, alternate=True)
    filled = per_unit.pop(0)
    case.pushes = [(0, 0, row) for row in filled] + round_robin(0, per_unit)

    # One group alone, alternating banks and then on one bank
    alternating = [make_row(rng, 8, last=k % 2 == 1, bank=k % 2) for k in range(12)]
    single = [make_row(rng, 4, last=True, bank=1) for _ in range(8)]
    case.pushes += [(1, 5, row) for row in alternating] + [(2, 5, row) for row in single]

    # One group alone on bank 0, each ACT held by tRP alone
    held = [make_row(rng, 4, last=True, bank=0) for _ in range(4)]
    case.pushes += [(3, 5, row) for row in held]
    return case


def build_core_reset(rng):
    case = Case("core_reset", "A core reset cuts phase 0, in which units 2, 7 and 12 end with a set open. "
                "A second reset cuts phase 2, whose rows are all on bank 0. Phase 3 starts every unit on "
                "bank 0. Phases 4 and 5 each fill unit 5 with rows 100 to 111 after a core reset pulse "
                "of one edge or less, R = 8 on banks 0 to 3 in turn, one row a set. Phases 1, 3, 4 and 5 "
                "are expected.", random_activations(rng), reset_after=(0, 2), checked=(1, 3, 4, 5))
    first = {}
    for u in range(UNITS):
        rows = unit_rows(rng, [(8, 3), (8, 3)])
        if u in (2, 7, 12):
            rows[-1] = dataclasses.replace(rows[-1], last=False)
        first[u] = rows
    second = {u: unit_rows(rng, random_sets(rng, rng.randint(2, 4), (8, 4), 2)) for u in range(UNITS)}
    case.pushes = round_robin(0, first) + round_robin(1, second)

    # Rows on bank 0, cut by a reset, then rows that start on bank 0
    cut = {u: [make_row(rng, 8, last=k % 2 == 1, bank=0) for k in range(6)] for u in range(UNITS)}
    after = {u: [make_row(rng, 8, last=True, bank=0), make_row(rng, 4, last=True, bank=1)] for u in range(UNITS)}
    case.pushes += round_robin(2, cut) + round_robin(3, after)

    # One unit filled to its 12 descriptors, once for each short pulse
    filled = [Descriptor(row=100 + k, bank=k % 4, size=SIZES[8], base=16 * k, last=True) for k in range(QUEUE_DEPTH)]
    case.pushes += [(phase, 5, row) for phase in (4, 5) for row in filled]
    return case


def build_cfg_reset(rng):
    case = Case("cfg_reset", "R = 8 and R = 4 sets of 1 to 3 rows, 10 rows per unit, all expected.",
                random_activations(rng))
    per_unit = {u: unit_rows(rng, random_sets(rng, 10, (8, 4), 3)) for u in range(UNITS)}
    case.pushes = round_robin(0, per_unit)
    return case


def build_refused(rng):
    case = Case("refused", "", random_activations(rng))
    per_unit = {}
    per_unit[0] = [
        make_row(rng, 8),
        make_row(rng, 8, base=1009, last=True),
        make_row(rng, 8, base=1008, last=True),
        make_row(rng, 4, base=993),
        make_row(rng, 4, base=992, last=True),
        make_row(rng, 8, last=True),
    ]
    per_unit[3] = [
        make_row(rng, 1, base=897, last=True),
        make_row(rng, 1, base=896, last=True),
        make_row(rng, 8, last=True),
    ]
    per_unit[6] = [
        make_row(rng, 2, base=961),
        make_row(rng, 2, base=960, last=True),
        make_row(rng, 8, base=1023, last=True),
        make_row(rng, 8, last=True),
    ]
    per_unit[9] = [
        make_row(rng, 8, base=1020, last=True),
        make_row(rng, 4, base=1000, last=True),
        make_row(rng, 4),
        make_row(rng, 4, last=True),
    ]
    per_unit[13] = [
        make_row(rng, 8),
        make_row(rng, 8, base=1015),
        make_row(rng, 8, last=True),
        make_row(rng, 1, base=1000, last=True),
        make_row(rng, 2, last=True),
    ]
    per_unit[15] = [
        make_row(rng, 4),
        make_row(rng, 4, base=1000, last=True),
        make_row(rng, 4, last=True),
        make_row(rng, 2, base=1000, last=True),
    ]
    for u in range(UNITS):
        if u not in per_unit:
            per_unit[u] = unit_rows(rng, random_sets(rng, 4, (8, 4), 2))
    case.pushes = round_robin(0, per_unit)
    refused = [(unit, row) for _, unit, row in case.pushes if is_refused(row)]
    units = sorted({unit for unit, _ in refused})
    names = ", ".join(str(u) for u in units[:-1]) + f" and {units[-1]}"
    case.summary = f"{len(refused)} descriptors on units {names} are refused, some of them carrying last."
    return case


def build_axi(rng):
    case = Case("axi", "Unit 5 gets 12 descriptors, pushed first, to fill its ring. "
                "Every other unit gets 2.", random_activations(rng))
    per_unit = {}
    for u in range(UNITS):
        if u == 5:
            continue
        per_unit[u] = unit_rows(rng, [(4, 2)] if u % 2 == 0 else [(8, 1), (8, 1)])
    filled = unit_rows(rng, [(8, 1)] * 12, alternate=True)
    case.pushes = [(0, 5, row) for row in filled] + round_robin(0, per_unit)
    return case


def build_res_stall(rng):
    case = Case("res_stall", "12 single-row sets per unit, R = 8 or R = 4. Phases 1 and 2 add 12 and 8 "
                "more, pushed while the stream is held, so every unit fills its 16 output slots.",
                random_activations(rng), checked=(0, 1, 2))
    per_unit = {u: unit_rows(rng, [(rng.choice((8, 4)), 1) for _ in range(12)]) for u in range(UNITS)}
    case.pushes = round_robin(0, per_unit)

    # Overfill the output slots
    for phase, count in ((1, 12), (2, 8)):
        per_unit = {u: unit_rows(rng, [(rng.choice((8, 4)), 1) for _ in range(count)], alternate=True)
                    for u in range(UNITS)}
        case.pushes += round_robin(phase, per_unit)
    return case


def build_contention(rng):
    case = Case("contention", "Every base is 2 mod 4, so every row starts in bank 2. Row 0 of all units "
                "shares one base, and later rows share a base within each group. In phase 1 group 0 of "
                "every channel has all its rows on bank 3, the other groups alternate banks.",
                random_activations(rng), checked=(0, 1))
    sets = [(8, 2), (8, 2), (4, 2), (4, 2)]
    shared = {}
    per_unit = {}
    for u in range(UNITS):
        rows = unit_rows(rng, sets)
        for k, row in enumerate(rows):
            key = (k, 0 if k == 0 else u % 4)
            if key not in shared:
                shared[key] = 4 * rng.randrange((WORDS - row.words - 2) // 4 + 1) + 2
            rows[k] = dataclasses.replace(row, base=shared[key])
        per_unit[u] = rows
    case.pushes = round_robin(0, per_unit)

    # One group per channel on a single bank
    per_unit = {}
    for u in range(UNITS):
        if u % 4 == 0:
            per_unit[u] = [make_row(rng, 8, last=True, bank=3) for _ in range(6)]
        else:
            per_unit[u] = unit_rows(rng, [(rng.choice((8, 4)), 1) for _ in range(6)], alternate=True)
    case.pushes += round_robin(1, per_unit)
    return case


def build_disable(rng):
    case = Case("disable", f"R = 8 and R = 4 sets of 1 or 2 rows, 8 rows per unit. In phases 1 to {IN_FLIGHT_PHASES} "
                "only unit 5 runs, two single-row R = 8 sets on bank 0 each.", random_activations(rng),
                checked=tuple(range(IN_FLIGHT_PHASES + 1)))
    per_unit = {u: unit_rows(rng, random_sets(rng, 8, (8, 4), 2)) for u in range(UNITS)}
    case.pushes = round_robin(0, per_unit)

    # Pairs of rows on one bank, the second activated while the first one's last burst is in flight
    for phase in range(1, IN_FLIGHT_PHASES + 1):
        case.pushes += [(phase, 5, make_row(rng, 8, last=True, bank=0)) for _ in range(2)]
    return case


def build_both_resets(rng):
    case = Case("both_resets", "Phase 0 finishes before the resets and phase 1 runs after them. "
                "Phase 2 is pushed during the recovery from a further core reset. All are expected.",
                random_activations(rng), reset_after=(0, 1), checked=(0, 1, 2))
    first = {u: unit_rows(rng, random_sets(rng, 3, (8, 4), 3)) for u in range(UNITS)}
    second = {u: unit_rows(rng, random_sets(rng, 4, (8, 4), 2)) for u in range(UNITS)}
    case.pushes = round_robin(0, first) + round_robin(1, second)
    third = {u: unit_rows(rng, [(8, 1), (4, 1)], alternate=True) for u in range(UNITS)}
    case.pushes += round_robin(2, third)
    return case


BUILDERS = [
    (build_workload, 101),
    (build_r4_rl16, 102),
    (build_mixed, 103),
    (build_slow_group, 104),
    (build_core_reset, 105),
    (build_cfg_reset, 106),
    (build_refused, 107),
    (build_axi, 108),
    (build_res_stall, 109),
    (build_contention, 110),
    (build_disable, 111),
    (build_both_resets, 112),
]


# Model run

def run_model(case):
    block = Block(case.activations)
    for phase in case.phases:
        for unit in range(UNITS):
            count = sum(1 for p, u, _ in case.pushes if p == phase and u == unit)
            if count > QUEUE_DEPTH:
                raise ValueError(f"{case.name}: unit {unit} gets {count} descriptors in phase {phase}")
        for p, unit, row in case.pushes:
            if p == phase:
                block.push(phase, unit, row)
        if phase in case.reset_after:
            block.reset_core()
        elif block.open_units():
            raise ValueError(f"{case.name}: units {block.open_units()} leave a set open in phase {phase}")
    case.error_mask = block.error_mask()
    case.beats = [b for b in block.beats if b.phase in case.checked]
    case.beats.sort(key=lambda b: (b.phase, b.unit))


def build_cases():
    cases = []
    for builder, seed in BUILDERS:
        case = builder(random.Random(seed))
        run_model(case)
        cases.append(case)
    return cases


# Writers

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "act.hex", [f"{word:016X}" for word in case.activations.words])
    write_lines(folder / "desc.hex", [descriptor_line(p, u, row) for p, u, row in case.pushes] + [DESCRIPTOR_END])
    write_lines(folder / "expect.hex", [beat.line() for beat in case.beats] + [EXPECT_END])


def weight_samples():
    rng = random.Random(100)
    samples = []
    for k in range(16):
        channel, group, bank = k // 4, k % 4, (k + k // 4) % 4
        samples.append((channel, group, bank, 0 if k % 2 else (1 << 14) - 1, 0 if k % 3 else 1023))
    while len(samples) < 64:
        samples.append((rng.randrange(4), rng.randrange(4), rng.randrange(4), rng.randrange(1 << 14),
                        rng.randrange(1024)))
    lines = []
    for channel, group, bank, row, index in samples:
        weight = weight_hash(channel, group, bank, row, index) & 0xFF
        value = channel << 38 | group << 36 | bank << 34 | row << 20 | index << 10 | weight
        lines.append(f"{value:010X}")
    return lines


def spoken_list(items):
    words = [str(item) for item in items]
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def readme(cases):
    rows = []
    for case in cases:
        phases = spoken_list(case.phases)
        checked = spoken_list(case.checked)
        rows.append(f"   * - ``{case.name}``\n"
                    f"     - {phases}\n"
                    f"     - {checked}\n"
                    f"     - {len(case.pushes)}\n"
                    f"     - {len(case.beats)}\n"
                    f"     - {case.summary}\n")
    refused = next(case for case in cases if case.name == "refused")
    return README.format(tests="".join(rows), error_mask=f"0x{refused.error_mask:04X}")


README = """\
Bench cases
===========

The files in the bench case folders below and ``weights_check.hex`` are generated by
``model/gen_cases.py`` from the reference model ``model/bgs_model.py``, and so is this
file. Do not edit them by hand. To regenerate them, run this from the repository root.

.. code-block:: sh

   python3 model/gen_cases.py

The generator uses fixed seeds, so the output changes only when the generator or the
model changes. To see whether the committed files are current, run it with ``--check``.
It regenerates into a temporary folder, names every file that differs and exits with 1.
Run ``python3 -m pytest model`` to test the model itself.

Files
-----

Every line is hexadecimal without a prefix, so ``$readmemh`` reads each file directly.
Each bench test has a folder ``<test>/`` with three files.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Line contents
   * - ``act.hex``
     - 1,024
     - activation word ``w`` on line ``w``, 16 digits, element ``8w+e`` in bits ``[8e+7:8e]``
   * - ``desc.hex``
     - one per push, in push order, then ``FFFFFFFFFF``
     - ``{{phase[3:0], unit[3:0], descriptor[31:0]}}``, 10 digits
   * - ``expect.hex``
     - one per result beat, then 35 digits of ``F``
     - ``{{phase[3:0], unit[3:0], 3'b000, last, data[127:0]}}``, 35 digits, sum ``i`` in
       ``data[32i+31:32i]``

The folder ``tests/cases/`` itself holds ``weights_check.hex``, 64 samples of the DRAM
weights, one a line, as ``{{c[1:0], g[1:0], bank[1:0], row[13:0], j[9:0], 2'b00,
weight[7:0]}}`` in 10 digits.

You push the descriptors of phase 0 first and those of a later phase when the test says.
The beats in ``expect.hex`` are sorted by phase and unit, and each unit's beats are in
the order in which the unit sends them. Compare each unit's beats in order. The order
between units is free.

Reference model
---------------

The model computes the result of every set exactly from the descriptors, the DRAM
weights and the activations, as the Bulkhead-BGS interface states in its sections
Descriptors and rows and Results. The DRAM holds no stored data. Byte ``j`` of row
``row`` in bank ``bank`` of bank group ``g`` of channel ``c`` is a hash of the 32-bit
value ``c << 30 | g << 28 | bank << 26 | row << 12 | j``. The hash multiplies by
``0x9E3779B1``, folds in the value shifted right by 15, multiplies by ``0x85EBCA77`` and
folds in the value shifted right by 13, all modulo 2\\ :sup:`32`. The weight is the low
byte, read as signed. Use ``weights_check.hex`` to check your own hash once.

Sum ``r`` of a set is the sum over its rows and over every ``j`` with ``j mod R = r`` of
``W[j] * A[8 base + j div R]``, wrapped to 32 bits. A unit refuses a descriptor when
``base + 128 / R > 1024``. A refused descriptor adds nothing and does not close the set,
even when it carries ``last``. With 48 staging elements no descriptor is refused for
staging. A core reset drops every open set. A set of R = 8 leaves as two beats, sums 0 to
3 and then sums 4 to 7 with ``last``. A smaller set leaves as one beat with ``last``, and
the sums from ``R`` up are zero.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Phases
     - Expected phases
     - Descriptors
     - Beats
     - Data
{tests}
In ``refused`` the expected ``ERROR[15:0]`` is ``{error_mask}``. In ``slow_group`` and
``axi`` the ring-filling unit's 12 descriptors come first in ``desc.hex``. Further pushes
that the ``axi`` test makes to a full ring or during reset are refused by the block, so
they are not in ``desc.hex``. Neither are rows 112 and 113, which ``core_reset`` pushes to
unit 5 after each of phases 4 and 5 and which the block refuses.
"""


# Generation and check

def generate(folder, quiet=False):
    cases = build_cases()
    written = []
    for case in cases:
        write_case(case, folder / case.name)
        written += [Path(case.name) / name for name in ("act.hex", "desc.hex", "expect.hex")]
        if not quiet:
            counts = ", ".join(f"phase {p} {case.rows(p)}" for p in case.phases)
            print(f"{case.name}: {len(case.pushes)} descriptors ({counts}), {len(case.beats)} beats")
    write_lines(folder / "weights_check.hex", weight_samples())
    (folder / "README.rst").write_text(readme(cases))
    written += [Path("weights_check.hex"), Path("README.rst")]
    return cases, written


def differences(reference, candidate, files, folders):
    differing = []
    for name in files:
        theirs = candidate / name
        if not theirs.is_file() or theirs.read_bytes() != (reference / name).read_bytes():
            differing.append(name)
    expected = set(files)
    for folder in folders:
        if (candidate / folder).is_dir():
            for path in sorted((candidate / folder).iterdir()):
                if path.relative_to(candidate) not in expected:
                    differing.append(path.relative_to(candidate))
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed files with fresh output")
    args = parser.parse_args()

    if not args.check:
        print(f"writing cases to {CASES.relative_to(ROOT)}")
        cases, written = generate(CASES)
        print(f"wrote {len(written)} files for {len(cases)} tests")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        print("regenerating cases into a temporary folder")
        cases, written = generate(fresh)
        differing = differences(fresh, CASES, written, [case.name for case in cases])
    for name in differing:
        print(f"differs: {CASES.relative_to(ROOT) / name}")
    if differing:
        print(f"check failed: {len(differing)} of {len(written)} files differ")
        return 1
    print(f"check passed: {len(written)} files match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
