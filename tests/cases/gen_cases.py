#!/usr/bin/env python3
"""GPM test case generator."""

import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gpm_model as gpm  # noqa: E402

DEFAULT_SEED = 7
DEFAULT_OUTPUT = os.path.join(HERE, "cases.memh")
END_WORD = (1 << 128) - 1
SIZE_LIMIT = 400 * 1024
LAMBDAS = (0, 1, 16, 200, 1000, 4095, 0xFFFF)

# Candidate count of each CU size, small where the CU is large to keep the file short
SIZE_CANDIDATES = {
    (8, 8): 2, (16, 8): 3, (8, 16): 4, (32, 8): 5, (16, 16): 6,
    (8, 32): 5, (32, 16): 4, (16, 32): 3, (64, 16): 2, (32, 32): 3,
    (16, 64): 2, (64, 32): 2, (32, 64): 2, (64, 64): 2,
}


class Case:
    def __init__(self, title, header, groups, predictions, source, unused_modes=None,
                 reserved=False):
        self.title = title
        self.header = header
        self.groups = groups
        self.predictions = predictions
        self.source = source
        self.unused_modes = unused_modes or [()] * len(groups)
        self.reserved = reserved


def random_samples(rng, count, bits):
    return [rng.randrange(1 << bits) for _ in range(count)]


def random_predictions(rng, header):
    return [random_samples(rng, 8 * header.rows, 14) for _ in range(header.candidates)]


def near_source(rng, header, predictions, cand_a, cand_b, mode, noise):
    """Blend of one hypothesis plus noise, so that some costs stand out."""
    mask = gpm.weight_mask(mode, header.width, header.height)
    source = []
    for a, b, w in zip(predictions[cand_a], predictions[cand_b], mask):
        value = gpm.blend(a, b, w) + rng.randint(-noise, noise)
        source.append(gpm.clip3(0, gpm.PIXEL_MAX, value))
    return source


def random_group(rng, candidates, count):
    cand_a, cand_b = rng.sample(range(candidates), 2)
    return gpm.Group(cand_a, cand_b, tuple(rng.randrange(64) for _ in range(count)))


def invalid_group(rng, candidates, kind):
    modes = tuple(rng.randrange(64) for _ in range(rng.randint(1, 8)))
    if kind == "same":
        cand = rng.randrange(candidates)
        return gpm.Group(cand, cand, modes)
    if kind == "range":
        return gpm.Group(rng.randrange(candidates), rng.randint(candidates, 7), modes)
    return gpm.Group(0, 1, modes, beat_type=rng.choice((0b00, 0b01, 0b11)))


# Case list

