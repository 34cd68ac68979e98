#!/usr/bin/env python3
"""GPM search array reference model."""

import argparse
import math
import random
import sys
import time
from dataclasses import dataclass, field
from typing import List, Optional, Tuple

LANES = 4
LANE_LATENCY = 13
RESULT_BEATS = 3
CU64_DRAIN_GOAL = 108

PIXEL_MAX = 1023
PREDICTION_MAX = (1 << 14) - 1
EMPTY_COST = 0xFFFFFFFF
MAX_GROUPS = 32
MAX_MODES = 8
MAX_CANDIDATES = 6

HEADER_TYPE = 0b01
GROUP_TYPE = 0b10

# ERR_STATUS bits
ERROR_BEAT_TYPE = 1 << 0
ERROR_HEADER = 1 << 1
ERROR_GROUP = 1 << 2
ERROR_ROW = 1 << 3
ERROR_ROW_COUNT = 1 << 4

# Reserved bits, ignored by the block
HEADER_RESERVED_BITS = (0x7 << 13) | (0x3FFF << 48)
GROUP_RESERVED_BITS = 0x1F << 57
TAG_RESERVED_BITS = 0x7 << 125

# merge_gpm_partition_idx to angleIdx and distanceIdx (ITU-T H.266, section 8.5.7)
ANGLE_INDEX = (
    0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5,
    5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
    21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30,
)
DISTANCE_INDEX = (
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
    2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1,
    2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3,
)

# disLut (ITU-T H.266, section 8.5.7)
DIS_LUT = (
    8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
    -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8,
)


class StaleRowError(Exception):
    """A hypothesis reads a bank row that was never written."""


def clip3(low, high, value):
    if value < low:
        return low
    if value > high:
        return high
    return value


# CU geometry

def cu_size_valid(width, height):
    sizes = (8, 16, 32, 64)
    return width in sizes and height in sizes and max(width, height) <= 4 * min(width, height)


def valid_cu_sizes():
    return [(width, height) for height in (8, 16, 32, 64) for width in (8, 16, 32, 64)
            if cu_size_valid(width, height)]


def row_count(width, height):
    return width * height // 8


