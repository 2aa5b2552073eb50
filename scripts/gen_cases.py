#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py    Testbench cases from the reference model
# ==============================================================================

import argparse
import math
import shutil
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import kdh_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_FILES = ("setup.hex", "mid.hex", "weights_b.hex", "input.hex", "expect.hex",
              "frames.txt", "case.hex")
STIMULUS_FILES = ("setup.hex", "mid.hex", "weights_b.hex", "input.hex")
ECO_PREFIX = "eco_"
C = model.CHANNELS


# ==============================================================================
# Register-port writes
# ==============================================================================

def register_writes(width, height, threshold, head_shift):
    return [
        (model.REG_CTRL, model.CTRL_IRQ_EN),
        (model.REG_FRAME_SIZE, model.frame_size_word(width, height)),
        (model.REG_THRESHOLD, threshold),
        (model.REG_HEAD_SHIFT, head_shift),
    ]


class Loader:
    """Weight writes line by line, tracking the staging line."""

    def __init__(self):
        self.staging = [0] * model.LINE_WORDS
        self.skipped = 0

    def writes(self, weights, rng=None, skip_equal=False, decoys=0):
        lines = weights.image()
        writes = []
        addresses = sorted(lines)
        decoy_lines = set()
        if rng is not None and decoys:
            decoy_lines = set(rng.choice(len(addresses), decoys, replace=False).tolist())

        for number, address in enumerate(addresses):
            content = lines[address]
            words = [int.from_bytes(content[4 * i:4 * i + 4], "little") for i in range(16)]

            # Partial lines never stored, overwritten by the real line
            if number in decoy_lines:
                for offset in rng.choice(15, 4, replace=False):
                    garbage = int(rng.integers(0, 1 << 32))
                    writes.append((address + 4 * int(offset), garbage))
                    self.staging[int(offset)] = garbage

            offsets = list(range(15))
            if rng is not None:
                rng.shuffle(offsets)
            for offset in offsets:
                if skip_equal and self.staging[offset] == words[offset]:
                    self.skipped += 1
                    continue
                writes.append((address + 4 * offset, words[offset]))
                self.staging[offset] = words[offset]
            writes.append((address + model.STORE_OFFSET, words[15]))
            self.staging[15] = words[15]
        return writes


def same_weights(a, b):
    names = ("depthwise", "head", "depthwise_mult", "depthwise_shift", "pointwise_mult",
             "pointwise_shift", "pointwise")
    return all(np.array_equal(np.asarray(getattr(a, n)) & 0xFF, np.asarray(getattr(b, n)) & 0xFF)
               for n in names)


# ==============================================================================
# Weights
# ==============================================================================

def scale_for(deviation, target):
    """Multiplier and shift that take a spread of deviation to about target."""
    gain = target / max(deviation, 1e-9)
    for shift in range(32):
        mult = round(gain * (1 << shift))
        if mult >= 128:
            return min(mult, 255), shift
    return max(1, min(255, round(gain * (1 << 31)))), 31


def shift_bytes(shifts, rng, dirty):
    shifts = np.asarray(shifts, dtype=np.int64)
    if dirty:
        shifts = shifts | (rng.integers(0, 8, shifts.shape) << 5)
    return shifts


def random_weights(rng, features, dirty_shifts=False, logit_target=24.0):
    """Random weights with scales set so every stage spreads over INT8."""
    weights = model.Weights(
        depthwise=np.clip(np.rint(rng.normal(0, 50, (9, C))), -128, 127).astype(np.int64),
        head=np.clip(np.rint(rng.normal(0, 50, (4, C))), -128, 127).astype(np.int64),
        depthwise_mult=np.ones(C, dtype=np.int64),
        depthwise_shift=np.zeros(C, dtype=np.int64),
        pointwise_mult=np.ones(C, dtype=np.int64),
        pointwise_shift=np.zeros(C, dtype=np.int64),
        pointwise=np.clip(np.rint(rng.normal(0, 50, (C, C))), -128, 127).astype(np.int64),
    )

    # Depthwise scales
    acc = np.concatenate([model.depthwise(f, weights)[0].reshape(-1, C) for f in features])
    deviation = acc.std(axis=0)
    targets = rng.uniform(25, 50, C)
    pairs = [scale_for(deviation[c], targets[c]) for c in range(C)]
    weights.depthwise_mult = np.array([m for m, _ in pairs], dtype=np.int64)
    weights.depthwise_shift = shift_bytes([s for _, s in pairs], rng, dirty_shifts)

    # Pointwise scales
    d = np.concatenate([model.depthwise(f, weights)[1].reshape(-1, C) for f in features])
    acc = model.pointwise(d, weights)[0]
    deviation = acc.std(axis=0)
    targets = rng.uniform(25, 50, C)
    pairs = [scale_for(deviation[c], targets[c]) for c in range(C)]
    weights.pointwise_mult = np.array([m for m, _ in pairs], dtype=np.int64)
    weights.pointwise_shift = shift_bytes([s for _, s in pairs], rng, dirty_shifts)

    # Logit shift
    p = model.pointwise(d, weights)[1]
    logits = p @ weights.head.T
    spread = max(np.std(logits[:, 0] - logits[:, 1]), np.std(logits[:, 2] - logits[:, 3]))
    head_shift = int(np.clip(round(math.log2(max(spread, 1) / logit_target)), 0, 31))
    return weights, head_shift


