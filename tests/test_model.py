#!/usr/bin/env python3
"""Checks of the reference model and of the generated cases."""

import itertools
import os
import random
import sys
import traceback
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import nlf_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
LEGAL_CASES = ("workload", "close_pairs", "edge_cells", "edge_long_cutoff",
               "edge_full", "edge_rounding", "edge_sparse", "edge_dense",
               "full_dense")
REFUSED_CASES = ("refused_grid_small", "refused_grid_large", "refused_atoms",
                 "refused_cutoff", "refused_shift_low", "refused_shift_high",
                 "refused_shift_range", "refused_all")


def case_folder(name):
    folder = os.path.join(CASES, name)
    assert os.path.isdir(folder), f"missing case folder {folder}"
    return folder


# Rounding and saturation

def test_rne_ties():
    # v / 2 for v = 1, 3, 5, 7 and their negatives
    assert [model.rne(v, 1) for v in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert [model.rne(v, 1) for v in (-1, -3, -5, -7)] == [0, -2, -2, -4]
    # ties at the widths the block uses
    assert model.rne(0x8000, 16) == 0
    assert model.rne(0x18000, 16) == 2
    assert model.rne(-0x8000, 16) == 0
    assert model.rne(-0x18000, 16) == -2
    assert model.rne(0x80, 8) == 0
    assert model.rne(0x180, 8) == 2
    assert model.rne(-0x280, 8) == -2
    assert model.rne(0x4000, 15) == 0
    assert model.rne(0xC000, 15) == 2
    assert model.rne(-0xC000, 15) == -2
    # just off a tie
    assert model.rne(0x8001, 16) == 1
    assert model.rne(0x7FFF, 16) == 0
    assert model.rne(-0x8001, 16) == -1
    assert model.rne(-0x7FFF, 16) == 0


def test_rne_against_fractions():
    # round() of a Fraction rounds half to even
    for shift in (1, 2, 8, 15, 16):
        for value in range(-5 << shift, (5 << shift) + 1):
            assert model.rne(value, shift) == round(Fraction(value, 1 << shift)), \
                (value, shift)


def test_sat16():
    assert model.sat16(0) == 0
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(1 << 40) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768
    assert model.sat16(-(1 << 40)) == -32768


# Start checks

def test_refusal_boundaries():
    def causes(**changes):
        fields = dict(nx=3, ny=3, nz=3, atoms=1024, box=(16896,) * 3,
                      cutoff_sq=(1 << 28) - 1, seg_shift=22)
        fields.update(changes)
        return model.refusal_causes(model.Params(**fields))

    assert causes() == 0
    assert causes(nx=2) == model.CAUSE_GRID_SMALL
    assert causes(nz=2) == model.CAUSE_GRID_SMALL
    assert causes(nx=8, ny=8, nz=8) == 0
    assert causes(nx=3, ny=9, nz=19) == model.CAUSE_GRID_LARGE
    assert causes(atoms=1025) == model.CAUSE_ATOMS
    assert causes(cutoff_sq=1 << 28) == model.CAUSE_CUTOFF | model.CAUSE_SEG_SHIFT
    assert causes(cutoff_sq=64 << 16, seg_shift=16) == model.CAUSE_SEG_SHIFT
    assert causes(cutoff_sq=(64 << 16) - 1, seg_shift=16) == 0
    assert causes(cutoff_sq=0, seg_shift=15) == model.CAUSE_SEG_SHIFT
    assert causes(cutoff_sq=0, seg_shift=23) == model.CAUSE_SEG_SHIFT


# Walker

def test_offsets_form_a_half_shell():
    offsets = set(model.OFFSETS)
    assert len(offsets) == 13
    assert (0, 0, 0) not in offsets
    negatives = {tuple(-value for value in offset) for offset in offsets}
    assert not offsets & negatives
    everything = set(itertools.product((-1, 0, 1), repeat=3)) - {(0, 0, 0)}
    assert offsets | negatives == everything


def test_neighbor_wrap_and_shift():
    params = model.Params(3, 4, 5, 0, (1000, 2000, 3000), 0, 16)
    last = 2 + 3 * (3 + 4 * 4)
    assert model.neighbor(params, last, (1, 1, 1)) == (0, (1000, 2000, 3000))
    assert model.neighbor(params, 0, (-1, 1, 0)) == (2 + 3 * 1, (-1000, 0, 0))
    assert model.neighbor(params, 0, (-1, -1, 1)) == (2 + 3 * (3 + 4), (-1000, -2000, 0))
    assert model.neighbor(params, 4, (0, 0, 1)) == (4 + 12, (0, 0, 0))


def tiny_cells():
    """Three atoms in cell 0 and five in cell 13 of a 3 x 3 x 3 grid."""
    entries = [(0, 0)] * 27
    entries[0] = (0, 3)
    entries[13] = (3, 5)
    return model.Params(3, 3, 3, 8, (3000,) * 3, 0, 16), model.pack_cells(entries)


def test_group_counts_by_hand():
    params, cells = tiny_cells()
    # cell 0 reaches cell 13 through offset (1, 1, 1), and not back
    assert model.issue_counts(params, cells, 4) == (12, 2, 13)
    assert model.issue_counts(params, cells, 3)[0:2] == (13, 2)
    assert model.issue_counts(params, cells, 2)[0:2] == (17, 2)


def test_walker_order():
    params, cells = tiny_cells()
    reads = [(group.center, group.atoms, group.shift)
             for group in model.walk(params, cells, 4)]
    none = (0, 0, 0)
    assert reads[:7] == [
        (0, [], none),
        (0, [1, 2], none), (0, [3, 4, 5, 6], none), (0, [7], none),
        (1, [2], none), (1, [3, 4, 5, 6], none), (1, [7], none),
    ]
    assert reads[7:11] == [(2, [3, 4, 5, 6], none), (2, [7], none),
                           (3, [], none), (3, [4, 5, 6, 7], none)]
    assert reads[-1] == (6, [7], none)


def test_saturation_rule():
    cutoff = (1 << 28) - 1
    origin = (20000, 20000, 20000)
    assert model.pair_test(origin, (36383, 20000, 20000), (0, 0, 0), cutoff)
    assert model.pair_test(origin, (36384, 20000, 20000), (0, 0, 0), cutoff) is None
    assert model.pair_test(origin, (3617, 20000, 20000), (0, 0, 0), cutoff)
    assert model.pair_test(origin, (3616, 20000, 20000), (0, 0, 0), cutoff) is None
    # 20 A on one axis would pass a saturated compare
    assert model.pair_test(origin, (40480, 20000, 20000), (0, 0, 0), cutoff) is None
    assert model.pair_test(origin, origin, (0, 0, 0), 0) == ([0, 0, 0], 0)


def brute_force_pairs(params, positions):
    atoms = [model.unpack_atom(record) for record in positions]
    pairs = set()
    for (first, first_number), (second, second_number) in \
            itertools.combinations(atoms, 2):
        r2 = 0
        for axis in range(3):
            box = params.box[axis]
            delta = second[axis] - first[axis]
            delta = min((delta, delta - box, delta + box), key=abs)
            r2 += delta * delta
        if r2 <= params.cutoff_sq:
            pairs.add(frozenset((first_number, second_number)))
    return pairs


def test_walker_visits_every_pair_once():
    for name in LEGAL_CASES:
        case = model.load_case(case_folder(name))
        params = case.params
        found = [frozenset((survivor.center, survivor.neighbor))
                 for survivor in model.survivors(params, case.positions, case.cells)]
        expected = brute_force_pairs(params, case.positions)
        assert all(len(pair) == 2 for pair in found), f"{name}: an atom paired with itself"
        assert len(found) == len(set(found)), f"{name}: a pair seen twice"
        assert set(found) == expected, \
            f"{name}: {len(expected - set(found))} missed, " \
            f"{len(set(found) - expected)} extra"


def candidates(case):
    """Every candidate pair as (shift, difference, survives)."""
    params = case.params
    for group in model.walk(params, case.cells, 4):
        center, _ = model.unpack_atom(case.positions[group.center])
        for atom in group.atoms:
            other, _ = model.unpack_atom(case.positions[atom])
            difference = [other[axis] + group.shift[axis] - center[axis]
                          for axis in range(3)]
            survives = model.pair_test(center, other, group.shift,
                                       params.cutoff_sq) is not None
            yield group.shift, difference, survives


def test_edge_cases_hold_their_corners():
    case = model.load_case(case_folder("edge_cells"))
    params = case.params
    counts = [model.cell_entry(case.cells, cell)[1] for cell in range(params.cells())]
    assert 3 in (params.nx, params.ny, params.nz)
    assert any(counts[c] == 63 and counts[c + 1] == 0 for c in range(len(counts) - 1))
    assert counts.count(1) >= 3 and counts[-1] == 1
    coordinates = [model.unpack_atom(record)[0] for record in case.positions]
    for axis in range(3):
        assert min(position[axis] for position in coordinates) == 0
        assert max(position[axis] for position in coordinates) == params.box[axis] - 1
    survivors = [(shift, difference) for shift, difference, survives in candidates(case)
                 if survives]
    r2_values = {sum(value * value for value in difference) for _, difference in survivors}
    assert 0 in r2_values and params.cutoff_sq in r2_values
    rejected = {sum(value * value for value in difference)
                for _, difference, survives in candidates(case) if not survives}
    assert params.cutoff_sq + 1 in rejected
    for axis in range(3):
        assert any(shift[axis] > 0 for shift, _ in survivors)
    for axis in range(2):
        assert any(shift[axis] < 0 for shift, _ in survivors)
    assert any(all(shift) for shift, _ in survivors)

    case = model.load_case(case_folder("edge_long_cutoff"))
    assert case.params.cutoff_sq == (1 << 28) - 1
    false_survivor = False
    longest = 0
    for _, difference, survives in candidates(case):
        clamped = [min(abs(value), model.SATURATION - 1) for value in difference]
        if max(abs(value) for value in difference) >= model.SATURATION:
            assert not survives
            if sum(value * value for value in clamped) <= case.params.cutoff_sq:
                false_survivor = True
        elif survives:
            longest = max(longest, max(abs(value) for value in difference))
    assert false_survivor and longest == model.SATURATION - 1

    case = model.load_case(case_folder("edge_full"))
    assert case.params.cells() == model.MAX_CELLS
    assert case.params.atoms == len(case.positions) == model.MAX_ATOMS

    # Over 0.3 survivors a group with two lanes, survivors from the upper
    # rows of every bank, and cells in the upper rows of the cell table up to
    # the last
    case = model.load_case(case_folder("full_dense"))
    params = case.params
    assert params.cells() == model.MAX_CELLS
    assert params.atoms == len(case.positions) == model.MAX_ATOMS
    groups = 0
    survivors = 0
    upper_banks = set()
    for group in model.walk(params, case.cells, 2):
        center, _ = model.unpack_atom(case.positions[group.center])
        groups += 1
        for atom in group.atoms:
            other, _ = model.unpack_atom(case.positions[atom])
            if model.pair_test(center, other, group.shift, params.cutoff_sq):
                survivors += 1
                if atom >= model.MAX_ATOMS // 2:
                    upper_banks.add(atom % 4)
    assert 10 * survivors > 3 * groups
    assert upper_banks == {0, 1, 2, 3}
    upper_cells = [cell for cell in range(params.cells() // 2, params.cells())
                   if model.cell_entry(case.cells, cell)[1]]
    assert len(upper_cells) >= params.cells() // 4 and upper_cells[-1] == params.cells() - 1


# Edge record

def test_record_packing():
    record = model.pack_record(0x3FF, 0, 0, [0] * 6, [0] * 3, [0] * 5)
    assert record == 0x3FF
    assert model.pack_record(0, 0x3FF, 0, [0] * 6, [0] * 3, [0] * 5) == 0x3FF << 10
    assert model.pack_record(0, 0, 1, [0] * 6, [0] * 3, [0] * 5) == 1 << 20
    radial = [0, 0, 0, 0, 0, -1]
    assert model.pack_record(0, 0, 0, radial, [0] * 3, [0] * 5) == 0xFFFF << 101
    assert model.pack_record(0, 0, 0, [1] + [0] * 5, [0] * 3, [0] * 5) == 1 << 21
    assert model.pack_record(0, 0, 0, [0] * 6, [1, 0, 0], [0] * 5) == 1 << 117
    assert model.pack_record(0, 0, 0, [0] * 6, [0, 0, -32768], [0] * 5) == 1 << 164
    assert model.pack_record(0, 0, 0, [0] * 6, [0] * 3, [1, 0, 0, 0, 0]) == 1 << 165
    assert model.pack_record(0, 0, 0, [0] * 6, [0] * 3, [0, 0, 0, 0, -32768]) == 1 << 244

    generator = random.Random(17)
    for _ in range(200):
        fields = {
            "center": generator.randrange(1024),
            "neighbor": generator.randrange(1024),
            "first": generator.randrange(2),
            "radial": [generator.randint(-32768, 32767) for _ in range(6)],
            "l1": [generator.randint(-32768, 32767) for _ in range(3)],
            "l2": [generator.randint(-32768, 32767) for _ in range(5)],
        }
        record = model.pack_record(*fields.values())
        assert record < 1 << model.RECORD_BITS
        assert model.unpack_record(record) == fields


def test_l1_order_in_record():
    table = [model.pack_table_row([4096] + [0] * 6, [0] * 7)] * 64
    survivor = model.Survivor(5, 6, 1, [256, 512, 768], 1 << 20)
    edge = model.unpack_record(model.edge_record(survivor, table, 16))
    # 1/r of 1.0 in Q3.12 gives u = d << 4 in Q1.14
    assert edge["l1"] == [512 << 4, 768 << 4, 256 << 4]
    assert edge["l2"][0] == model.rne((256 << 4) * (512 << 4), 15)


# Case files

def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def test_case_files_format():
    widths = {"params.hex": 8, "positions.hex": 16, "cells.hex": 8,
              "table.hex": 64, "edges.hex": 62}
    for name in LEGAL_CASES + REFUSED_CASES:
        folder = case_folder(name)
        for file_name, width in widths.items():
            lines = read_lines(os.path.join(folder, file_name))
            assert lines[0].startswith("//") and "tests/gen_cases.py" in lines[0]
            for line in lines[1:]:
                assert len(line) == width, f"{name}/{file_name}: {line!r}"
                int(line, 16)
        case = model.load_case(folder)
        assert len(case.words) == 14 and case.words[13] == 0
        assert len(case.cells) == model.CELL_ROWS
        assert len(case.table) == model.TABLE_ROWS
        assert case.words[7] == len(case.positions)
        assert case.words[8] == len(case.edges)


def test_cases_match_model():
    for name in LEGAL_CASES + REFUSED_CASES:
        problems = model.check_case(model.load_case(case_folder(name)))
        assert not problems, f"{name}: {problems[0]}"


def test_refused_cases_have_no_edges():
    for name in REFUSED_CASES:
        case = model.load_case(case_folder(name))
        assert case.words[12] & model.STATUS_REFUSED
        assert case.words[12] >> 8
        assert not case.edges
    status = model.load_case(case_folder("refused_all")).words[12]
    assert status == model.STATUS_REFUSED | 0x1F00


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
