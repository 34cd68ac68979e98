#!/usr/bin/env python3
"""Reference model self-tests."""

import dataclasses
import importlib.util
import itertools
import os
import random
import sys
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_PATH = os.path.join(ROOT, "model", "gpm_model.py")
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASES_PATH = os.path.join(CASES_DIR, "cases.memh")

verify = unittest.TestCase()
verify.maxDiff = None


def load_model(name="gpm_model"):
    """Load a fresh copy of the model, with its own tables and caches."""
    spec = importlib.util.spec_from_file_location(name, MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


def random_job(m, rng, width, height, candidates, group_counts, lambda_value, early_termination,
               noise=30):
    """Random candidates and a source near one hypothesis, so that costs spread."""
    header = m.Header(width, height, candidates, early_termination, len(group_counts),
                      lambda_value, rng.randrange(1 << 16))
    samples = 8 * header.rows
    predictions = [[rng.randrange(1 << 14) for _ in range(samples)] for _ in range(candidates)]
    groups = []
    for count in group_counts:
        cand_a, cand_b = rng.sample(range(candidates), 2)
        groups.append(m.Group(cand_a, cand_b, tuple(rng.randrange(64) for _ in range(count))))
    target = rng.choice(groups)
    mask = m.weight_mask(rng.choice(target.modes), width, height)
    source = [m.clip3(0, 1023, m.blend(a, b, w) + rng.randint(-noise, noise))
              for a, b, w in zip(predictions[target.cand_a], predictions[target.cand_b], mask)]
    return header, groups, predictions, source


def matrix_hadamard(block):
    """C = H * D * H by matrix products, straight from the definition."""
    h = [[(-1) ** bin(u & k).count("1") for k in range(8)] for u in range(8)]
    hd = [[sum(h[u][r] * block[r][k] for r in range(8)) for k in range(8)] for u in range(8)]
    return [[sum(hd[u][k] * h[k][v] for k in range(8)) for v in range(8)] for u in range(8)]


# Checks, each run on the model and on corrupted copies

def check_satd(m):
    # Take a ramp on the first line: every coefficient row equals its transform
    ramp = [[1, 2, 3, 4, 5, 6, 7, 8]] + [[0] * 8 for _ in range(7)]
    verify.assertEqual(m.hadamard8x8(ramp), [[36, -4, -8, 0, -16, 0, 0, 0]] * 8)
    verify.assertEqual(m.satd8(ramp), 128)

    # Take ones on the first line and column: 162 rounds up to 41
    corner = [[1] * 8] + [[1] + [0] * 7 for _ in range(7)]
    expected = [[15] + [7] * 7] + [[7] + [-1] * 7 for _ in range(7)]
    verify.assertEqual(m.hadamard8x8(corner), expected)
    verify.assertEqual(m.satd8(corner), 41)

    # Take the largest residual
    verify.assertEqual(m.satd8([[1023] * 8 for _ in range(8)]), 16368)
    verify.assertEqual(m.satd8([[0] * 8 for _ in range(8)]), 0)

    # Compare with the matrix definition on random blocks
    rng = random.Random(11)
    for _ in range(40):
        block = [[rng.randint(-1023, 1023) for _ in range(8)] for _ in range(8)]
        coefficients = matrix_hadamard(block)
        verify.assertEqual(m.hadamard8x8(block), coefficients)
        total = sum(abs(value) for line in coefficients for value in line)
        verify.assertEqual(m.satd8(block), (total + 2) >> 2)

    # Score a 16x8 CU whose second block carries the ramp residual
    source = [0] * 64 + [1, 2, 3, 4, 5, 6, 7, 8] + [0] * 56
    zero = [0] * 128
    verify.assertEqual(m.block_satds(zero, zero, source, [4] * 128), [0, 128])


def check_weights(m):
    # Check a few partition table entries
    verify.assertEqual(len(m.ANGLE_INDEX), 64)
    verify.assertEqual(len(m.DISTANCE_INDEX), 64)
    for mode, angle, distance in ((0, 0, 1), (18, 8, 1), (36, 16, 1), (63, 30, 3), (14, 5, 0)):
        verify.assertEqual((m.ANGLE_INDEX[mode], m.DISTANCE_INDEX[mode]), (angle, distance))

    # Check corners of a 16x8 CU, worked by hand from the formula
    corners = ((0, 0), (15, 0), (0, 7), (15, 7))
    for mode, expected in ((0, [0, 8, 0, 8]), (18, [8, 8, 0, 0]), (36, [0, 8, 0, 8])):
        verify.assertEqual([m.weight(mode, 16, 8, x, y) for x, y in corners], expected,
                           f"mode {mode}")

    # Check the ramps, which place the boundary of modes 0 and 36 apart
    verify.assertEqual([m.weight(0, 16, 8, x, 3) for x in range(16)],
                       [0, 0, 0, 0, 1, 3, 5, 7, 8, 8, 8, 8, 8, 8, 8, 8])
    verify.assertEqual([m.weight(36, 16, 8, x, 3) for x in range(16)],
                       [0, 0, 0, 0, 0, 0, 0, 0, 1, 3, 5, 7, 8, 8, 8, 8])
    verify.assertEqual([m.weight(18, 16, 8, 5, y) for y in range(8)], [8, 7, 5, 3, 1, 0, 0, 0])

    # Check a tall CU, where shiftHor is 0 for a slanted angle
    points = ((0, 0), (7, 0), (0, 15), (7, 15), (4, 8), (3, 8))
    verify.assertEqual([m.weight(10, 8, 16, x, y) for x, y in points], [8, 8, 0, 0, 4, 3])
    verify.assertEqual([m.weight(11, 8, 16, x, y) for x, y in points], [6, 8, 0, 0, 2, 1])

    # Check the row-order mask against the picture
    mask = m.weight_mask(36, 16, 8)
    verify.assertEqual(mask[64:72], tuple(m.weight(36, 16, 8, x, 0) for x in range(8, 16)))
    verify.assertEqual(mask[8:16], tuple(m.weight(36, 16, 8, x, 1) for x in range(8)))


# Modes whose angleIdx differs by 16 at the same distanceIdx, from the standard's table
OPPOSITE_MODES = (
    (0, 36), (1, 37), (3, 38), (4, 39), (5, 40), (7, 41), (8, 42), (9, 43), (11, 44),
    (12, 45), (13, 46), (15, 47), (16, 48), (17, 49), (18, 50), (19, 51), (21, 52),
    (22, 53), (23, 54), (25, 55), (26, 56), (27, 57), (29, 58), (30, 59), (31, 60),
    (33, 61), (34, 62), (35, 63),
)
CENTRE_MODES = (2, 6, 10, 14, 20, 24, 28, 32)


def check_symmetry(m):
    for width, height in m.valid_cu_sizes():
        def mirrored(x, y):
            return width - 1 - x, height - 1 - y

        # Turn the CU by 180 degrees: the opposite angle gives the same weightIdx
        for mode, opposite in OPPOSITE_MODES:
            for y in range(height):
                for x in range(width):
                    index, flip = m.weight_index(mode, width, height, x, y)
                    other_index, other_flip = m.weight_index(opposite, width, height,
                                                             *mirrored(x, y))
                    verify.assertEqual(other_index, index, f"modes {mode} {opposite}")
                    w = m.weight(mode, width, height, x, y)
                    other = m.weight(opposite, width, height, *mirrored(x, y))
                    if flip == other_flip:
                        verify.assertEqual(other, w)
                    elif index % 8 != 4:
                        verify.assertEqual(other + w, 8, f"modes {mode} {opposite}")
                    else:
                        verify.assertIn(other + w, (8, 9))

        # Split through the centre: mirrored samples complement each other
        for mode in CENTRE_MODES:
            for y in range(height):
                for x in range(width):
                    index, _ = m.weight_index(mode, width, height, x, y)
                    total = (m.weight(mode, width, height, x, y)
                             + m.weight(mode, width, height, *mirrored(x, y)))
                    verify.assertIn(total, (8,) if index % 8 != 4 else (8, 9), f"mode {mode}")


def check_blend(m):
    rng = random.Random(12)
    for _ in range(500):
        a = rng.randrange(1 << 14)
        b = rng.randrange(1 << 14)
        verify.assertEqual(m.blend(a, b, 8), min(1023, (a + 8) >> 4))
        verify.assertEqual(m.blend(a, b, 0), min(1023, (b + 8) >> 4))
        verify.assertEqual(m.blend(a, a, rng.randint(0, 8)), min(1023, (a + 8) >> 4))
    verify.assertEqual(m.blend(1000, 3000, 3), 141)
    verify.assertEqual(m.blend(16383, 0, 8), 1023)
    verify.assertEqual(m.blend(0, 16383, 8), 0)
    verify.assertEqual(m.blend(16383, 16383, 4), 1023)


# Bins of every ordered pair, worked by hand: row cand_a, columns cand_b ascending
HAND_BINS = {
    2: [[7], [7]],
    3: [[8, 8], [9, 9], [9, 9]],
    4: [[8, 9, 9], [9, 10, 10], [10, 11, 11], [10, 11, 11]],
    5: [[8, 9, 10, 10], [9, 10, 11, 11], [10, 11, 12, 12], [11, 12, 13, 13],
        [11, 12, 13, 13]],
    6: [[8, 9, 10, 11, 11], [9, 10, 11, 12, 12], [10, 11, 12, 13, 13],
        [11, 12, 13, 14, 14], [12, 13, 14, 15, 15], [12, 13, 14, 15, 15]],
}


def check_rate(m):
    for candidates, table in HAND_BINS.items():
        for cand_a, row in enumerate(table):
            others = [b for b in range(candidates) if b != cand_a]
            got = [m.index_bins(cand_a, cand_b, candidates) for cand_b in others]
            verify.assertEqual(got, row, f"N={candidates} cand_a={cand_a}")
            for cand_b, bins in zip(others, row):
                verify.assertEqual(m.rate(16, cand_a, cand_b, candidates), bins)
                verify.assertEqual(m.rate(0, cand_a, cand_b, candidates), 0)

    # Round lambda's four fraction bits
    verify.assertEqual(m.rate(1, 0, 1, 2), 0)
    verify.assertEqual(m.rate(1, 0, 1, 3), 1)
    verify.assertEqual(m.rate(8, 0, 1, 2), 4)
    verify.assertEqual(m.rate(0xFFFF, 4, 5, 6), 61439)


def check_ranking(m):
    rng = random.Random(13)

    # Tie equal costs by job order
    header, groups, predictions, source = random_job(m, rng, 16, 8, 3, [3, 4], 0, False)
    predictions[1] = list(predictions[0])
    groups = [m.Group(1, 0, (40, 3, 17)), m.Group(0, 1, (9, 22, 5, 60))]
    outcome = m.evaluate_job(header, groups, predictions, source)
    verify.assertEqual([(r.cand_a, r.cand_b, r.mode) for r in outcome.results],
                       [(1, 0, 40), (1, 0, 3), (1, 0, 17)])
    verify.assertEqual(len({r.cost for r in outcome.results}), 1)

    # Separate the same pairs by rate: (0, 1) has one bin fewer at N=3
    outcome = m.evaluate_job(dataclasses.replace(header, lambda_value=160), groups,
                             predictions, source)
    verify.assertEqual([(r.cand_a, r.cand_b, r.mode) for r in outcome.results],
                       [(0, 1, 9), (0, 1, 22), (0, 1, 5)])

    # Score a source equal to one hypothesis at its rate alone
    header, groups, predictions, source = random_job(m, rng, 32, 16, 4, [5, 3], 48, False)
    groups = [groups[0], m.Group(2, 0, (12, 40, 7))]
    mask = m.weight_mask(40, 32, 16)
    source = [m.blend(a, b, w) for a, b, w in zip(predictions[2], predictions[0], mask)]
    outcome = m.evaluate_job(header, groups, predictions, source)
    best = outcome.results[0]
    verify.assertEqual((best.cand_a, best.cand_b, best.mode), (2, 0, 40))
    verify.assertEqual(best.cost, m.rate(48, 2, 0, 4))
    verify.assertEqual([r.rank for r in outcome.results], [0, 1, 2])
    costs = [r.cost for r in outcome.results]
    verify.assertEqual(costs, sorted(costs))


def check_early_termination(m):
    rng = random.Random(14)
    sizes = [size for size in m.valid_cu_sizes() if size[0] * size[1] <= 1024]
    stopped_total = 0
    for trial in range(30):
        width, height = rng.choice(sizes)
        candidates = rng.randint(2, 6)
        counts = [rng.randint(1, 8) for _ in range(rng.randint(1, 5))]
        lambda_value = rng.choice((0, 16, 300, 0xFFFF))
        noise = rng.choice((0, 20, 200))
        header, groups, predictions, source = random_job(m, rng, width, height, candidates,
                                                         counts, lambda_value, True, noise)
        off = m.evaluate_job(dataclasses.replace(header, early_termination=False), groups,
                             predictions, source)
        verify.assertEqual(off.stopped, 0)
        lag_free = None
        for lanes in (1, 2, 4, 5):
            for lag in (0, 1, 3):
                on = m.evaluate_job(header, groups, predictions, source, lanes=lanes,
                                    lag_passes=lag)
                verify.assertEqual(on.results, off.results,
                                   f"trial {trial} lanes {lanes} lag {lag}")
                stopped = {h.order for h in on.hypotheses if h.stopped}
                if lag == 0:
                    lag_free = stopped
                    if lanes == 4:
                        stopped_total += len(stopped)
                else:
                    verify.assertLessEqual(stopped, lag_free)
                if width * height == 64:
                    verify.assertEqual(stopped, set())
    verify.assertGreater(stopped_total, 20, "too few stops to test early termination")


def check_packing(m):
    # Compare words worked out by hand
    header = m.Header(64, 64, 6, False, 16, 200, 0x1234)
    verify.assertEqual(m.pack_header(header), 0x4000123400C80F6F)
    group = m.Group(1, 4, (5, 63))
    verify.assertEqual(m.pack_group(group), 0x8061000000000FC5)
    verify.assertEqual(m.pack_prediction_row([0] * 7 + [0x3FFF], 5, 511, True),
                       0x1BFFFFFC << 96)
    verify.assertEqual(m.pack_source_row([1023, 0, 0, 0, 0, 0, 0, 1]), (1 << 70) | 0x3FF)
    result = m.Result(rank=2, cost=0x01234567, mode=33, cand_a=5, cand_b=2, empty=False,
                      error=True, tag=0xBEEF)
    verify.assertEqual(m.pack_result(result), 0xBEEFA56101234567)
    verify.assertEqual(m.pack_result(m.Result(rank=1, tag=7)), 0x00075000FFFFFFFF)
    verify.assertEqual(m.unpack_result(0xBEEFA56101234567), result)

    # Round-trip random beats, with reserved bits set
    rng = random.Random(15)
    for _ in range(300):
        header = m.Header(rng.choice((8, 16, 32, 64)), rng.choice((8, 16, 32, 64)),
                          rng.randint(0, 7), bool(rng.getrandbits(1)), rng.randint(1, 32),
                          rng.randrange(1 << 16), rng.randrange(1 << 16))
        word = m.pack_header(header)
        verify.assertEqual(m.beat_type(word), m.HEADER_TYPE)
        verify.assertEqual(m.unpack_header(word), header)
        verify.assertEqual(m.unpack_header(word | m.HEADER_RESERVED_BITS), header)

        modes = tuple(rng.randrange(64) for _ in range(rng.randint(1, 8)))
        group = m.Group(rng.randrange(8), rng.randrange(8), modes, rng.randrange(4))
        filler = [rng.randrange(64) for _ in range(8)]
        word = m.pack_group(group, filler) | m.GROUP_RESERVED_BITS
        verify.assertEqual(m.unpack_group(word), group)

        samples = [rng.randrange(1 << 14) for _ in range(8)]
        cand, row, last = rng.randrange(8), rng.randrange(512), bool(rng.getrandbits(1))
        word = m.pack_prediction_row(samples, cand, row, last) | m.TAG_RESERVED_BITS
        verify.assertEqual(m.unpack_prediction_row(word), (samples, cand, row, last))

        samples = [rng.randrange(1 << 10) for _ in range(8)]
        word = m.pack_source_row(samples)
        verify.assertLess(word, 1 << 80)
        verify.assertEqual(m.unpack_source_row(word), samples)

        result = m.Result(rng.randrange(3), rng.randrange(1 << 32), rng.randrange(64),
                          rng.randrange(8), rng.randrange(8), bool(rng.getrandbits(1)),
                          bool(rng.getrandbits(1)), rng.randrange(1 << 16))
        verify.assertEqual(m.unpack_result(m.pack_result(result)), result)

    # Map a row to its 8x8 block in raster order
    verify.assertEqual(m.row_origin(32, 16, 0), (0, 0))
    verify.assertEqual(m.row_origin(32, 16, 15), (8, 7))
    verify.assertEqual(m.row_origin(32, 16, 33), (0, 9))
    picture = [[16 * y + x for x in range(32)] for y in range(16)]
    verify.assertEqual(m.rows_to_picture(32, 16, m.picture_to_rows(32, 16, picture)), picture)


def stream_words(m, header, groups, predictions, source):
    return ([m.pack_header(header)] + [m.pack_group(g) for g in groups],
            m.job_prediction_words(header, predictions), m.job_source_words(source))


def check_errors(m):
    rng = random.Random(16)
    header, _, predictions, source = random_job(m, rng, 16, 16, 4, [3, 2], 64, True)
    groups = [m.Group(0, 2, (33, 4, 58)), m.Group(3, 1, (12, 50))]

    # Reject headers with a bad count or aspect
    for bad in (dataclasses.replace(header, candidates=count) for count in (0, 1, 7)):
        outcome = m.evaluate_job(bad, groups, predictions, source)
        verify.assertEqual(outcome.errors, m.ERROR_HEADER)
        verify.assertEqual(outcome.hypotheses, [])
        verify.assertTrue(all(r.empty and r.error for r in outcome.results))
    for width, height in ((8, 64), (64, 8)):
        bad = dataclasses.replace(header, width=width, height=height)
        outcome = m.evaluate_job(bad, groups, [[0] * 512] * 4, [0] * 512)
        verify.assertEqual(outcome.errors, m.ERROR_HEADER)
        verify.assertEqual([pack for pack in map(m.pack_result, outcome.results)],
                           [m.pack_result(m.Result(rank, error=True, tag=header.tag))
                            for rank in range(3)])

    # Skip invalid groups and score the rest
    clean = m.evaluate_job(header, groups, predictions, source)
    verify.assertFalse(clean.error)
    invalid = [m.Group(2, 2, (1, 2)), m.Group(1, 4, (3,)), m.Group(0, 1, (7,), 0b11),
               m.Group(5, 0, (9,))]
    outcome = m.evaluate_job(dataclasses.replace(header, groups=6), invalid[:2] + groups
                             + invalid[2:], predictions, source)
    verify.assertEqual(outcome.errors, m.ERROR_GROUP)
    verify.assertEqual(len(outcome.hypotheses), len(clean.hypotheses))
    verify.assertEqual([dataclasses.replace(r, error=False) for r in outcome.results],
                       clean.results)
    verify.assertTrue(all(r.error for r in outcome.results))

    # Leave every rank empty when every group is invalid
    outcome = m.evaluate_job(dataclasses.replace(header, groups=4), invalid, predictions,
                             source)
    verify.assertTrue(all(r.empty and r.error and r.cost == m.EMPTY_COST
                          for r in outcome.results))

    # Leave rank 2 empty with two hypotheses, without an error
    outcome = m.evaluate_job(dataclasses.replace(header, groups=1), [groups[1]], predictions,
                             source)
    verify.assertEqual([r.empty for r in outcome.results], [False, False, True])
    verify.assertFalse(any(r.error for r in outcome.results))

    # Discard a stray beat before a header
    jobs, rows, sources = stream_words(m, header, groups, predictions, source)
    array = m.GpmArray()
    outcomes = array.run([m.pack_group(groups[0])] + jobs, rows, sources)
    verify.assertEqual(len(outcomes), 1)
    verify.assertEqual(outcomes[0].results, clean.results)
    verify.assertEqual(array.err_status, m.ERROR_BEAT_TYPE)
    verify.assertEqual(array.counters["CNT_JOB_ERRORS"], 0)

    # Take every group beat counted by the header, a header-type beat included
    array = m.GpmArray()
    outcomes = array.run([jobs[0], m.pack_header(header), jobs[2]], rows, sources)
    verify.assertEqual(array.err_status, m.ERROR_GROUP)
    verify.assertEqual(len(outcomes[0].hypotheses), len(groups[1].modes))

    # Discard rows of an unloaded candidate, a row beyond R and a row after last
    garbage = m.pack_prediction_row([1] * 8, 0, 3, False)
    damaged = (rows[:5] + [m.pack_prediction_row([9] * 8, 5, 0, True),
                           m.pack_prediction_row([9] * 8, 0, 32, False)]
               + rows[5:34] + [garbage] + rows[34:])
    array = m.GpmArray()
    outcomes = array.run(jobs, damaged, sources)
    verify.assertEqual(array.err_status, m.ERROR_ROW)
    verify.assertEqual([dataclasses.replace(r, error=False) for r in outcomes[0].results],
                       clean.results)
    verify.assertTrue(outcomes[0].error)
    verify.assertEqual(array.counters["CNT_JOB_ERRORS"], 1)

    # End a load on a discarded row's last mark
    early_end = rows[:5] + [m.pack_prediction_row([9] * 8, 0, 32, True)] + rows[header.rows:]
    array = m.GpmArray()
    outcomes = array.run(jobs + jobs, rows + early_end, sources + sources)
    verify.assertEqual(array.err_status, m.ERROR_ROW | m.ERROR_ROW_COUNT)
    verify.assertEqual(len(outcomes), 2)
    verify.assertTrue(outcomes[1].error)

    # Keep the later of two rows and flag the count
    duplicate = rows[:3] + [m.pack_prediction_row([7] * 8, 0, 3, False)] + rows[3:]
    array = m.GpmArray()
    outcomes = array.run(jobs, duplicate, sources)
    verify.assertEqual(array.err_status, m.ERROR_ROW_COUNT)
    verify.assertEqual([dataclasses.replace(r, error=False) for r in outcomes[0].results],
                       clean.results)

    # Read stale rows after a short load, and refuse rows never written
    short = rows[:30] + [rows[31]] + rows[32:]
    array = m.GpmArray()
    outcomes = array.run(jobs + jobs, rows + short, sources + sources)
    verify.assertEqual(outcomes[1].errors, m.ERROR_ROW_COUNT)
    verify.assertEqual([dataclasses.replace(r, error=False) for r in outcomes[1].results],
                       clean.results)
    fresh = m.GpmArray()
    with verify.assertRaises(m.StaleRowError):
        fresh.run(jobs, short, sources)

    # Load six candidates for N = 7 and keep the next job in step
    wide = dataclasses.replace(header, candidates=7)
    six = predictions + predictions[:2]
    bad_jobs, bad_rows, _ = stream_words(m, wide, groups, six, source)
    array = m.GpmArray()
    outcomes = array.run(bad_jobs + jobs, bad_rows + rows, sources + sources)
    verify.assertEqual(len(bad_rows), 6 * header.rows)
    verify.assertEqual(len(outcomes), 2)
    verify.assertTrue(all(r.empty and r.error for r in outcomes[0].results))
    verify.assertEqual(outcomes[1].results, clean.results)
    verify.assertEqual(array.err_status, m.ERROR_HEADER)


def clear_sweep(m, prime, new_error, mask, write_edge=20, offsets=range(-3, 5)):
    """Reads at the write's edge, the next AXI edge and late, for each error edge."""
    outcomes = []
    for offset in offsets:
        registers = m.ErrorRegisters()
        registers.run_to(4, {1: prime})
        verify.assertEqual(registers.read("ERR_STATUS"), prime)
        errors = {write_edge + offset: new_error}
        registers.run_to(write_edge, errors)
        same = registers.step(errors=errors.get(write_edge, 0), write=mask, reads=("STATUS",))
        registers.run_to(write_edge + 2, errors)
        next_edge = registers.step(errors=errors.get(write_edge + 2, 0), reads=("STATUS", "ERR_STATUS"))
        registers.run_to(write_edge + 40, errors)
        late = registers.step(reads=("STATUS", "ERR_STATUS"))
        outcomes.append((offset, same["STATUS"] >> 4 & 1, next_edge["STATUS"] >> 4 & 1,
                         next_edge["ERR_STATUS"], late["STATUS"] >> 4 & 1, late["ERR_STATUS"]))
    return outcomes


def check_registers(m):
    registers = m.ErrorRegisters()
    verify.assertEqual(m.ID_VALUE, 0x47504D04)
    verify.assertEqual(registers.read("ID"), 0x47504D04)
    verify.assertEqual(registers.read("STATUS"), 0)

    # Set bit 4 from each error bit alone, and never in reset
    for bit in range(5):
        verify.assertEqual(m.status_value(1 << bit), m.STATUS_ERRORS_PENDING, f"error bit {bit}")
        verify.assertEqual(m.status_value(1 << bit, core_in_reset=True), m.STATUS_CORE_RESET)
    verify.assertEqual(m.status_value(0, loading=True, result_waiting=True), 0x5)
    verify.assertEqual(m.status_value(0x1F, evaluating=True), 0x12)
    verify.assertEqual(m.STATUS_ERRORS_PENDING, 1 << 4)

    # Sample at the accepting edge: an error set at edge 5 shows at edge 6
    registers.run_to(4)
    verify.assertEqual(registers.step(errors=m.ERROR_ROW, reads=("STATUS",)), {"STATUS": 0})
    verify.assertEqual(registers.step(), {})
    verify.assertEqual(registers.step(reads=("STATUS", "ERR_STATUS")),
                       {"STATUS": m.STATUS_ERRORS_PENDING, "ERR_STATUS": m.ERROR_ROW})
    with verify.assertRaises(ValueError):
        registers.step(reads=("STATUS",))

    # Clear the last set bit: bit 4 is read set at the write's edge and clear at the next
    quiet = clear_sweep(m, m.ERROR_ROW, 0, m.ERROR_ROW, offsets=[0])
    verify.assertEqual(quiet, [(0, 1, 0, 0, 0, 0)])
    quiet = clear_sweep(m, m.ERROR_ROW, 0, m.ERROR_ROW | m.ERROR_GROUP, offsets=[0])
    verify.assertEqual(quiet, [(0, 1, 0, 0, 0, 0)])

    # Leave set bits that the mask does not name
    kept = clear_sweep(m, m.ERROR_ROW | m.ERROR_HEADER, 0, m.ERROR_ROW, offsets=[0])
    verify.assertEqual(kept, [(0, 1, 1, m.ERROR_HEADER, 1, m.ERROR_HEADER)])

    # Meet the clear with a new error of the same bit, edge by edge. Errors up
    # to W are cleared at W + 1, the error at W + 1 wins over the clear and is
    # seen at W + 2, and every error from W + 2 on stays set.
    same_bit = clear_sweep(m, m.ERROR_BEAT_TYPE, m.ERROR_BEAT_TYPE, 0x1F)
    verify.assertEqual([outcome[1:] for outcome in same_bit],
                       [(1, 0, 0, 0, 0)] * 4 + [(1, 1, m.ERROR_BEAT_TYPE, 1, m.ERROR_BEAT_TYPE)]
                       + [(1, 0, 0, 1, m.ERROR_BEAT_TYPE)] * 3)

    # Meet a clear of bit 0 with a new error of bit 1. A mask of bit 0 alone
    # leaves bit 1 and bit 4 set; a mask of all bits acts on bit 1 as on bit 0.
    other_bit = clear_sweep(m, m.ERROR_BEAT_TYPE, m.ERROR_HEADER, m.ERROR_BEAT_TYPE)
    verify.assertEqual([outcome[1:] for outcome in other_bit],
                       [(1, 1, m.ERROR_HEADER, 1, m.ERROR_HEADER)] * 5
                       + [(1, 0, 0, 1, m.ERROR_HEADER)] * 3)
    other_bit = clear_sweep(m, m.ERROR_BEAT_TYPE, m.ERROR_HEADER, 0x1F)
    verify.assertEqual([outcome[1:] for outcome in other_bit],
                       [(1, 0, 0, 0, 0)] * 4 + [(1, 1, m.ERROR_HEADER, 1, m.ERROR_HEADER)]
                       + [(1, 0, 0, 1, m.ERROR_HEADER)] * 3)

    # Read an error of the second core edge one AXI edge later
    registers = m.ErrorRegisters()
    registers.run_to(20, {3: m.ERROR_ROW})
    registers.step(write=m.ERROR_ROW)
    registers.run_to(22)
    verify.assertEqual(registers.step(errors=m.ERROR_ROW, reads=("ERR_STATUS",)), {"ERR_STATUS": 0})
    registers.step()
    verify.assertEqual(registers.step(reads=("STATUS", "ERR_STATUS")),
                       {"STATUS": m.STATUS_ERRORS_PENDING, "ERR_STATUS": m.ERROR_ROW})

    # Leave the core reset at the first core edge of a clear's AXI cycle: the
    # clear is lost in the reset and an error at the second edge stays set
    registers = m.ErrorRegisters()
    registers.run_to(10, {3: m.ERROR_GROUP})
    registers.step(reset="effect")
    registers.run_to(20)
    verify.assertEqual(registers.step(write=0x1F, reads=("STATUS",)), {"STATUS": m.STATUS_CORE_RESET})
    registers.step(reset="leave", errors=m.ERROR_HEADER)
    verify.assertEqual(registers.step(errors=m.ERROR_GROUP, reads=("STATUS", "ERR_STATUS")),
                       {"STATUS": 0, "ERR_STATUS": 0})
    registers.run_to(24)
    verify.assertEqual(registers.step(reads=("STATUS", "ERR_STATUS")),
                       {"STATUS": m.STATUS_ERRORS_PENDING, "ERR_STATUS": m.ERROR_GROUP})

    # Core reset with an error pending: reads in reset give bit 3 alone, and
    # bit 4 stays clear after the reset until a new error
    registers = m.ErrorRegisters()
    registers.run_to(10, {3: m.ERROR_GROUP})
    effect, leave = 11, 21
    registers.run_to(effect)
    registers.step(reset="effect")
    verify.assertEqual(registers.step(reads=(), errors=m.ERROR_HEADER), {})
    while registers.edge < leave:
        reads = ("STATUS", "ERR_STATUS") if registers.edge % 2 == 0 else ()
        seen = registers.step(errors=m.ERROR_ROW, reads=reads)
        if reads:
            verify.assertEqual(seen, {"STATUS": m.STATUS_CORE_RESET, "ERR_STATUS": 0},
                               f"edge {registers.edge - 1}")
    registers.step(reset="leave", errors=m.ERROR_ROW)
    first = registers.step(reads=("STATUS", "ERR_STATUS"))
    verify.assertEqual(first, {"STATUS": 0, "ERR_STATUS": 0})
    registers.run_to(40)
    verify.assertEqual(registers.read("STATUS"), 0)
    registers.run_to(44, {41: m.ERROR_BEAT_TYPE})
    verify.assertEqual(registers.step(reads=("STATUS",)), {"STATUS": m.STATUS_ERRORS_PENDING})

    # Read at the edge at which the reset takes effect: the value from before it
    registers = m.ErrorRegisters()
    registers.run_to(10, {3: m.ERROR_GROUP})
    verify.assertEqual(registers.step(reset="effect", reads=("STATUS",)),
                       {"STATUS": m.STATUS_ERRORS_PENDING})
    verify.assertEqual(registers.read("STATUS"), m.STATUS_CORE_RESET)


def check_cycle_estimates(m):
    verify.assertEqual([m.cu64_evaluation_cycles(lanes) for lanes in (2, 3, 4, 5)],
                       [16384, 11264, 8192, 6656])
    verify.assertEqual(m.drain_cycles(4), 13 + 4 + 1 + 3)
    verify.assertEqual(m.cu64_cycles(4), 8213)
    verify.assertEqual(m.cu64_cycles_goal(4), 8300)
    verify.assertEqual(m.cu64_interval_cycles(4), 3072 + 8192 + 21)
    verify.assertEqual(m.evaluation_cycles([8, 8], 512, 5), 4 * 512)
    for lanes in range(2, 6):
        verify.assertLessEqual(m.cu64_cycles(lanes), m.cu64_cycles_goal(lanes))


def check_cases_file(m):
    if not os.path.exists(CASES_PATH):
        raise AssertionError(f"{CASES_PATH} is missing: run tests/cases/gen_cases.py")
    sys.path.insert(0, CASES_DIR)
    try:
        import gen_cases
    finally:
        sys.path.remove(CASES_DIR)
    cases = gen_cases.read_cases(CASES_PATH)
    verify.assertGreaterEqual(len(cases), 14)
    sizes = {(m.unpack_header(case[0][0]).width, m.unpack_header(case[0][0]).height)
             for case in cases}
    verify.assertEqual(sizes, set(m.valid_cu_sizes()))
    array = m.GpmArray()
    outcomes = array.run(*(list(itertools.chain.from_iterable(case[part] for case in cases))
                           for part in range(3)))
    verify.assertEqual(len(outcomes), len(cases))
    for number, (case, outcome) in enumerate(zip(cases, outcomes)):
        verify.assertEqual(list(map(m.pack_result, outcome.results)), case[3],
                           f"case {number}")


# Corruptions, each of which one check must catch

def corrupt_column_transform(m):
    m.hadamard8x8 = lambda block: [m.hadamard8(line) for line in block]


def corrupt_satd_rounding(m):
    original = m.hadamard8x8
    m.satd8 = lambda block: sum(abs(v) for line in original(block) for v in line) >> 2


def corrupt_dis_lut(m):
    m.DIS_LUT = m.DIS_LUT[:4] + (2,) + m.DIS_LUT[5:]


def corrupt_angle_table(m):
    m.ANGLE_INDEX = m.ANGLE_INDEX[:18] + (11,) + m.ANGLE_INDEX[19:]


def corrupt_distance_table(m):
    m.DISTANCE_INDEX = m.DISTANCE_INDEX[:36] + (3,) + m.DISTANCE_INDEX[37:]


def corrupt_opposite_lut(m):
    m.DIS_LUT = m.DIS_LUT[:16] + (-4,) + m.DIS_LUT[17:]


def corrupt_blend_rounding(m):
    m.blend = lambda a, b, w: m.clip3(0, 1023, (a * w + b * (8 - w)) >> 7)


def corrupt_blend_weight(m):
    m.blend = lambda a, b, w: m.clip3(0, 1023, (b * w + a * (8 - w) + 64) >> 7)


def corrupt_truncation(m):
    m.truncated_rice_bins = lambda value, c_max: value + 1


def corrupt_second_index(m):
    m.index_bins = lambda a, b, n: 6 + m.truncated_rice_bins(a, n - 1) + m.truncated_rice_bins(
        b, n - 2)


def corrupt_tie_order(m):
    original = m.rank_results

    def reversed_ties(hypotheses, tag, error):
        for hypothesis in hypotheses:
            hypothesis.order = -hypothesis.order
        return original(hypotheses, tag, error)
    m.rank_results = reversed_ties


def corrupt_threshold(m):
    m.third_best = lambda costs: sorted(costs)[0][0] if len(costs) >= 3 else None


def corrupt_header_packing(m):
    original = m.pack_header
    m.pack_header = lambda header: original(header) ^ (1 << 16)


def corrupt_result_unpacking(m):
    original = m.unpack_result
    m.unpack_result = lambda word: dataclasses.replace(original(word), error=False)


def corrupt_group_check(m):
    m.group_valid = lambda group, n: (group.beat_type == m.GROUP_TYPE
                                      and group.cand_a < n and group.cand_b < n)


def corrupt_header_check(m):
    m.header_valid = lambda header: 2 <= header.candidates <= 7


def corrupt_lane_latency(m):
    m.LANE_LATENCY = 12


def corrupt_id(m):
    m.ID_VALUE = 0x47504D03


def corrupt_pending_bit(m):
    original = m.status_value
    m.status_value = lambda err_status=0, core_in_reset=False, **state: original(
        err_status & m.ERROR_BEAT_TYPE, core_in_reset, **state)


def corrupt_pending_in_reset(m):
    original = m.status_value
    m.status_value = lambda err_status=0, core_in_reset=False, **state: (
        original(err_status, core_in_reset, **state)
        | (m.STATUS_ERRORS_PENDING if err_status and core_in_reset else 0))


def corrupt_read_after_edge(m):
    original = m.ErrorRegisters.step

    def step(self, errors=0, write=None, reads=(), reset=None):
        original(self, errors, write, (), reset)
        return {name: self.read(name) for name in reads}
    m.ErrorRegisters.step = step


def corrupt_clear_both_edges(m):
    original = m.ErrorRegisters.step

    def step(self, errors=0, write=None, reads=(), reset=None):
        held = self._clear if self.edge % 2 == 1 else 0
        values = original(self, errors, write, reads, reset)
        if held:
            self._clear = held
        return values
    m.ErrorRegisters.step = step


def corrupt_new_error_loses(m):
    original = m.ErrorRegisters.step

    def step(self, errors=0, write=None, reads=(), reset=None):
        clear = self._clear
        values = original(self, errors, write, reads, reset)
        if not self.in_reset:
            self.err_status &= ~clear
        return values
    m.ErrorRegisters.step = step


CORRUPTIONS = (
    (check_satd, corrupt_column_transform),
    (check_satd, corrupt_satd_rounding),
    (check_weights, corrupt_dis_lut),
    (check_weights, corrupt_angle_table),
    (check_symmetry, corrupt_distance_table),
    (check_symmetry, corrupt_opposite_lut),
    (check_blend, corrupt_blend_rounding),
    (check_blend, corrupt_blend_weight),
    (check_rate, corrupt_truncation),
    (check_rate, corrupt_second_index),
    (check_ranking, corrupt_tie_order),
    (check_early_termination, corrupt_threshold),
    (check_packing, corrupt_header_packing),
    (check_packing, corrupt_result_unpacking),
    (check_errors, corrupt_group_check),
    (check_errors, corrupt_header_check),
    (check_cycle_estimates, corrupt_lane_latency),
    (check_registers, corrupt_id),
    (check_registers, corrupt_pending_bit),
    (check_registers, corrupt_pending_in_reset),
    (check_registers, corrupt_read_after_edge),
    (check_registers, corrupt_clear_both_edges),
    (check_registers, corrupt_new_error_loses),
    (check_cases_file, corrupt_blend_rounding),
)


class ModelTests(unittest.TestCase):
    model = None

    @classmethod
    def setUpClass(cls):
        cls.model = load_model()

    def test_satd(self):
        """8x8 Hadamard SATD on worked blocks and against the matrix definition"""
        check_satd(self.model)

    def test_weights(self):
        """weights of modes 0, 18, 36 (16x8) and 10, 11 (8x16) worked by hand"""
        check_weights(self.model)

    def test_symmetry(self):
        """opposite angles and centre splits mirror with partFlip on every CU size"""
        check_symmetry(self.model)

    def test_blend(self):
        """blend at w = 0 and w = 8, equal candidates and clipping"""
        check_blend(self.model)

    def test_rate(self):
        """bins and rate of every pair for N = 2 to 6"""
        check_rate(self.model)

    def test_ranking(self):
        """ranking by cost, ties by job order, exact hypothesis at its rate"""
        check_ranking(self.model)

    def test_early_termination(self):
        """results equal with early termination on and off on random jobs"""
        check_early_termination(self.model)

    def test_packing(self):
        """beats against hand-packed words and random round trips"""
        check_packing(self.model)

    def test_errors(self):
        """malformed jobs and loads: empty results, error bits, skipped groups"""
        check_errors(self.model)

    def test_registers(self):
        """ID, STATUS bit 4 from ERR_STATUS, W1C clears meeting new errors, core reset"""
        check_registers(self.model)

    def test_cycle_estimates(self):
        """throughput estimates for 2 to 5 lanes"""
        check_cycle_estimates(self.model)

    def test_cases_file(self):
        """tests/cases/cases.memh replays to its expected results"""
        check_cases_file(self.model)

    def test_checks_can_fail(self):
        """every check fails on a corrupted copy of the model"""
        for number, (check, corruption) in enumerate(CORRUPTIONS):
            corrupted = load_model(f"gpm_model_corrupted_{number}")
            corruption(corrupted)
            with self.subTest(check=check.__name__, corruption=corruption.__name__):
                with self.assertRaises(AssertionError) as caught:
                    check(corrupted)
                reason = str(caught.exception).splitlines()[0][:60]
                print(f"    {check.__name__} catches {corruption.__name__}: {reason}",
                      flush=True)


class ProgressResult(unittest.TestResult):
    def __init__(self):
        super().__init__()
        self.passed = 0
        self.failed = 0
        self._start = 0.0
        self._failing = False

    def startTest(self, test):
        super().startTest(test)
        self._start = time.perf_counter()
        self._failing = False
        print(f"check: {test.shortDescription() or test.id()}", flush=True)

    def _fail(self, test, text):
        self._failing = True
        print(text, flush=True)

    def addFailure(self, test, err):
        super().addFailure(test, err)
        self._fail(test, self.failures[-1][1])

    def addError(self, test, err):
        super().addError(test, err)
        self._fail(test, self.errors[-1][1])

    def addSubTest(self, test, subtest, err):
        super().addSubTest(test, subtest, err)
        if err is not None:
            self._fail(test, f"  {subtest.id()}: {self._exc_info_to_string(err, test)}")

    def stopTest(self, test):
        super().stopTest(test)
        elapsed = time.perf_counter() - self._start
        if self._failing:
            self.failed += 1
            print(f"  FAIL ({elapsed:.1f} s)", flush=True)
        else:
            self.passed += 1
            print(f"  ok ({elapsed:.1f} s)", flush=True)


def main():
    names = [name for name in vars(ModelTests) if name.startswith("test_")]
    suite = unittest.TestSuite(ModelTests(name) for name in names)
    result = ProgressResult()
    start = time.perf_counter()
    suite.run(result)
    print(f"took {time.perf_counter() - start:.1f} s")
    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