def identity_weights(head_rows):
    """Depthwise and pointwise pass the centre's channels through unchanged."""
    depthwise = np.zeros((9, C), dtype=np.int64)
    depthwise[4] = 2
    pointwise = np.zeros((C, C), dtype=np.int64)
    np.fill_diagonal(pointwise, 4)
    head = np.zeros((4, C), dtype=np.int64)
    for row, channel, value in head_rows:
        head[row, channel] = value
    return model.Weights(
        depthwise=depthwise,
        head=head,
        depthwise_mult=np.full(C, 128, dtype=np.int64),
        depthwise_shift=np.full(C, 8, dtype=np.int64),
        pointwise_mult=np.full(C, 64, dtype=np.int64),
        pointwise_shift=np.full(C, 8, dtype=np.int64),
        pointwise=pointwise,
    )


# ==============================================================================
# Features and thresholds
# ==============================================================================

def random_features(rng, width, height, deviation=40.0):
    noise = rng.normal(0, 1, (height, width, C))
    smooth = noise.copy()
    smooth[:, 1:] += noise[:, :-1]
    smooth[:, :-1] += noise[:, 1:]
    smooth[1:] += noise[:-1]
    smooth[:-1] += noise[1:]
    field = 0.6 * noise + 0.4 * smooth / smooth.std()
    field *= deviation / field.std()
    return np.clip(np.rint(field), -128, 127).astype(np.int64)


def threshold_for(scores, fraction):
    """Threshold that leaves about fraction of the centres as keypoints."""
    candidates = []
    total = 0
    for score in scores:
        mask = model.keypoint_mask(score, -1)
        candidates += score[mask].tolist()
        total += score.size
    wanted = max(1, round(fraction * total))
    ordered = sorted(candidates, reverse=True)
    if wanted >= len(ordered):
        return 0
    return int(ordered[wanted])


def usage(name, values):
    values = np.asarray(values)
    saturated = np.mean((values == 127) | (values == -128))
    zero = np.mean(values == 0)
    return f"{name} sat {saturated:.1%} zero {zero:.1%} std {values.std():.0f}"


# ==============================================================================
# Case writer
# ==============================================================================

class Case:
    rounding = "truncate"

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.head = model.Head(self.rounding)
        self.loader = Loader()
        self.setup = []
        self.mid = []
        self.between = None
        self.frames = []
        self.inputs = []
        self.notes = []

    def load(self, writes):
        model.apply_writes(self.head, writes)
        self.setup += writes

    def frame(self, features, camera):
        """Offer a frame: the input beats and the model's records."""
        if len(self.frames) == 1 and self.between:
            model.apply_writes(self.head, self.between)
        result = self.head.run_frame(features, camera)
        self.inputs += model.input_beats(features, camera)
        self.frames.append(result)
        if len(self.frames) == 1:
            model.apply_writes(self.head, self.mid, busy=True)
        return result

    @property
    def folder_name(self):
        return self.name if self.rounding == "truncate" else ECO_PREFIX + self.name

    def write(self):
        folder = CASES / self.folder_name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        model.write_hex(folder / "setup.hex", [model.write_value(*w) for w in self.setup],
                        model.WRITE_DIGITS)
        model.write_hex(folder / "mid.hex", [model.write_value(*w) for w in self.mid],
                        model.WRITE_DIGITS)
        if self.between is not None:
            model.write_hex(folder / "weights_b.hex",
                            [model.write_value(*w) for w in self.between], model.WRITE_DIGITS)
        inputs = [model.beat_value(b, 256) for b in self.inputs]
        outputs = model.output_values(self.frames)
        model.write_hex(folder / "input.hex", inputs, model.INPUT_DIGITS)
        model.write_hex(folder / "expect.hex", outputs, model.OUTPUT_DIGITS)
        first = self.frames[0]
        model.write_hex(folder / "case.hex",
                        [len(self.frames), len(inputs), len(outputs), first.width, first.height],
                        model.COUNT_DIGITS)

        lines = [model.GENERATED_LINE]
        if self.rounding != "truncate":
            lines.append(f"// pointwise rounding {self.rounding}")
        lines.append("// width height camera threshold head_shift keypoints")
        for f in self.frames:
            lines.append(f"{f.width} {f.height} {f.camera} {f.threshold} {f.head_shift} "
                         f"{len(f.keypoints)}")
        (folder / "frames.txt").write_text("\n".join(lines) + "\n")

        # Round trip through the files
        _, frames = model.run_case(folder, self.rounding)
        if model.output_values(frames) != outputs:
            raise RuntimeError(f"{self.name}: the files do not reproduce the records")

        # An ECO case offers exactly the stimulus of its frozen case
        frozen = CASES / self.name
        if folder != frozen and frozen.exists():
            for name in STIMULUS_FILES:
                if (folder / name).exists() != (frozen / name).exists() or (
                        (folder / name).exists()
                        and (folder / name).read_bytes() != (frozen / name).read_bytes()):
                    raise RuntimeError(f"{folder.name}: {name} differs from {frozen.name}")

        counts = " ".join(str(len(f.keypoints)) for f in self.frames)
        size = sum(p.stat().st_size for p in folder.iterdir())
        print(f"{folder.name:14s} frames {len(self.frames)}  keypoints {counts:12s} "
              f"input {len(inputs):5d}  expect {len(outputs):5d}  {size // 1024} KiB")
        for note in self.notes:
            print(f"{'':14s} {note}")