def size_cases(rng):
    """One case of every valid CU size, with partial groups and some invalid ones."""
    cases = []
    counts = [1, 2, 3, 5, 6, 7, 4, 8]
    for index, (width, height) in enumerate(gpm.valid_cu_sizes()):
        candidates = SIZE_CANDIDATES[(width, height)]
        group_total = rng.randint(2, 4)
        groups = []
        for slot in range(group_total):
            groups.append(random_group(rng, candidates, counts[(index + slot) % len(counts)]))
        if index % 3 == 1:
            kind = ("same", "range", "type")[index // 3 % 3]
            groups.insert(rng.randrange(len(groups) + 1), invalid_group(rng, candidates, kind))
        header = gpm.Header(width, height, candidates, bool(index % 2), len(groups),
                            LAMBDAS[index % len(LAMBDAS)], rng.randrange(1 << 16))
        predictions = random_predictions(rng, header)
        if index % 2:
            first = groups[0] if gpm.group_valid(groups[0], candidates) else groups[1]
            source = near_source(rng, header, predictions, first.cand_a, first.cand_b,
                                 first.modes[0], 40)
        else:
            source = random_samples(rng, 8 * header.rows, 10)
        cases.append(Case(f"size {width}x{height}", header, groups, predictions, source))
    return cases


def special_cases(rng):
    cases = []

    # Make candidates 0 and 1 equal so that a pair's modes tie
    header = gpm.Header(16, 16, 3, False, 2, 0, 0x7001)
    predictions = random_predictions(rng, header)
    predictions[1] = list(predictions[0])
    groups = [gpm.Group(0, 1, (5, 17, 33, 48, 60)), gpm.Group(1, 0, (2, 9, 41))]
    source = random_samples(rng, 8 * header.rows, 10)
    cases.append(Case("ties by job order", header, groups, predictions, source))

    # Repeat the ties with lambda, which separates the pairs by rate
    header = gpm.Header(16, 16, 3, True, 2, 4095, 0x7002)
    groups = [gpm.Group(1, 0, (2, 9, 41)), gpm.Group(0, 1, (5, 17, 33, 48, 60))]
    cases.append(Case("ties with rate", header, groups, predictions, source))

    # Source equal to one hypothesis, which then costs its rate
    header = gpm.Header(32, 16, 4, True, 3, 0, 0x7003)
    predictions = random_predictions(rng, header)
    groups = [random_group(rng, 4, 6), gpm.Group(2, 0, (12, 40, 7)), random_group(rng, 4, 8)]
    source = near_source(rng, header, predictions, 2, 0, 40, 0)
    cases.append(Case("exact hypothesis", header, groups, predictions, source))

    # Leave every group invalid
    header = gpm.Header(8, 16, 2, False, 3, 16, 0x7004)
    groups = [invalid_group(rng, 2, kind) for kind in ("same", "range", "type")]
    predictions = random_predictions(rng, header)
    cases.append(Case("all groups invalid", header, groups, predictions,
                      random_samples(rng, 8 * header.rows, 10)))

    # Score fewer hypotheses than ranks
    header = gpm.Header(8, 8, 2, True, 1, 200, 0x7005)
    predictions = random_predictions(rng, header)
    cases.append(Case("two hypotheses", header, [gpm.Group(1, 0, (3, 44))], predictions,
                      random_samples(rng, 8 * header.rows, 10)))

    # Fill the largest job: 32 groups of 8 modes
    header = gpm.Header(8, 8, 6, False, 32, 1000, 0x7006)
    predictions = random_predictions(rng, header)
    groups = [random_group(rng, 6, 8) for _ in range(32)]
    cases.append(Case("32 groups", header, groups, predictions,
                      random_samples(rng, 8 * header.rows, 10)))

    # Make later groups hopeless so that early termination stops them
    header = gpm.Header(32, 32, 5, True, 5, 200, 0x7007)
    predictions = random_predictions(rng, header)
    groups = [gpm.Group(3, 1, (22, 23, 24, 25, 26))]
    groups += [random_group(rng, 5, count) for count in (8, 7, 8, 6)]
    source = near_source(rng, header, predictions, 3, 1, 24, 8)
    cases.append(Case("early termination", header, groups, predictions, source))

    # Send the same job with early termination off
    header = gpm.Header(32, 32, 5, False, 5, 200, 0x7008)
    cases.append(Case("early termination off", header, groups, predictions, source))

    # Set reserved bits and fill unused mode slots
    header = gpm.Header(16, 32, 4, True, 3, 0xFFFF, 0x7009)
    predictions = random_predictions(rng, header)
    groups = [random_group(rng, 4, count) for count in (3, 1, 6)]
    unused = [tuple(rng.randrange(64) for _ in range(8 - len(g.modes))) for g in groups]
    cases.append(Case("reserved bits", header, groups, predictions,
                      random_samples(rng, 8 * header.rows, 10), unused, reserved=True))

    # Drive full-scale samples
    header = gpm.Header(16, 8, 2, False, 1, 16, 0x700A)
    rows = 8 * header.rows
    predictions = [[gpm.PREDICTION_MAX] * rows, [0] * rows]
    source = [gpm.PIXEL_MAX if i % 2 else 0 for i in range(rows)]
    cases.append(Case("extreme samples", header, [gpm.Group(0, 1, (0, 18, 36, 54))],
                      predictions, source))
    return cases


# File writing

def case_words(rng, case):
    """Words of one case, expected results last, and its outcome."""
    header = case.header
    outcome = gpm.evaluate_job(header, case.groups, case.predictions, case.source)
    reference = gpm.evaluate_job(
        gpm.Header(header.width, header.height, header.candidates, False, header.groups,
                   header.lambda_value, header.tag),
        case.groups, case.predictions, case.source)
    if outcome.results != reference.results:
        raise AssertionError(f"{case.title}: results differ with early termination on and off")

    header_word = gpm.pack_header(header)
    group_words = [gpm.pack_group(group, unused)
                   for group, unused in zip(case.groups, case.unused_modes)]
    prediction_words = gpm.job_prediction_words(header, case.predictions)
    if case.reserved:
        header_word |= rng.getrandbits(64) & gpm.HEADER_RESERVED_BITS
        group_words = [word | (rng.getrandbits(64) & gpm.GROUP_RESERVED_BITS)
                       for word in group_words]
        prediction_words = [word | (rng.getrandbits(128) & gpm.TAG_RESERVED_BITS)
                            for word in prediction_words]
    words = [header_word] + group_words + prediction_words
    words += gpm.job_source_words(case.source)
    words += [gpm.pack_result(result) for result in outcome.results]
    return words, outcome


def summary(number, case, outcome):
    header = case.header
    best = outcome.results[0]
    if best.empty:
        best_text = "empty"
    else:
        best_text = f"best {best.cand_a},{best.cand_b} mode {best.mode} cost {best.cost}"
    return (f"case {number:2d}: {case.title:22s} {header.width}x{header.height} "
            f"N={header.candidates} groups={header.groups} lambda={header.lambda_value} "
            f"et={int(header.early_termination)} hypotheses={len(outcome.hypotheses)} "
            f"stopped<={outcome.stopped} error={int(outcome.error)} {best_text}")


def read_cases(path):
    """Split a cases file into (job words, prediction words, source words, result words)."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    cases = []
    position = 0
    while words[position] != END_WORD:
        header = gpm.unpack_header(words[position])
        job = words[position:position + 1 + header.groups]
        position += len(job)
        prediction = words[position:position + header.candidates * header.rows]
        position += len(prediction)
        source = words[position:position + header.rows]
        position += len(source)
        results = words[position:position + gpm.RESULT_BEATS]
        position += len(results)
        cases.append((job, prediction, source, results))
    if position != len(words) - 1:
        raise ValueError(f"{path}: words after the end marker")
    return cases


def verify_file(path):
    """Replay the file through the port-level model as one stream."""
    cases = read_cases(path)
    array = gpm.GpmArray()
    outcomes = array.run([w for case in cases for w in case[0]],
                         [w for case in cases for w in case[1]],
                         [w for case in cases for w in case[2]])
    if len(outcomes) != len(cases):
        raise AssertionError(f"{len(outcomes)} outcomes for {len(cases)} cases")
    for number, (case, outcome) in enumerate(zip(cases, outcomes)):
        expected = [gpm.unpack_result(word) for word in case[3]]
        if outcome.results != expected:
            raise AssertionError(f"case {number}: replay gives {outcome.results}, "
                                 f"file has {expected}")
    return len(cases)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tests/cases/cases.memh")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    args = parser.parse_args(argv)
    start = time.perf_counter()

    # Build and score the cases
    rng = random.Random(args.seed)
    cases = size_cases(rng) + special_cases(rng)
    lines = [
        f"// Generated by tests/cases/gen_cases.py with seed {args.seed}. Do not edit.",
        "// Each case: header, group beats, prediction rows of candidates 0 to N-1,",
        "// source rows, then the three expected result beats. All ones ends the file.",
    ]
    for number, case in enumerate(cases):
        words, outcome = case_words(rng, case)
        lines.extend(f"{word:032x}" for word in words)
        print(summary(number, case, outcome), flush=True)
    lines.append(f"{END_WORD:032x}")
    text = "\n".join(lines) + "\n"

    # Write and replay the file
    if len(text) > SIZE_LIMIT:
        print(f"FAIL: {len(text)} bytes is over the {SIZE_LIMIT} byte limit")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}: {len(cases)} cases, {len(lines) - 3} words, {len(text)} bytes")
    replayed = verify_file(args.output)
    print(f"replayed {replayed} cases through the port-level model: results match")
    print(f"took {time.perf_counter() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
