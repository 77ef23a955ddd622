#!/usr/bin/env python3
# ==============================================================================
# gen_backend_cases.py : stimulus and expectations for the back-end benches
# ==============================================================================
"""Writes cycle-by-cycle stimulus and expected outputs for the quantizer,
dequantizer and reconstruction benches. Expected values come from the
reference model. Usage: gen_backend_cases.py OUTPUT_FOLDER."""

import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hevc_intra as model  # noqa: E402

SEED = 20260516
SENTINEL = (1 << 24) - 1
LOG2 = {4: 2, 8: 3, 16: 4}
SIZE_CODE = {4: 0, 8: 1, 16: 2}

# Cycles from the last beat of a TU to its event
RATE_EVENT_DELAY = 5
SSD_EVENT_DELAY = 4


# ------------------------------------------------------------------------------
# Value helpers
# ------------------------------------------------------------------------------

def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * lane)
    return word


def side_word(size, handle, row, group, first, last):
    return (SIZE_CODE[size] << 12) | (handle << 8) | (row << 4) | (group << 2) | (first << 1) | last


def coefficient_order(size):
    """Coefficient beats: rows of a 4x4, column-group-major otherwise."""
    if size == 4:
        return [(v, 0) for v in range(4)]
    return [(v, k) for k in range(size // 4) for v in range(size)]


def pixel_order(size):
    return [(y, k) for y in range(size) for k in range(size // 4)]


def threshold_coefficient(rng, size, qp):
    """A coefficient at or one below the point where its level steps up."""
    shift = 21 + qp // 6 - LOG2[size]
    offset = 171 << (shift - 9)
    scale = model.QUANT_SCALE[qp % 6]
    level = rng.randint(1, (32767 * scale + offset) >> shift)
    magnitude = -(-((level << shift) - offset) // scale)
    magnitude = min(32767, max(0, magnitude - rng.randint(0, 1)))
    return magnitude if rng.random() < 0.5 else -magnitude


def random_coefficient(rng, size, qp):
    pick = rng.random()
    if pick < 0.25:
        return rng.randint(-8, 8)
    if pick < 0.50:
        return rng.randint(-600, 600)
    if pick < 0.70:
        return rng.randint(-32768, 32767)
    if pick < 0.85:
        return rng.choice([32767, -32767, -32768, 32766, -32766, 1, -1, 0])
    return threshold_coefficient(rng, size, qp)


def random_level(rng):
    pick = rng.random()
    if pick < 0.4:
        return rng.randint(-70, 70)
    if pick < 0.6:
        return rng.randint(-2000, 2000)
    if pick < 0.8:
        return rng.randint(-32768, 32767)
    return rng.choice([32767, -32767, -32768, 1, -1, 0, 6553, -6554, 127, -128])


def random_residual(rng):
    pick = rng.random()
    if pick < 0.6:
        return rng.randint(-300, 300)
    if pick < 0.8:
        return rng.randint(-32768, 32767)
    return rng.choice([32767, -32767, -32768, 255, -255, 256, -256, 0])


# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------

class Schedule:
    """Cycle-by-cycle stimulus with leaf TUs of four consecutive beats placed
    between the beats of block TUs, random stalls and mid-traffic resets."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.handle = 0

    def next_handle(self):
        self.handle = (self.handle + 1) % 16
        return self.handle

    def add(self, rst=0, beat=None, qp=0, force=0):
        self.cycles.append({"rst": rst, "beat": beat, "qp": qp, "force": force})

    def reset(self, length, qp, garbage):
        for _ in range(length):
            beat = garbage() if self.rng.random() < 0.5 else None
            self.add(rst=1, beat=beat, qp=qp)

    def run_cu(self, qp, leaf_tus, block_tus, stall, force, reset_at=None, reset_garbage=None):
        """Beats of one CU; a reset at beat count reset_at abandons what is in flight."""
        leaf_tus = list(leaf_tus)
        block_beats = [beat for tu in block_tus for beat in tu]
        leaf_queue = []
        sent = 0
        # The first cycle carries a beat, which after a reset is the first cycle out of it
        while leaf_tus or leaf_queue or block_beats:
            if reset_at is not None and sent == reset_at:
                self.reset(self.rng.randint(1, 3), qp, reset_garbage)
                return False
            if leaf_queue:
                self.add(beat=leaf_queue.pop(0), qp=qp, force=force)
                sent += 1
                continue
            pick = self.rng.random() if sent else 0.0
            if leaf_tus and (pick < 0.25 or not block_beats):
                leaf_queue = list(leaf_tus.pop(0))
                self.add(beat=leaf_queue.pop(0), qp=qp, force=force)
                sent += 1
            elif block_beats and pick > stall:
                self.add(beat=block_beats.pop(0), qp=qp, force=force)
                sent += 1
            else:
                self.add(qp=qp, force=force)
        return True


def expect_beats(schedule, latency):
    """Output cycle of every beat that no reset drops."""
    resets = [entry["rst"] for entry in schedule.cycles] + [0] * (latency + 8)
    expected = []
    for cycle, entry in enumerate(schedule.cycles):
        beat = entry["beat"]
        if beat is None or entry["rst"]:
            continue
        if any(resets[cycle:cycle + latency]):
            continue
        expected.append((cycle + latency, beat))
    return expected


def expect_events(schedule, delay, totals):
    """Event cycle of every TU whose last beat and event survive the resets."""
    resets = [entry["rst"] for entry in schedule.cycles] + [0] * (delay + 8)
    events = []
    for cycle, entry in enumerate(schedule.cycles):
        beat = entry["beat"]
        if beat is None or entry["rst"] or not beat["last"]:
            continue
        if any(resets[cycle:cycle + delay]):
            continue
        events.append((cycle + delay, beat["handle"], totals[beat["tu"]]))
    return events


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def write_hex(path, title, digits, words):
    with open(path, "w") as stream:
        stream.write("// %s, written by gen_backend_cases.py (seed %d)\n" % (title, SEED))
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def stimulus_words(schedule, data_word):
    words = []
    for entry in schedule.cycles:
        beat = entry["beat"]
        word = (entry["force"] << 86) | (entry["rst"] << 85) | (entry["qp"] << 78)
        if beat is not None:
            word |= (1 << 84) | (beat["side"] << 64) | data_word(beat)
        words.append(word)
    return words + [1 << 87]


# ------------------------------------------------------------------------------
# Quantizer and dequantizer
# ------------------------------------------------------------------------------

def coefficient_tu(rng, schedule, tu_index, size, qp, value):
    handle = schedule.next_handle()
    block = np.array([[value(rng, size, qp) for _ in range(size)] for _ in range(size)], dtype=np.int64)
    order = coefficient_order(size)
    beats = []
    for index, (v, k) in enumerate(order):
        beats.append({
            "tu": tu_index, "size": size, "handle": handle, "v": v, "k": k, "qp": qp,
            "last": index == len(order) - 1,
            "side": side_word(size, handle, v, k, int(index == 0), int(index == len(order) - 1)),
            "lanes": [int(block[v][4 * k + lane]) for lane in range(4)],
        })
    return block, beats


def build_coefficient_schedule(rng, value):
    schedule = Schedule(rng)
    tus = []
    schedule.reset(4, 0, lambda: None)
    qps = list(range(52)) + [rng.randint(0, 51) for _ in range(12)]
    for cu, qp in enumerate(qps):
        leaf, block = [], []
        for size in [16] + [8] * rng.randint(1, 2):
            matrix, beats = coefficient_tu(rng, schedule, len(tus), size, qp, value)
            tus.append((size, qp, matrix))
            block.append(beats)
        for _ in range(rng.randint(2, 5)):
            matrix, beats = coefficient_tu(rng, schedule, len(tus), 4, qp, value)
            tus.append((4, qp, matrix))
            leaf.append(beats)
        stall = rng.choice([0.0, 0.0, 0.3, 0.7])
        reset_at = rng.randint(10, 60) if cu in (20, 41, 55) else None

        def garbage():
            size = rng.choice([4, 8, 16])
            return {"tu": -1, "size": size, "handle": 0, "last": True, "lanes": [rng.randint(-32768, 32767) for _ in range(4)],
                    "side": side_word(size, 0, 0, 0, 1, 1)}

        if schedule.run_cu(qp, leaf, block, stall, force=int(cu % 7 == 3), reset_at=reset_at, reset_garbage=garbage):
            for _ in range(rng.choice([0, 0, 0, 1, 3])):
                schedule.add(qp=qp)
    for _ in range(12):
        schedule.add(qp=0)
    return schedule, tus


def write_quant_cases(folder, rng):
    schedule, tus = build_coefficient_schedule(rng, random_coefficient)
    levels = [model.quantize(matrix, size, qp) for size, qp, matrix in tus]

    # The table is read live: the bench alternates two tables every
    # SWITCH cycles, and a beat reads the table of its index stage, three
    # cycles after it enters.
    tables = [[rng.randint(0, 4095) for _ in range(64)] for _ in range(2)]
    switch = 37
    totals = [0] * len(tus)
    for cycle, entry in enumerate(schedule.cycles):
        beat = entry["beat"]
        if beat is None or entry["rst"] or beat["tu"] < 0:
            continue
        lanes = levels[beat["tu"]][beat["v"]][4 * beat["k"]:4 * beat["k"] + 4]
        totals[beat["tu"]] += model.rate(lanes, tables[((cycle + 3) // switch) % 2])

    def level_word(beat):
        return pack_lanes(levels[beat["tu"]][beat["v"]][4 * beat["k"]:4 * beat["k"] + 4], 16)

    stimulus = stimulus_words(schedule, lambda beat: pack_lanes(beat["lanes"], 16))
    beats = [(cycle << 80) | (beat["side"] << 64) | level_word(beat) for cycle, beat in expect_beats(schedule, 2)]
    events = [(cycle << 24) | (handle << 20) | total for cycle, handle, total in expect_events(schedule, RATE_EVENT_DELAY, totals)]
    write_hex(os.path.join(folder, "quant_stimulus.hex"), "quantizer stimulus", 22, stimulus)
    write_hex(os.path.join(folder, "quant_levels.hex"), "quantizer levels", 26, beats + [SENTINEL << 80])
    write_hex(os.path.join(folder, "quant_rates.hex"), "quantizer rate events", 12, events + [SENTINEL << 24])
    write_hex(os.path.join(folder, "quant_table.hex"), "two rate tables", 3, tables[0] + tables[1])
    write_hex(os.path.join(folder, "quant_switch.hex"), "rate table switch period", 6, [switch])
    return len(stimulus), len(beats), len(events)


def write_dequant_cases(folder, rng):
    schedule, tus = build_coefficient_schedule(rng, lambda generator, size, qp: random_level(generator))
    scaled = [model.dequantize(matrix, size, qp) for size, qp, matrix in tus]

    def coef_word(beat):
        return pack_lanes(scaled[beat["tu"]][beat["v"]][4 * beat["k"]:4 * beat["k"] + 4], 16)

    stimulus = stimulus_words(schedule, lambda beat: pack_lanes(beat["lanes"], 16))
    beats = [(cycle << 80) | (beat["side"] << 64) | coef_word(beat) for cycle, beat in expect_beats(schedule, 2)]
    write_hex(os.path.join(folder, "dequant_stimulus.hex"), "dequantizer stimulus", 22, stimulus)
    write_hex(os.path.join(folder, "dequant_coefs.hex"), "dequantizer coefficients", 26, beats + [SENTINEL << 80])
    return len(stimulus), len(beats), 0


# ------------------------------------------------------------------------------
# Reconstruction
# ------------------------------------------------------------------------------

def pixel_tu(rng, schedule, tu_index, size):
    handle = schedule.next_handle()
    residual = np.array([[random_residual(rng) for _ in range(size)] for _ in range(size)], dtype=np.int64)
    prediction = np.array([[rng.choice([0, 255, rng.randint(0, 255)]) for _ in range(size)] for _ in range(size)], dtype=np.int64)
    original = np.array([[rng.choice([0, 255, rng.randint(0, 255)]) for _ in range(size)] for _ in range(size)], dtype=np.int64)
    order = pixel_order(size)
    beats = []
    for index, (y, k) in enumerate(order):
        columns = slice(4 * k, 4 * k + 4)
        beats.append({
            "tu": tu_index, "size": size, "handle": handle, "y": y, "k": k,
            "last": index == len(order) - 1,
            "side": side_word(size, handle, y, k, int(index == 0), int(index == len(order) - 1)),
            "residual": [int(value) for value in residual[y][columns]],
            "prediction": [int(value) for value in prediction[y][columns]],
            "original": [int(value) for value in original[y][columns]],
        })
    return (size, residual, prediction, original), beats


def write_recon_cases(folder, rng):
    schedule = Schedule(rng)
    tus = []
    schedule.reset(4, 0, lambda: None)
    for cu in range(40):
        leaf, block = [], []
        for size in [16] + [8] * rng.randint(1, 3):
            tu, beats = pixel_tu(rng, schedule, len(tus), size)
            tus.append(tu)
            block.append(beats)
        for _ in range(rng.randint(2, 8)):
            tu, beats = pixel_tu(rng, schedule, len(tus), 4)
            tus.append(tu)
            leaf.append(beats)
        stall = rng.choice([0.0, 0.0, 0.3, 0.7])
        reset_at = rng.randint(5, 60) if cu in (9, 23, 31) else None

        def garbage():
            return {"tu": -1, "size": 4, "handle": 0, "last": True, "side": side_word(4, 0, 0, 0, 1, 1),
                    "residual": [rng.randint(-300, 300) for _ in range(4)],
                    "prediction": [rng.randint(0, 255) for _ in range(4)],
                    "original": [rng.randint(0, 255) for _ in range(4)]}

        if schedule.run_cu(0, leaf, block, stall, force=int(cu % 5 == 2), reset_at=reset_at, reset_garbage=garbage):
            for _ in range(rng.choice([0, 0, 0, 1, 3])):
                schedule.add()
    for _ in range(12):
        schedule.add()

    reconstructions = [model.reconstruct(prediction, residual) for _, residual, prediction, _ in tus]
    totals = [model.ssd(original, reconstruction) for (_, _, _, original), reconstruction in zip(tus, reconstructions)]

    stimulus = []
    for entry in schedule.cycles:
        beat = entry["beat"]
        word = (entry["force"] << 144) | (entry["rst"] << 143)
        if beat is not None:
            word |= (1 << 142) | (beat["side"] << 128)
            word |= pack_lanes(beat["original"], 8) << 96
            word |= pack_lanes(beat["prediction"], 8) << 64
            word |= pack_lanes(beat["residual"], 16)
        stimulus.append(word)
    stimulus.append(1 << 145)

    def rec_word(beat):
        return pack_lanes(reconstructions[beat["tu"]][beat["y"]][4 * beat["k"]:4 * beat["k"] + 4], 8)

    beats = [(cycle << 48) | (beat["side"] << 32) | rec_word(beat) for cycle, beat in expect_beats(schedule, 1)]
    events = [(cycle << 28) | (handle << 24) | total for cycle, handle, total in expect_events(schedule, SSD_EVENT_DELAY, totals)]
    write_hex(os.path.join(folder, "recon_stimulus.hex"), "reconstruction stimulus", 37, stimulus)
    write_hex(os.path.join(folder, "recon_samples.hex"), "reconstruction samples", 18, beats + [SENTINEL << 48])
    write_hex(os.path.join(folder, "recon_ssd.hex"), "reconstruction SSD events", 13, events + [SENTINEL << 28])
    return len(stimulus), len(beats), len(events)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, writer in (("quant", write_quant_cases), ("dequant", write_dequant_cases), ("recon", write_recon_cases)):
        cycles, beats, events = writer(folder, random.Random("%d-%s" % (SEED, name)))
        print("%-8s %6d cycles %6d beats %5d events" % (name, cycles, beats, events))


if __name__ == "__main__":
    main()