def check_usage(case, features, weights, head_shift):
    centres = [model.compute_centres(f, weights, head_shift) for f in features]
    d = np.concatenate([c.d.ravel() for c in centres])
    p = np.concatenate([c.p.ravel() for c in centres])
    index = np.concatenate([((c.logits[..., 0] - c.logits[..., 1]) >> head_shift).ravel()
                            for c in centres])
    case.notes.append(f"{usage('d', d)}; {usage('p', p)}; logit index std {index.std():.0f}")
    for values in (d, p):
        saturated = np.mean((values == 127) | (values == -128))
        if saturated > 0.10 or np.mean(values == 0) > 0.15 or values.std() < 10:
            raise RuntimeError(f"{case.name}: poor use of the INT8 range")


# ==============================================================================
# Cases
# ==============================================================================

def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    width, height = 320, 4
    features = random_features(rng, width, height)
    weights, head_shift = random_weights(rng, [features])
    check_usage(case, [features], weights, head_shift)
    score = model.compute_centres(features, weights, head_shift).score
    threshold = threshold_for([score], 0.04)

    case.load(register_writes(width, height, threshold, head_shift))
    case.load(case.loader.writes(weights))
    case.frame(features, 0)
    return case


def case_frames():
    case = Case("frames", 102)
    rng = case.rng
    width, height = 8, 6
    features = [random_features(rng, width, height) for _ in range(3)]
    weights, head_shift = random_weights(rng, features)
    check_usage(case, features, weights, head_shift)
    scores = [model.compute_centres(f, weights, head_shift).score for f in features]
    threshold = threshold_for(scores, 0.12)

    case.load(register_writes(width, height, threshold, head_shift))
    case.load(case.loader.writes(weights, rng))
    for f, camera in zip(features, (0, 1, 0)):
        case.frame(f, camera)
    return case


def case_peaks():
    case = Case("peaks", 103)
    rng = case.rng
    width, height = 10, 6

    # Score is SIG[f0] * SIG[f1], with f1 held at 64
    weights = identity_weights([(0, 0, 1), (2, 1, 1)])
    features = rng.integers(-128, 128, (height, width, C))
    features[:, :, 1] = 64
    features[:, :, 0] = rng.integers(-40, -9, (height, width))
    threshold = int(model.sig(-5) * model.sig(64))

    # Intended keypoints and the centres that must not be
    peaks = {
        (0, 0): 21, (9, 0): 33, (0, 5): 27, (9, 5): 38,
        (4, 0): 12, (5, 5): 30, (0, 2): 9, (9, 3): 17,
        (3, 2): 25, (4, 2): 25,
        (7, 2): 29, (7, 4): 35,
    }
    others = {(6, 3): 20, (2, 4): -5}
    for (x, y), value in {**peaks, **others}.items():
        features[y, x, 0] = value

    case.load(register_writes(width, height, threshold, 0))
    case.load(case.loader.writes(weights))
    case.mid = [(model.REG_THRESHOLD, 0xFFFF)]
    first = case.frame(features, 0)
    case.frame(features, 1)

    wanted = [xy for xy in model.decision_order(width, height) if xy in peaks]
    if first.keypoints != wanted:
        raise RuntimeError(f"peaks: keypoints {first.keypoints}, intended {wanted}")
    case.notes.append("keypoints " + " ".join(f"({x},{y})" for x, y in first.keypoints))
    return case