def row_origin(width, height, row):
    """Column and line of the first sample of a row in block order."""
    blocks_across = width // 8
    block = row // 8
    return 8 * (block % blocks_across), 8 * (block // blocks_across) + row % 8


def rows_to_picture(width, height, samples):
    """Flat row-order samples to a list of picture lines."""
    picture = [[0] * width for _ in range(height)]
    for row in range(row_count(width, height)):
        x, y = row_origin(width, height, row)
        picture[y][x:x + 8] = samples[8 * row:8 * row + 8]
    return picture


def picture_to_rows(width, height, picture):
    samples = []
    for row in range(row_count(width, height)):
        x, y = row_origin(width, height, row)
        samples.extend(picture[y][x:x + 8])
    return samples


# Weights

def weight_index(mode, width, height, x, y):
    """Return weightIdx and partFlip of one sample."""
    angle = ANGLE_INDEX[mode]
    distance = DISTANCE_INDEX[mode]
    displacement_x = angle
    displacement_y = (angle + 8) % 32
    part_flip = 0 if 13 <= angle <= 27 else 1
    shift_hor = 0 if (angle % 16 == 8 or (angle % 16 != 0 and height >= width)) else 1
    if shift_hor == 0:
        offset_x = (-width) >> 1
        step = (distance * height) >> 3
        offset_y = ((-height) >> 1) + (step if angle < 16 else -step)
    else:
        step = (distance * width) >> 3
        offset_x = ((-width) >> 1) + (step if angle < 16 else -step)
        offset_y = (-height) >> 1
    index = ((((x + offset_x) << 1) + 1) * DIS_LUT[displacement_x]
             + (((y + offset_y) << 1) + 1) * DIS_LUT[displacement_y])
    return index, part_flip


def weight(mode, width, height, x, y):
    """Weight of candidate A (0 to 8) at column x, line y."""
    index, part_flip = weight_index(mode, width, height, x, y)
    index_l = 32 + index if part_flip else 32 - index
    return clip3(0, 8, (index_l + 4) >> 3)


_mask_cache = {}


def weight_mask(mode, width, height):
    """Weights of a CU as a flat tuple in row order."""
    key = (mode, width, height)
    mask = _mask_cache.get(key)
    if mask is None:
        values = []
        for row in range(row_count(width, height)):
            x, y = row_origin(width, height, row)
            values.extend(weight(mode, width, height, x + i, y) for i in range(8))
        mask = tuple(values)
        _mask_cache[key] = mask
    return mask


# Blend, residual and SATD

def blend(a, b, w):
    return clip3(0, PIXEL_MAX, (a * w + b * (8 - w) + 64) >> 7)


def hadamard8(values):
    """8-point Hadamard transform in natural (Sylvester) order."""
    out = list(values)
    span = 1
    while span < 8:
        for start in range(0, 8, 2 * span):
            for i in range(start, start + span):
                a = out[i]
                b = out[i + span]
                out[i] = a + b
                out[i + span] = a - b
        span *= 2
    return out


def hadamard8x8(block):
    """C = H * D * H for an 8x8 residual given as eight rows."""
    rows = [hadamard8(line) for line in block]
    columns = [hadamard8([rows[r][v] for r in range(8)]) for v in range(8)]
    return [[columns[v][u] for v in range(8)] for u in range(8)]


def satd8(block):
    total = sum(abs(value) for line in hadamard8x8(block) for value in line)
    return (total + 2) >> 2


def block_satds(pred_a, pred_b, source, mask):
    """SATD8 of every block of one hypothesis, in block order."""
    satds = []
    for base in range(0, len(source), 64):
        block = []
        for line in range(8):
            start = base + 8 * line
            block.append([source[i] - blend(pred_a[i], pred_b[i], mask[i])
                          for i in range(start, start + 8)])
        satds.append(satd8(block))
    return satds


# Rate

def truncated_rice_bins(value, c_max):
    return value + 1 if value < c_max else c_max


def index_bins(cand_a, cand_b, candidates):
    """Bins of merge_gpm_partition_idx, merge_gpm_idx0 and merge_gpm_idx1."""
    coded_b = cand_b - 1 if cand_b > cand_a else cand_b
    return (6 + truncated_rice_bins(cand_a, candidates - 1)
            + truncated_rice_bins(coded_b, candidates - 2))


def rate(lambda_value, cand_a, cand_b, candidates):
    return (lambda_value * index_bins(cand_a, cand_b, candidates) + 8) >> 4


# Beats

@dataclass(frozen=True)
class Header:
    width: int
    height: int
    candidates: int
    early_termination: bool
    groups: int
    lambda_value: int
    tag: int

    @property
    def rows(self):
        return row_count(self.width, self.height)


@dataclass(frozen=True)
class Group:
    cand_a: int
    cand_b: int
    modes: Tuple[int, ...]
    beat_type: int = GROUP_TYPE


@dataclass(frozen=True)
class Result:
    rank: int
    cost: int = EMPTY_COST
    mode: int = 0
    cand_a: int = 0
    cand_b: int = 0
    empty: bool = True
    error: bool = False
    tag: int = 0


def beat_type(word):
    return (word >> 62) & 0x3


def pack_header(header):
    log2w = header.width.bit_length() - 4
    log2h = header.height.bit_length() - 4
    if header.width != 8 << log2w or not 0 <= log2w <= 3:
        raise ValueError(f"width {header.width}")
    if header.height != 8 << log2h or not 0 <= log2h <= 3:
        raise ValueError(f"height {header.height}")
    if not 0 <= header.candidates <= 7 or not 1 <= header.groups <= MAX_GROUPS:
        raise ValueError("candidate or group count out of field")
    return (log2w
            | log2h << 2
            | header.candidates << 4
            | int(header.early_termination) << 7
            | (header.groups - 1) << 8
            | (header.lambda_value & 0xFFFF) << 16
            | (header.tag & 0xFFFF) << 32
            | HEADER_TYPE << 62)


def unpack_header(word):
    return Header(width=8 << (word & 0x3),
                  height=8 << ((word >> 2) & 0x3),
                  candidates=(word >> 4) & 0x7,
                  early_termination=bool((word >> 7) & 0x1),
                  groups=((word >> 8) & 0x1F) + 1,
                  lambda_value=(word >> 16) & 0xFFFF,
                  tag=(word >> 32) & 0xFFFF)


def pack_group(group, unused_modes=()):
    """Group beat, with optional filler in the unused mode slots."""
    if not 1 <= len(group.modes) <= MAX_MODES:
        raise ValueError(f"{len(group.modes)} modes")
    slots = list(group.modes) + list(unused_modes)[:MAX_MODES - len(group.modes)]
    word = 0
    for slot, mode in enumerate(slots):
        word |= (mode & 0x3F) << (6 * slot)
    return (word
            | (group.cand_a & 0x7) << 48
            | (group.cand_b & 0x7) << 51
            | (len(group.modes) - 1) << 54
            | (group.beat_type & 0x3) << 62)


def unpack_group(word):
    count = ((word >> 54) & 0x7) + 1
    modes = tuple((word >> (6 * slot)) & 0x3F for slot in range(count))
    return Group(cand_a=(word >> 48) & 0x7,
                 cand_b=(word >> 51) & 0x7,
                 modes=modes,
                 beat_type=beat_type(word))


def pack_prediction_row(samples, cand, row, last):
    word = 0
    for i, sample in enumerate(samples):
        if not 0 <= sample <= PREDICTION_MAX:
            raise ValueError(f"prediction sample {sample}")
        word |= sample << (14 * i)
    return word | (row & 0x1FF) << 112 | (cand & 0x7) << 121 | int(last) << 124


def unpack_prediction_row(word):
    samples = [(word >> (14 * i)) & 0x3FFF for i in range(8)]
    return samples, (word >> 121) & 0x7, (word >> 112) & 0x1FF, bool((word >> 124) & 0x1)


def pack_source_row(samples):
    word = 0
    for i, sample in enumerate(samples):
        if not 0 <= sample <= PIXEL_MAX:
            raise ValueError(f"source sample {sample}")
        word |= sample << (10 * i)
    return word


def unpack_source_row(word):
    return [(word >> (10 * i)) & 0x3FF for i in range(8)]


def pack_result(result):
    return ((result.cost & 0xFFFFFFFF)
            | (result.mode & 0x3F) << 32
            | (result.cand_a & 0x7) << 38
            | (result.cand_b & 0x7) << 41
            | (result.rank & 0x3) << 44
            | int(result.empty) << 46
            | int(result.error) << 47
            | (result.tag & 0xFFFF) << 48)


def unpack_result(word):
    return Result(rank=(word >> 44) & 0x3,
                  cost=word & 0xFFFFFFFF,
                  mode=(word >> 32) & 0x3F,
                  cand_a=(word >> 38) & 0x7,
                  cand_b=(word >> 41) & 0x7,
                  empty=bool((word >> 46) & 0x1),
                  error=bool((word >> 47) & 0x1),
                  tag=(word >> 48) & 0xFFFF)


# Job checks

def header_valid(header):
    return 2 <= header.candidates <= MAX_CANDIDATES and cu_size_valid(header.width, header.height)


def loaded_candidates(header):
    """Candidates that a CU loads, also for a header with a bad count."""
    return min(header.candidates, MAX_CANDIDATES)


def group_valid(group, candidates):
    return (group.beat_type == GROUP_TYPE
            and group.cand_a != group.cand_b
            and group.cand_a < candidates
            and group.cand_b < candidates)


# Evaluation

@dataclass
class Hypothesis:
    order: int
    group: int
    cand_a: int
    cand_b: int
    mode: int
    rate: int
    pass_index: int
    block_costs: List[int]
    stopped_block: Optional[int] = None

    @property
    def cost(self):
        return self.rate + sum(self.block_costs)

    @property
    def stopped(self):
        return self.stopped_block is not None


@dataclass
class JobOutcome:
    header: Header
    results: List[Result]
    errors: int
    hypotheses: List[Hypothesis] = field(default_factory=list)
    passes: int = 0

    @property
    def error(self):
        return self.errors != 0

    @property
    def done(self):
        return sum(1 for hypothesis in self.hypotheses if not hypothesis.stopped)

    @property
    def stopped(self):
        return sum(1 for hypothesis in self.hypotheses if hypothesis.stopped)


def split_passes(groups, candidates, lanes=LANES):
    """Passes as lists of (order, group index, mode), invalid groups skipped."""
    passes = []
    order = 0
    for index, group in enumerate(groups):
        members = [(order + slot, index, mode) for slot, mode in enumerate(group.modes)]
        order += len(group.modes)
        if not group_valid(group, candidates):
            continue
        for start in range(0, len(members), lanes):
            passes.append(members[start:start + lanes])
    return passes


def third_best(costs):
    """Cost of the third entry by (cost, job order), or None below three."""
    if len(costs) < 3:
        return None
    return sorted(costs)[2][0]


def rank_results(hypotheses, tag, error):
    ranked = sorted((h.cost, h.order, h) for h in hypotheses if not h.stopped)
    results = []
    for rank in range(RESULT_BEATS):
        if rank < len(ranked):
            hypothesis = ranked[rank][2]
            results.append(Result(rank=rank, cost=hypothesis.cost, mode=hypothesis.mode,
                                  cand_a=hypothesis.cand_a, cand_b=hypothesis.cand_b,
                                  empty=False, error=error, tag=tag))
        else:
            results.append(Result(rank=rank, error=error, tag=tag))
    return results


def evaluate_job(header, groups, predictions, source, lanes=LANES, lag_passes=0, load_errors=0):
    """Score a job and return its outcome.

    predictions holds one flat row-order sample list a candidate (None for a
    candidate with unwritten rows), source the CU's flat row-order samples.

    Early termination is modelled with a third-best cost that is free of lag:
    a pass sees the final costs of every earlier pass and none of its own,
    because all lanes of a pass finish on the same row. lag_passes hides the
    costs of that many further passes. The hardware's third-best can lag by
    the lane latency, so it stops at most the hypotheses that this model
    stops. The model's stop count is an upper bound of CNT_HYP_STOPPED and its
    done count a lower bound of CNT_HYP_DONE, not exact figures. The results
    do not depend on the lag.
    """
    errors = load_errors
    if not header_valid(header):
        errors |= ERROR_HEADER
        return JobOutcome(header, rank_results([], header.tag, True), errors)
    if any(not group_valid(group, header.candidates) for group in groups):
        errors |= ERROR_GROUP

    passes = split_passes(groups, header.candidates, lanes)
    hypotheses = []
    finished_by_pass = []
    for pass_index, members in enumerate(passes):
        visible = [cost for costs in finished_by_pass[:max(0, pass_index - lag_passes)]
                   for cost in costs]
        threshold = third_best(visible) if header.early_termination else None
        finished = []
        for order, group_index, mode in members:
            group = groups[group_index]
            pred_a = predictions[group.cand_a]
            pred_b = predictions[group.cand_b]
            if pred_a is None or pred_b is None:
                raise StaleRowError(f"candidate {group.cand_a} or {group.cand_b} has unwritten rows")
            hypothesis = Hypothesis(
                order=order, group=group_index, cand_a=group.cand_a, cand_b=group.cand_b,
                mode=mode, rate=rate(header.lambda_value, group.cand_a, group.cand_b,
                                     header.candidates),
                pass_index=pass_index,
                block_costs=block_satds(pred_a, pred_b, source,
                                        weight_mask(mode, header.width, header.height)))

            # Compare after every block but the last
            if threshold is not None:
                partial = hypothesis.rate
                for block, satd in enumerate(hypothesis.block_costs[:-1]):
                    partial += satd
                    if partial >= threshold:
                        hypothesis.stopped_block = block
                        break

            hypotheses.append(hypothesis)
            if not hypothesis.stopped:
                finished.append((hypothesis.cost, hypothesis.order))
        finished_by_pass.append(finished)

    results = rank_results(hypotheses, header.tag, errors != 0)
    return JobOutcome(header, results, errors, hypotheses, len(passes))


# Port-level model

class GpmArray:
    """Core domain from reset: job, prediction and source streams to results.

    Rows are taken in order by the CU being loaded, as the ports do. Bank
    contents persist from CU to CU, so a row that a candidate did not send
    holds the previous CU's data, and a row never written since the model was
    created raises StaleRowError when a hypothesis reads it.
    """

    def __init__(self, lanes=LANES, lag_passes=0):
        self.lanes = lanes
        self.lag_passes = lag_passes
        self.banks = [dict() for _ in range(MAX_CANDIDATES)]
        self.err_status = 0
        # CNT_RES_STALL is left out because it follows the back-pressure on
        # res_ready, which the model does not see
        self.counters = {"CNT_CU": 0, "CNT_HYP_DONE": 0, "CNT_HYP_STOPPED": 0,
                         "CNT_RES_BEATS": 0, "CNT_JOB_ERRORS": 0}

    def run(self, job_words, prediction_words, source_words):
        """Return the outcome of every CU whose load completes."""
        outcomes = []
        jobs = list(job_words)
        predictions = list(prediction_words)
        sources = list(source_words)
        job_next = 0
        prediction_next = 0
        source_next = 0
        while job_next < len(jobs):
            # Wait for a header
            word = jobs[job_next]
            job_next += 1
            if beat_type(word) != HEADER_TYPE:
                self.err_status |= ERROR_BEAT_TYPE
                continue
            header = unpack_header(word)
            group_words = jobs[job_next:job_next + header.groups]
            if len(group_words) < header.groups:
                break
            job_next += header.groups

            # Load source and prediction rows
            rows = header.rows
            if source_next + rows > len(sources):
                break
            source = []
            for source_word in sources[source_next:source_next + rows]:
                source.extend(unpack_source_row(source_word))
            source_next += rows
            load_errors = 0
            sent = [0] * MAX_CANDIDATES
            finished = [False] * MAX_CANDIDATES
            count = loaded_candidates(header)
            while not all(finished[:count]):
                if prediction_next >= len(predictions):
                    return outcomes
                samples, cand, row, last = unpack_prediction_row(predictions[prediction_next])
                prediction_next += 1
                if cand >= count or finished[cand]:
                    load_errors |= ERROR_ROW
                    continue
                if row >= rows:
                    # Discarded and not counted, but its last mark still ends the load
                    load_errors |= ERROR_ROW
                else:
                    self.banks[cand][row] = tuple(samples)
                    sent[cand] += 1
                if last:
                    finished[cand] = True
                    if sent[cand] != rows:
                        load_errors |= ERROR_ROW_COUNT

            groups = [unpack_group(group_word) for group_word in group_words]
            outcomes.append(self._evaluate(header, groups, source, load_errors))
        return outcomes

    def _candidate_samples(self, cand, rows):
        samples = []
        for row in range(rows):
            stored = self.banks[cand].get(row)
            if stored is None:
                return None
            samples.extend(stored)
        return samples

    def _evaluate(self, header, groups, source, load_errors):
        predictions = [self._candidate_samples(cand, header.rows)
                       for cand in range(loaded_candidates(header))]
        outcome = evaluate_job(header, groups, predictions, source,
                               lanes=self.lanes, lag_passes=self.lag_passes,
                               load_errors=load_errors)
        self.err_status |= outcome.errors
        self.counters["CNT_CU"] += 1
        self.counters["CNT_HYP_DONE"] += outcome.done
        self.counters["CNT_HYP_STOPPED"] += outcome.stopped
        self.counters["CNT_RES_BEATS"] += RESULT_BEATS
        self.counters["CNT_JOB_ERRORS"] += int(outcome.error)
        return outcome


# Registers

ID_VALUE = 0x47504D04
ERROR_BITS = 0x1F

# STATUS bits
STATUS_LOADING = 1 << 0
STATUS_EVALUATING = 1 << 1
STATUS_RESULT_WAITING = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_ERRORS_PENDING = 1 << 4


def status_value(err_status=0, core_in_reset=False, loading=False, evaluating=False,
                 result_waiting=False):
    """STATUS as a read returns it."""
    if core_in_reset:
        return STATUS_CORE_RESET
    value = int(loading) | int(evaluating) << 1 | int(result_waiting) << 2
    if err_status & ERROR_BITS:
        value |= STATUS_ERRORS_PENDING
    return value


class ErrorRegisters:
    """ERR_STATUS and STATUS as AXI reads see them, one core edge at a time.

    Core edges are numbered from 0, and s_axi_aclk rises with the even ones.
    At an edge, a read accepted there returns the value from before the edge.
    A write to ERR_STATUS accepted at AXI edge W clears its bits at core edge
    W + 1 alone. That edge clears first and then sets the bits of new errors,
    so an error at W + 1 stays set, as does every error from W + 2 on.

    A core reset that takes effect at edge E reads as in reset from just after
    E up to and including the edge at which the domain leaves reset, and
    clears ERR_STATUS at E + 1. Errors of a domain in reset are not recorded,
    and a clear whose edge falls in the reset is lost.
    """

    def __init__(self):
        self.edge = 0
        self.err_status = 0
        self.in_reset = False
        self._clear = 0

    def read(self, name):
        """Value of a read accepted at the next edge."""
        if name == "ID":
            return ID_VALUE
        if name == "ERR_STATUS":
            return 0 if self.in_reset else self.err_status
        if name == "STATUS":
            return status_value(self.err_status, self.in_reset)
        raise ValueError(f"register {name}")

    def step(self, errors=0, write=None, reads=(), reset=None):
        """Pass one core edge and return the reads accepted at it by name.

        write is the mask of a write to ERR_STATUS accepted at the edge. reset
        is "effect" at the edge at which a core reset takes effect and "leave"
        at the edge at which the domain leaves it.
        """
        axi_edge = self.edge % 2 == 0
        if (write is not None or reads) and not axi_edge:
            raise ValueError(f"AXI access at core edge {self.edge}, between AXI edges")
        values = {name: self.read(name) for name in reads}

        # Update the core domain
        if self.in_reset:
            self.err_status = 0
        else:
            self.err_status = (self.err_status & ~self._clear) | (errors & ERROR_BITS)
        self._clear = write & ERROR_BITS if axi_edge and write is not None else 0

        # Enter or leave the core reset
        if reset == "effect":
            self.in_reset = True
        elif reset == "leave":
            self.in_reset = False
        elif reset is not None:
            raise ValueError(f"reset event {reset}")
        self.edge += 1
        return values

    def run_to(self, edge, errors=None):
        """Pass quiet edges up to, not including, edge; errors maps edges to bits."""
        errors = errors or {}
        while self.edge < edge:
            self.step(errors=errors.get(self.edge, 0))


def job_prediction_words(header, predictions):
    """Prediction beats candidate by candidate, rows in order, last marked."""
    words = []
    for cand, samples in enumerate(predictions):
        for row in range(header.rows):
            words.append(pack_prediction_row(samples[8 * row:8 * row + 8], cand, row,
                                             row == header.rows - 1))
    return words


def job_source_words(source):
    return [pack_source_row(source[i:i + 8]) for i in range(0, len(source), 8)]


# Cycle estimates

def evaluation_cycles(hypotheses_per_group, rows, lanes=LANES):
    """Row-read cycles of a job without early termination."""
    return sum(math.ceil(count / lanes) for count in hypotheses_per_group) * rows


def drain_cycles(lanes=LANES):
    """Model estimate from the last row read to the third result beat taken.

    The last pass's costs reach gpm_rank LANE_LATENCY cycles after its last
    row read. The estimate lets gpm_rank take them one a cycle, move the best
    three into the result buffer in one more cycle, and send the three beats
    one a cycle with res_ready high: LANE_LATENCY + lanes + 1 + RESULT_BEATS.
    """
    return LANE_LATENCY + lanes + 1 + RESULT_BEATS


def cu64_evaluation_cycles(lanes=LANES):
    return evaluation_cycles([lanes] * math.ceil(64 / lanes), 512, lanes)


def cu64_cycles(lanes=LANES):
    """Estimate of cu64_cycles: ceil(64/lanes) passes of 512 rows plus the drain."""
    return cu64_evaluation_cycles(lanes) + drain_cycles(lanes)


def cu64_cycles_goal(lanes=LANES):
    return math.ceil(64 / lanes) * 512 + CU64_DRAIN_GOAL


def cu64_load_cycles(candidates=MAX_CANDIDATES):
    """Prediction rows at one a cycle, the 512 source rows alongside."""
    return max(candidates, 1) * 512


def cu64_interval_cycles(lanes=LANES, candidates=MAX_CANDIDATES):
    """Estimate of cu64_interval_cycles: load, evaluation and drain.

    The next CU's load overlaps the drain, so the drain stands in for the gap
    between a load's last row and the first row read, which the specification
    leaves open. The figure is an upper estimate by that difference.
    """
    return cu64_load_cycles(candidates) + cu64_evaluation_cycles(lanes) + drain_cycles(lanes)


# Command line

def random_cu64_job(rng, lanes):
    header = Header(64, 64, 6, False, math.ceil(64 / lanes), 200, 1)
    groups = []
    modes = list(range(64))
    for start in range(0, 64, lanes):
        pair = rng.sample(range(6), 2)
        groups.append(Group(pair[0], pair[1], tuple(modes[start:start + lanes])))
    predictions = [[rng.randrange(1 << 14) for _ in range(4096)] for _ in range(6)]
    source = [rng.randrange(1 << 10) for _ in range(4096)]
    return header, groups, predictions, source


def main(argv=None):
    parser = argparse.ArgumentParser(description="GPM search array reference model")
    parser.add_argument("--benchmark", action="store_true",
                        help="time one 64x64 job of 64 hypotheses")
    args = parser.parse_args(argv)

    print("lanes  evaluation  drain  cu64_cycles  goal  cu64_interval_cycles")
    for lanes in range(2, 6):
        print(f"{lanes:5d}  {cu64_evaluation_cycles(lanes):10d}  {drain_cycles(lanes):5d}"
              f"  {cu64_cycles(lanes):11d}  {cu64_cycles_goal(lanes):4d}"
              f"  {cu64_interval_cycles(lanes):20d}")

    if args.benchmark:
        rng = random.Random(1)
        header, groups, predictions, source = random_cu64_job(rng, LANES)
        start = time.perf_counter()
        outcome = evaluate_job(header, groups, predictions, source)
        elapsed = time.perf_counter() - start
        print(f"64x64 job, {len(outcome.hypotheses)} hypotheses: {elapsed:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
