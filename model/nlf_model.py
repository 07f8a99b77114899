#!/usr/bin/env python3
"""Bit-exact reference model of Exshaw-NLF."""

import argparse
import os
import sys
from dataclasses import dataclass

# Status bits
STATUS_DONE = 1 << 1
STATUS_REFUSED = 1 << 2
CAUSE_GRID_SMALL = 1 << 8
CAUSE_GRID_LARGE = 1 << 9
CAUSE_ATOMS = 1 << 10
CAUSE_CUTOFF = 1 << 11
CAUSE_SEG_SHIFT = 1 << 12

# Sizes
MAX_CELLS = 512
MAX_ATOMS = 1024
CELL_ROWS = 256
TABLE_ROWS = 64
CHANNELS = 7
SATURATION = 1 << 14
RECORD_BITS = 245

# Half-shell offsets in walker order
OFFSETS = (
    (1, 0, 0), (-1, 1, 0), (0, 1, 0), (1, 1, 0),
    (-1, -1, 1), (0, -1, 1), (1, -1, 1), (-1, 0, 1),
    (0, 0, 1), (1, 0, 1), (-1, 1, 1), (0, 1, 1),
    (1, 1, 1),
)


def rne(value, shift):
    """value / 2^shift rounded to nearest, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class Params:
    nx: int
    ny: int
    nz: int
    atoms: int
    box: tuple
    cutoff_sq: int
    seg_shift: int

    @classmethod
    def from_registers(cls, grid, atoms, box_x, box_y, box_z, cutoff_sq,
                       seg_shift):
        return cls(
            nx=grid & 0x3F,
            ny=(grid >> 8) & 0x3F,
            nz=(grid >> 16) & 0x3F,
            atoms=atoms & 0x7FF,
            box=(box_x & 0xFFFF, box_y & 0xFFFF, box_z & 0xFFFF),
            cutoff_sq=cutoff_sq & 0xFFFFFFFF,
            seg_shift=seg_shift & 0x1F,
        )

    def grid_register(self):
        return self.nx | (self.ny << 8) | (self.nz << 16)

    def cells(self):
        return self.nx * self.ny * self.nz


def refusal_causes(params):
    """Cause bits of STATUS for a start with these parameters, 0 if accepted."""
    causes = 0
    if min(params.nx, params.ny, params.nz) < 3:
        causes |= CAUSE_GRID_SMALL
    if params.cells() > MAX_CELLS:
        causes |= CAUSE_GRID_LARGE
    if params.atoms > MAX_ATOMS:
        causes |= CAUSE_ATOMS
    if params.cutoff_sq >= 1 << 28:
        causes |= CAUSE_CUTOFF
    if not 16 <= params.seg_shift <= 22:
        causes |= CAUSE_SEG_SHIFT
    elif params.cutoff_sq >= 64 << params.seg_shift:
        causes |= CAUSE_SEG_SHIFT
    return causes


# Atom records

def pack_atom(x, y, z, number, spare=0):
    return x | (y << 16) | (z << 32) | (number << 48) | (spare << 58)


def unpack_atom(record):
    position = (record & 0xFFFF, (record >> 16) & 0xFFFF,
                (record >> 32) & 0xFFFF)
    return position, (record >> 48) & 0x3FF


# Cell table

def pack_cells(entries):
    """Cell table rows from a list of (start, count), one per cell."""
    rows = [0] * CELL_ROWS
    for cell, (start, count) in enumerate(entries):
        half = start | (count << 10)
        rows[cell // 2] |= half << (16 * (cell % 2))
    return rows


def cell_entry(rows, cell):
    half = (rows[cell // 2] >> (16 * (cell % 2))) & 0xFFFF
    return half & 0x3FF, half >> 10


# Interpolation table

def pack_table_row(intercepts, slopes, spare=0):
    row = spare << 224
    for channel in range(CHANNELS):
        row |= (intercepts[channel] & 0xFFFF) << (32 * channel)
        row |= (slopes[channel] & 0xFFFF) << (32 * channel + 16)
    return row


def table_channel(row, channel):
    word = row >> (32 * channel)
    return signed(word, 16), signed(word >> 16, 16)


# Walker

@dataclass
class Group:
    """One bank read. An empty atom list is a masked center read."""
    center: int
    atoms: list
    shift: tuple


def neighbor(params, home, offset):
    """Neighbor cell index and box shift for one half-shell offset."""
    size = (params.nx, params.ny, params.nz)
    coordinate = (home % params.nx,
                  (home // params.nx) % params.ny,
                  home // (params.nx * params.ny))
    wrapped = []
    shift = []
    for axis in range(3):
        position = coordinate[axis] + offset[axis]
        if position == size[axis]:
            wrapped.append(0)
            shift.append(params.box[axis])
        elif position == -1:
            wrapped.append(size[axis] - 1)
            shift.append(-params.box[axis])
        else:
            wrapped.append(position)
            shift.append(0)
    index = wrapped[0] + params.nx * (wrapped[1] + params.ny * wrapped[2])
    return index, tuple(shift)


def walk(params, cell_rows, lanes):
    """Bank reads of a run in issue order."""
    no_shift = (0, 0, 0)
    homes = [c for c in range(params.cells()) if cell_entry(cell_rows, c)[1]]
    for home_number, home in enumerate(homes):
        start, count = cell_entry(cell_rows, home)
        end = start + count
        if home_number == 0:
            yield Group(start, [], no_shift)

        for center in range(start, end):
            for first in range(center + 1, end, lanes):
                yield Group(center, list(range(first, min(first + lanes, end))),
                            no_shift)

            for offset in OFFSETS:
                cell, shift = neighbor(params, home, offset)
                cell_start, cell_count = cell_entry(cell_rows, cell)
                cell_end = cell_start + cell_count
                for first in range(cell_start, cell_end, lanes):
                    yield Group(center,
                                list(range(first, min(first + lanes, cell_end))),
                                shift)

            last_center = center == end - 1
            if last_center and home_number < len(homes) - 1:
                yield Group(center + 1, [], no_shift)


def issue_counts(params, cell_rows, lanes):
    """ISSUED, masked center reads and the cycles from first to last issue."""
    issued = 0
    masked = 0
    first_issue = None
    last_issue = None
    for cycle, group in enumerate(walk(params, cell_rows, lanes)):
        if group.atoms:
            issued += 1
            if first_issue is None:
                first_issue = cycle
            last_issue = cycle
        else:
            masked += 1
    active = 0 if first_issue is None else last_issue - first_issue + 1
    return issued, masked, active


def pair_test(center_position, neighbor_position, shift, cutoff_sq):
    """Difference vector and r^2 of a surviving pair, None if rejected."""
    difference = [neighbor_position[axis] + shift[axis] - center_position[axis]
                  for axis in range(3)]
    if any(abs(component) >= SATURATION for component in difference):
        return None
    r2 = sum(component * component for component in difference)
    if r2 > cutoff_sq:
        return None
    return difference, r2


@dataclass
class Survivor:
    center: int
    neighbor: int
    first: int
    difference: list
    r2: int


def survivors(params, positions, cell_rows):
    """Survivor FIFO entries in order."""
    previous_center = None
    for group in walk(params, cell_rows, 4):
        center_position, center_number = unpack_atom(positions[group.center])
        for atom in group.atoms:
            neighbor_position, neighbor_number = unpack_atom(positions[atom])
            result = pair_test(center_position, neighbor_position, group.shift,
                               params.cutoff_sq)
            if result is None:
                continue
            first = int(group.center != previous_center)
            previous_center = group.center
            yield Survivor(center_number, neighbor_number, first, *result)


# Basis unit

def basis_terms(survivor, table_rows, seg_shift):
    """Every basis value of one edge, with the exact sums before rounding."""
    segment = survivor.r2 >> seg_shift
    fraction = (survivor.r2 >> (seg_shift - 16)) & 0xFFFF
    row = table_rows[segment]
    channels = [table_channel(row, channel) for channel in range(CHANNELS)]

    products = [slope * fraction for _, slope in channels]
    sums = [intercept + rne(product, 16)
            for (intercept, _), product in zip(channels, products)]
    values = [sat16(total) for total in sums]

    inverse_r = values[0]
    unit_products = [component * inverse_r for component in survivor.difference]
    ux, uy, uz = [sat16(rne(product, 8)) for product in unit_products]

    l2_sums = [
        ux * uy,
        uy * uz,
        2 * uz * uz - ux * ux - uy * uy,
        ux * uz,
        ux * ux - uy * uy,
    ]
    l2 = [sat16(rne(total, 15)) for total in l2_sums]

    return {
        "segment": segment,
        "fraction": fraction,
        "channel_products": products,
        "channel_sums": sums,
        "values": values,
        "unit_products": unit_products,
        "unit": (ux, uy, uz),
        "l2_sums": l2_sums,
        "l2": l2,
    }


# Edge record

def pack_record(center, neighbor_number, first, radial, l1, l2):
    record = center | (neighbor_number << 10) | (first << 20)
    for index, value in enumerate(radial):
        record |= (value & 0xFFFF) << (21 + 16 * index)
    for index, value in enumerate(l1):
        record |= (value & 0xFFFF) << (117 + 16 * index)
    for index, value in enumerate(l2):
        record |= (value & 0xFFFF) << (165 + 16 * index)
    return record


def unpack_record(record):
    field = lambda low: signed(record >> low, 16)
    return {
        "center": record & 0x3FF,
        "neighbor": (record >> 10) & 0x3FF,
        "first": (record >> 20) & 1,
        "radial": [field(21 + 16 * index) for index in range(6)],
        "l1": [field(117 + 16 * index) for index in range(3)],
        "l2": [field(165 + 16 * index) for index in range(5)],
    }


def edge_record(survivor, table_rows, seg_shift):
    terms = basis_terms(survivor, table_rows, seg_shift)
    ux, uy, uz = terms["unit"]
    return pack_record(survivor.center, survivor.neighbor, survivor.first,
                       terms["values"][1:], (uy, uz, ux), terms["l2"])


# Whole run

@dataclass
class Result:
    status: int
    edges: list
    issued: dict
    masked: int
    active: int


def run(params, positions, cell_rows, table_rows):
    """Outcome of one start: STATUS, edge records and the group counts."""
    causes = refusal_causes(params)
    if causes:
        return Result(STATUS_REFUSED | causes, [], {4: 0, 3: 0, 2: 0}, 0, 0)

    edges = [edge_record(survivor, table_rows, params.seg_shift)
             for survivor in survivors(params, positions, cell_rows)]
    issued = {lanes: issue_counts(params, cell_rows, lanes)[0]
              for lanes in (4, 3, 2)}
    _, masked, active = issue_counts(params, cell_rows, 4)
    return Result(STATUS_DONE, edges, issued, masked, active)


# Case folders

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


@dataclass
class Case:
    name: str
    words: list
    positions: list
    cells: list
    table: list
    edges: list

    @property
    def params(self):
        return Params.from_registers(*self.words[0:7])


def load_case(folder):
    read = lambda name: read_hex(os.path.join(folder, name))
    return Case(os.path.basename(os.path.normpath(folder)), read("params.hex"),
                read("positions.hex"), read("cells.hex"), read("table.hex"),
                read("edges.hex"))


def check_case(case):
    """Differences between a case folder and the model, as text lines."""
    result = run(case.params, case.positions, case.cells, case.table)
    expected = [len(case.positions), len(result.edges), result.issued[4],
                result.issued[3], result.issued[2], result.status, 0]
    problems = []
    for index, value in enumerate(expected, start=7):
        if case.words[index] != value:
            problems.append(f"params word {index}: file {case.words[index]:#x},"
                            f" model {value:#x}")
    if len(case.edges) != len(result.edges):
        problems.append(f"edges: file {len(case.edges)}, "
                        f"model {len(result.edges)}")
    for index, (found, wanted) in enumerate(zip(case.edges, result.edges)):
        if found != wanted:
            problems.append(f"edge {index}: file {found:062x}, "
                            f"model {wanted:062x}")
            break
    return problems


def main():
    parser = argparse.ArgumentParser(description="Exshaw-NLF reference model")
    parser.add_argument("case", help="case folder, e.g. tests/cases/workload")
    parser.add_argument("--edges", action="store_true",
                        help="print every edge, decoded")
    parser.add_argument("--check", action="store_true",
                        help="compare the folder's expected files with the model")
    arguments = parser.parse_args()

    case = load_case(arguments.case)
    params = case.params
    result = run(params, case.positions, case.cells, case.table)

    print(f"case {case.name}: status {result.status:#06x}, "
          f"{len(case.positions)} atoms, {len(result.edges)} edges")
    if result.status & STATUS_DONE:
        centers = sum(cell_entry(case.cells, cell)[1]
                      for cell in range(params.cells()))
        for lanes in (4, 3, 2):
            print(f"  LANES {lanes}: ISSUED {result.issued[lanes]}")
        issued = result.issued[4]
        print(f"  masked center reads {result.masked}, "
              f"{issued / centers:.1f} groups and "
              f"{len(result.edges) / centers:.1f} edges per center")
        print(f"  ideal issue share {100 * issued / (issued + result.masked):.2f}%"
              f" (ISSUED / (ISSUED + masked)), "
              f"{100 * issued / result.active:.2f}% (ISSUED / ACTIVE)")

    if arguments.edges:
        for record in result.edges:
            edge = unpack_record(record)
            print(f"{edge['center']:4d} {edge['neighbor']:4d} {edge['first']} "
                  f"radial {edge['radial']} l1 {edge['l1']} l2 {edge['l2']}")

    if arguments.check:
        problems = check_case(case)
        for line in problems:
            print(f"MISMATCH {line}")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