def case_dense():
    case = Case("dense", 104)
    rng = case.rng
    width, height = 8, 5
    features = [random_features(rng, width, height) for _ in range(2)]
    weights, _ = random_weights(rng, features)

    # Channel 127 passes through and alone drives a flat score
    weights.depthwise[:, 127] = 0
    weights.depthwise[4, 127] = 2
    weights.depthwise_mult[127] = 128
    weights.depthwise_shift[127] = 8
    weights.pointwise[127] = 0
    weights.pointwise[127, 127] = 4
    weights.pointwise_mult[127] = 64
    weights.pointwise_shift[127] = 8
    weights.head[:] = 0
    weights.head[0, 127] = 1
    for f in features:
        f[:, :, 127] = 100
    for x, y in ((2, 1), (6, 3)):
        features[0][y, x, 127] = 0
    features[1][4, 0, 127] = 0

    case.load(register_writes(width, height, 0, 0))
    case.load(case.loader.writes(weights, rng))
    for f, camera in zip(features, (1, 0)):
        case.frame(f, camera)
    return case


def case_random():
    case = Case("random", 105)
    rng = case.rng
    width, height = 12, 5
    features = [random_features(rng, width, height, rng.uniform(30, 50)) for _ in range(2)]
    weights, head_shift = random_weights(rng, features, dirty_shifts=True)
    check_usage(case, features, weights, head_shift)
    threshold = threshold_for([model.compute_centres(features[0], weights, head_shift).score], 0.08)
    head_shift_1 = max(0, head_shift - 1)
    threshold_1 = threshold_for(
        [model.compute_centres(features[1], weights, head_shift_1).score], 0.10)

    case.load(register_writes(width, height, threshold, head_shift))
    case.load(case.loader.writes(weights, rng, skip_equal=True, decoys=12))
    case.mid = [(model.REG_HEAD_SHIFT, head_shift_1 | 0xE0), (model.REG_THRESHOLD, threshold_1)]
    cameras = rng.permutation(2)
    for f, camera in zip(features, cameras):
        case.frame(f, int(camera))
    if not same_weights(case.head.weights(), weights):
        raise RuntimeError("random: weight image differs after the staged writes")
    return case


def case_weights():
    case = Case("weights", 106)
    rng = case.rng
    width, height = 8, 4
    features = [random_features(rng, width, height) for _ in range(2)]
    set_a, head_shift = random_weights(rng, features[:1])
    set_b, _ = random_weights(rng, features[1:], dirty_shifts=True)

    # Repeated words so that set B leaves some staging words unwritten
    set_b.depthwise[1, :64] = set_b.depthwise[0, 64:]
    set_b.depthwise[2, :32] = set_b.depthwise[1, 64:96]
    set_b.pointwise[:64, 5] = set_b.pointwise[64:, 4]

    scores = [model.compute_centres(features[0], set_a, head_shift).score,
              model.compute_centres(features[1], set_b, head_shift).score]
    threshold = threshold_for(scores, 0.15)

    case.load(register_writes(width, height, threshold, head_shift))
    case.load(case.loader.writes(set_a))
    case.between = case.loader.writes(set_b, rng, skip_equal=True)
    case.frame(features[0], 1)
    case.frame(features[1], 0)
    if not same_weights(case.head.weights(), set_b):
        raise RuntimeError("weights: set B not in the weight image")
    case.notes.append(f"set B skips {case.loader.skipped} staging words")
    return case


def case_resize():
    case = Case("resize", 107)
    rng = case.rng
    features = [random_features(rng, 8, 5), random_features(rng, 12, 4)]
    weights, head_shift = random_weights(rng, features)
    check_usage(case, features, weights, head_shift)
    scores = [model.compute_centres(f, weights, head_shift).score for f in features]
    threshold = threshold_for(scores, 0.12)

    case.load(register_writes(8, 5, threshold, head_shift))
    case.load(case.loader.writes(weights))
    case.mid = [(model.REG_FRAME_SIZE, model.frame_size_word(12, 4))]
    case.frame(features[0], 0)
    case.frame(features[1], 1)
    return case


def case_extremes():
    case = Case("extremes", 108)
    rng = case.rng
    width, height = 6, 4

    # Widest accumulators of every stage
    depthwise = np.zeros((9, C), dtype=np.int64)
    depthwise[:, :64] = -128
    depthwise[:, 64:] = 127
    pointwise = np.zeros((C, C), dtype=np.int64)
    pointwise[0::2] = 127
    pointwise[1::2] = -128
    head = np.zeros((4, C), dtype=np.int64)
    head[0, 0::2], head[0, 1::2] = -128, 127
    head[1, 0::2], head[1, 1::2] = 127, -128
    head[2] = rng.integers(-128, 128, C)
    head[3, 0::2], head[3, 1::2] = 127, -128
    weights = model.Weights(
        depthwise=depthwise,
        head=head,
        depthwise_mult=np.full(C, 255, dtype=np.int64),
        depthwise_shift=np.arange(C) % 19,
        pointwise_mult=np.full(C, 255, dtype=np.int64),
        pointwise_shift=np.arange(C) % 22,
        pointwise=pointwise,
    )

    # Columns 0 to 2 drive every a negative, columns 3 to 5 positive
    frame_0 = np.zeros((height, width, C), dtype=np.int64)
    frame_0[:, :3, :64], frame_0[:, :3, 64:] = 127, -128
    frame_0[:, 3:, :64], frame_0[:, 3:, 64:] = -128, 127

    # One position alone, the rest of the frame has S = 0
    frame_1 = np.zeros((height, width, C), dtype=np.int64)
    frame_1[1, 1, :64], frame_1[1, 1, 64:] = -128, 127

    case.load(register_writes(width, height, 0, 0))
    case.load(case.loader.writes(weights))
    case.mid = [(model.REG_HEAD_SHIFT, 31)]
    first = case.frame(frame_0, 1)
    case.frame(frame_1, 1)
    c = first.centres
    case.notes.append(f"a {c.acc_depthwise.min()}..{c.acc_depthwise.max()}, "
                      f"b {c.acc_pointwise.min()}..{c.acc_pointwise.max()}, "
                      f"L {c.logits.min()}..{c.logits.max()}")
    return case


def case_shifts():
    case = Case("shifts", 110)
    rng = case.rng
    width, height = 8, 4
    features = [random_features(rng, width, height) for _ in range(2)]
    weights, head_shift = random_weights(rng, features)

    # Every shift amount, weights scaled down where the multiplier runs out
    def force(values, acc_of, shifts, mult_name, shift_name, axis_rows):
        deviation = acc_of().std(axis=0)
        mults = np.zeros(C, dtype=np.int64)
        for c in range(C):
            gain = rng.uniform(25, 50) / max(deviation[c], 1e-9)
            mult = gain * (1 << int(shifts[c]))
            if mult > 255:
                column = values[c] if axis_rows else values[:, c]
                reduced = np.rint(column * 255 / mult)
                reduced[reduced == 0] = np.sign(column[reduced == 0]) + (column[reduced == 0] == 0)
                if axis_rows:
                    values[c] = reduced
                else:
                    values[:, c] = reduced
                mult = 255
            mults[c] = int(np.clip(round(mult), 1, 255))
        setattr(weights, mult_name, mults)
        setattr(weights, shift_name, np.asarray(shifts, dtype=np.int64))

    depthwise_shifts = rng.permutation(np.arange(C) % 32)
    weights.depthwise_mult = np.ones(C, dtype=np.int64)
    weights.depthwise_shift = np.zeros(C, dtype=np.int64)
    force(weights.depthwise, lambda: np.concatenate(
        [model.depthwise(f, weights)[0].reshape(-1, C) for f in features]),
        depthwise_shifts, "depthwise_mult", "depthwise_shift", False)

    pointwise_shifts = rng.permutation(np.arange(C) % 32)
    weights.pointwise_mult = np.ones(C, dtype=np.int64)
    weights.pointwise_shift = np.zeros(C, dtype=np.int64)
    d = np.concatenate([model.depthwise(f, weights)[1].reshape(-1, C) for f in features])
    force(weights.pointwise, lambda: model.pointwise(d, weights)[0],
          pointwise_shifts, "pointwise_mult", "pointwise_shift", True)

    scores = [model.compute_centres(f, weights, head_shift).score for f in features]
    threshold = threshold_for(scores, 0.15)
    case.load(register_writes(width, height, threshold, head_shift))
    case.load(case.loader.writes(weights, rng))
    first = case.frame(features[0], 0)
    case.frame(features[1], 1)
    case.notes.append(f"{usage('d', first.centres.d)}; {usage('p', first.centres.p)}")
    return case


def normalizer_vectors(rng, count):
    """p vectors that reach every seed index, every k and the end values."""
    def indexes(vector):
        _, values = model.normalize(vector[None])
        return int(values["scaled"][0] >> 16), int(values["k"][0])

    vectors = [np.zeros(C, dtype=np.int64), np.full(C, -128, dtype=np.int64)]
    single = np.zeros(C, dtype=np.int64)
    for value in (-128, 127, 1, -1, 2, 3):
        vector = single.copy()
        vector[rng.integers(0, C)] = value
        vectors.append(vector)

    wanted_index = set(range(16, 64))
    wanted_k = set(range(11))
    for vector in vectors[1:]:
        index, k = indexes(vector)
        wanted_index.discard(index)
        wanted_k.discard(k)

    tries = 0
    while (wanted_index or wanted_k or len(vectors) < count) and tries < 200000:
        tries += 1
        used = int(rng.integers(1, C + 1))
        size = math.exp(rng.uniform(0, math.log(1400)))
        direction = np.zeros(C)
        direction[rng.choice(C, used, replace=False)] = rng.normal(0, 1, used)
        vector = np.clip(np.rint(direction / np.linalg.norm(direction) * size), -128, 127)
        vector = vector.astype(np.int64)
        if not vector.any():
            continue
        index, k = indexes(vector)
        if index in wanted_index or k in wanted_k or (not wanted_index and not wanted_k):
            wanted_index.discard(index)
            wanted_k.discard(k)
            vectors.append(vector)
    if wanted_index or wanted_k:
        raise RuntimeError(f"normalizer: not reached {sorted(wanted_index)} {sorted(wanted_k)}")
    return vectors[:count]


def case_normalizer():
    case = Case("normalizer", 109)
    rng = case.rng
    width, height = 16, 8

    # p equals the centre's input, so each position sets one sum of squares
    weights = identity_weights([(0, 0, 1), (1, 1, 1), (2, 2, 1)])
    vectors = normalizer_vectors(rng, width * height)
    order = rng.permutation(len(vectors))
    features = np.stack([vectors[i] for i in order]).reshape(height, width, C)

    case.load(register_writes(width, height, 0, 0))
    case.load(case.loader.writes(weights, rng))
    first = case.frame(features, 0)
    scales = first.centres.scale
    case.notes.append(f"scales {scales.min()}..{scales.max()}, "
                      f"{len(np.unique(scales))} distinct")
    return case


# ==============================================================================
# Pointwise rounding
# ==============================================================================

# Output kinds of the rounding case as (shift, mp, diagonal weight, bias
# weights on channels 127, 126 and 125). The bias channels hold 1, 64 and -64
# at every position but the wide ones, so that v / 2^shift = d * mp * weight /
# 2^shift plus a fixed fraction.
ROUNDING_KINDS = [
    # d + 1/2 and d - 1/2 at shifts 1 to 14, mp = 2^(s-1) up to 128
    *[(s, 2 ** min(s - 1, 7), 2 ** (s - min(s - 1, 7)), (sign * 2 ** max(s - 8, 0), 0, 0))
      for s in range(1, 14) for sign in (1, -1)],
    (14, 128, -128, (64, 0, 0)), (14, 128, -128, (-64, 0, 0)),

    # Just above and below a half, shallow and deep sticky bits
    (6, 1, 64, (31, 0, 0)), (6, 1, 64, (33, 0, 0)), (6, 1, 64, (-31, 0, 0)), (6, 1, 64, (-33, 0, 0)),
    (12, 128, 32, (15, 0, 0)), (12, 128, 32, (17, 0, 0)),
    (12, 128, 32, (-15, 0, 0)), (12, 128, 32, (-17, 0, 0)),

    # Quarters
    (2, 1, 4, (1, 0, 0)), (2, 1, 4, (3, 0, 0)), (2, 1, 4, (-1, 0, 0)), (2, 1, 4, (-3, 0, 0)),

    # -1/2 and +1/2 plus d / 2^14 at shift 21
    (21, 128, 1, (0, -128, 0)), (21, 128, 1, (0, 0, -128)),

    # Ties that round into saturation, 3d + 3/2 and 3d - 3/2
    (1, 3, 2, (1, 0, 0)), (1, 3, 2, (-1, 0, 0)),

    # Shift of zero
    (0, 1, 1, (0, 0, 0)), (0, 2, 1, (0, 0, 0)),

    # Largest shifts
    (31, 255, 127, (0, 0, 0)), (31, 255, -128, (0, 0, 0)), (30, 255, 127, (127, 0, 0)),
]
BIAS_CHANNELS = (127, 126, 125)
BIAS_VALUES = (1, 64, -64)

# A tie at the widest shift needs v = 2^28 at shift 29, which only b = 2^21
# (every d and every weight -128) times mp = 128 reaches. It is +1/2 and
# rounds to 0. Each row kind is (shift, mp, weight on every channel), fed at
# the wide positions where every d is -128.
WIDEST_TIE_SHIFT = 29
WIDE_ROWS = [
    (29, 128, -128),    # 2^28, the tie
    (29, 129, -128),    # 2^28 + 2^21, up to 1
    (29, 127, -128),    # 2^28 - 2^21, down to 0
    (29, 129, 127),     # -2^28 + 2^14, up to 0
    (29, 130, 127),     # -2^28 - 2064384, down to -1
]
WIDE_POSITIONS = 2

# Depthwise outputs near the ends, for the positions that test saturation
SATURATING = {
    (1, 1): (127, 126, -128, -127),
    (1, 3): (41, 42, 43, -42, -43, -44),
    (0, 2): (63, 64, -64, -65),
}


def rounding_weights():
    depthwise = np.zeros((9, C), dtype=np.int64)
    depthwise[4] = 2
    pointwise = np.zeros((C, C), dtype=np.int64)
    mult = np.zeros(C, dtype=np.int64)
    shift = np.zeros(C, dtype=np.int64)
    kinds = {}
    first_row = C - len(BIAS_CHANNELS) - len(WIDE_ROWS)
    for o in range(first_row):
        kind = ROUNDING_KINDS[o % len(ROUNDING_KINDS)]
        s, m, w, biases = kind
        shift[o], mult[o], pointwise[o, o] = s, m, w
        for channel, bias in zip(BIAS_CHANNELS, biases):
            pointwise[o, channel] = bias
        kinds[o] = kind
    for o, (s, m, w) in enumerate(WIDE_ROWS, first_row):
        shift[o], mult[o], pointwise[o] = s, m, w
        kinds[o] = (s, m, w, (w,) * len(BIAS_CHANNELS))

    # Every fourth channel takes 3/2 of its input in the depthwise layer, so
    # an odd input is a tie there that must still truncate. A weight of 3
    # rather than 1 keeps -128 reachable for the wide positions.
    for o, (s, m, _, _) in kinds.items():
        if o % 4 == 3 and (s, m) not in SATURATING:
            depthwise[4, o] = 3

    # p[127] = (64 + 3 * 64) >> 8 = 1 at every centre, also where every d is
    # -128, so the score is equal at every centre and every centre is a
    # keypoint.
    pointwise[127, 126] = 1
    pointwise[127, 125] = -3
    mult[127], shift[127] = 1, 8
    head = np.zeros((4, C), dtype=np.int64)
    head[0, 127] = 1

    # p[126] = -256 >> 8 = -1 marks a wide position and is 0 elsewhere. Its
    # weight cancels the wide rows' outputs in the second logit pair, and the
    # rows' weights of 1 to 16 make any error of one in them change the score.
    pointwise[126, 126] = 1
    pointwise[126, 125] = 1
    mult[126], shift[126] = 1, 8
    row_weights = 1 << np.arange(len(WIDE_ROWS))
    row_outputs = [model.requantize(-128 * w * C, m, s, "half_even")
                   for s, m, w in WIDE_ROWS]
    head[2, first_row:first_row + len(WIDE_ROWS)] = row_weights
    head[3, 126] = -int(np.dot(row_weights, row_outputs))
    weights = model.Weights(
        depthwise=depthwise,
        head=head,
        depthwise_mult=np.full(C, 128, dtype=np.int64),
        depthwise_shift=np.full(C, 8, dtype=np.int64),
        pointwise_mult=mult,
        pointwise_shift=shift,
        pointwise=pointwise,
    )
    return weights, kinds


def rounding_features(rng, weights, kinds, width, height, saturating, wide):
    """Small d at most centres, large ones at the saturating centres and
    -128 on every channel at the wide centres."""
    features = np.zeros((height, width, C), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            if (y * width + x) in wide:
                features[y, x] = -128
                continue
            for o, (s, m, _, _) in kinds.items():
                if (y * width + x) in saturating and (s, m) in SATURATING:
                    features[y, x, o] = int(rng.choice(SATURATING[(s, m)]))
                elif weights.depthwise[4, o] == 3:
                    features[y, x, o] = int(rng.integers(-3, 4))
                else:
                    features[y, x, o] = int(rng.integers(-4, 5))
            for channel, value in zip(BIAS_CHANNELS, BIAS_VALUES):
                features[y, x, channel] = value
    return features


def rounding_tally(frames, weights):
    """Counts of the rounding events that the case must reach."""
    tally = dict.fromkeys(("tie even +", "tie odd +", "tie even -", "tie odd -", "above half",
                           "below half", "rounds into 127", "rounds to -128", "shift 0",
                           "shift 31 negative", "deep tie", "widest-shift tie",
                           "widest-shift near half", "depthwise tie"), 0)
    for frame in frames:
        c = frame.centres
        v = c.acc_pointwise * weights.pointwise_mult
        s = weights.pointwise_shift & 31
        q = v >> s
        r = v - (q << s)
        half = (1 << s) >> 1
        tie = (s > 0) & (r == half)
        odd = (q & 1) == 1
        tally["tie even +"] += int(np.sum(tie & ~odd & (q >= 0)))
        tally["tie odd +"] += int(np.sum(tie & odd & (q >= 0)))
        tally["tie even -"] += int(np.sum(tie & ~odd & (q < 0)))
        tally["tie odd -"] += int(np.sum(tie & odd & (q < 0)))
        tally["above half"] += int(np.sum((s > 0) & (r > half) & (r - half < (1 << np.maximum(s - 3, 0)))))
        tally["below half"] += int(np.sum((s > 0) & (r < half) & (half - r < (1 << np.maximum(s - 3, 0)))))
        tally["rounds into 127"] += int(np.sum(tie & (q == 127)))
        tally["rounds to -128"] += int(np.sum(tie & (q == -129)))
        tally["shift 0"] += int(np.sum(np.broadcast_to(s == 0, v.shape)))
        tally["shift 31 negative"] += int(np.sum((s == 31) & (v < 0)))
        tally["deep tie"] += int(np.sum(tie & (s >= 21)))
        widest = s == WIDEST_TIE_SHIFT
        tally["widest-shift tie"] += int(np.sum(tie & widest))
        tally["widest-shift near half"] += int(np.sum(
            widest & (r != half) & (np.abs(r - half) < (1 << np.maximum(s - 3, 0)))))
        depthwise_shift = weights.depthwise_shift & 31
        depthwise_rest = (c.acc_depthwise * weights.depthwise_mult) & ((1 << depthwise_shift) - 1)
        tally["depthwise tie"] += int(np.sum((depthwise_shift > 0)
                                             & (depthwise_rest == (1 << depthwise_shift) >> 1)))
    return tally


def case_rounding():
    case = Case("rounding", 111)
    rng = case.rng
    width, height = 8, 8
    weights, kinds = rounding_weights()
    saturating = set(rng.choice(width * height, 10, replace=False).tolist())
    others = sorted(set(range(width * height)) - saturating)
    wide = set(rng.choice(others, WIDE_POSITIONS, replace=False).tolist())
    features = rounding_features(rng, weights, kinds, width, height, saturating, wide)

    case.load(register_writes(width, height, 0, 0))
    case.load(case.loader.writes(weights, rng))
    first = case.frame(features, 1)
    if len(first.keypoints) != width * height:
        raise RuntimeError(f"rounding: {len(first.keypoints)} keypoints, not every centre")

    # The records must differ from those of the frozen design
    truncated = model.compute_centres(features, weights, 0, "truncate")
    if np.array_equal(truncated.codes, first.centres.codes):
        raise RuntimeError("rounding: the descriptors do not show the rounding")

    tally = rounding_tally([first], weights)
    missing = [name for name, count in tally.items() if count == 0]
    if missing:
        raise RuntimeError(f"rounding: not reached {missing}")
    case.notes.append(", ".join(f"{name} {count}" for name, count in tally.items()))
    differ = int(np.sum(np.any(truncated.codes != first.centres.codes, axis=-1)))
    case.notes.append(f"{differ} of {width * height} descriptors differ from truncation")
    return case


GENERATORS = {
    "workload": case_workload,
    "frames": case_frames,
    "peaks": case_peaks,
    "dense": case_dense,
    "random": case_random,
    "weights": case_weights,
    "resize": case_resize,
    "extremes": case_extremes,
    "shifts": case_shifts,
    "normalizer": case_normalizer,
}

# Cases of the ECO database alone
ECO_GENERATORS = {
    "rounding": case_rounding,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("cases", nargs="*", help=f"cases to write (default all: {' '.join(GENERATORS)})")
    parser.add_argument("--rounding", choices=("truncate", "half_even"),
                        help="pointwise rounding of the cases to write: truncate for the frozen "
                             "design, half_even for the ECO database (eco_NAME, with "
                             f"{' '.join(ECO_GENERATORS)} added); default both")
    args = parser.parse_args()

    for rounding in [args.rounding] if args.rounding else ["truncate", "half_even"]:
        Case.rounding = rounding
        generators = dict(GENERATORS)
        if rounding != "truncate":
            generators.update(ECO_GENERATORS)
        for name in args.cases or generators:
            if name not in generators:
                if args.rounding or name not in ECO_GENERATORS:
                    parser.error(f"unknown case {name} for rounding {rounding}")
                continue
            generators[name]().write()

    total = sum(p.stat().st_size for p in CASES.rglob("*") if p.is_file())
    print(f"tests/cases: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
