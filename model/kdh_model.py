#!/usr/bin/env python3
# ==============================================================================
# kdh_model.py    Bit-exact reference model of the head
# ==============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kdh_tables  # noqa: E402

SIG_TABLE = np.array(kdh_tables.SIG, dtype=np.int64)
RSQ_TABLE = np.array(kdh_tables.RSQ, dtype=np.int64)
RCP_TABLE = np.array(kdh_tables.RCP, dtype=np.int64)

CHANNELS = 128
TAPS = 9
BEATS_PER_POSITION = 4
CHANNELS_PER_BEAT = 32

# ==============================================================================
# Register and weight address map
# ==============================================================================

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_IRQ_STATUS = 0x0C
REG_FRAME_SIZE = 0x10
REG_THRESHOLD = 0x14
REG_HEAD_SHIFT = 0x18
REG_FRAME_COUNT = 0x1C

ID_VALUE = 0x4B444801
FRAME_SIZE_RESET = 0x00F00140
CTRL_PAUSE = 0x1
CTRL_IRQ_EN = 0x2

DEPTHWISE_BASE = 0x1000
HEAD_BASE = 0x1800
DEPTHWISE_MULT_BASE = 0x1A00
DEPTHWISE_SHIFT_BASE = 0x1A80
POINTWISE_MULT_BASE = 0x1B00
POINTWISE_SHIFT_BASE = 0x1B80
POINTWISE_BASE = 0x4000

WEIGHT_RANGES = (
    (0x1000, 0x147F),
    (0x1800, 0x1BFF),
    (0x4000, 0x7FFF),
)
LINE_BYTES = 64
LINE_WORDS = 16
STORE_OFFSET = 60

OKAY = 0
SLVERR = 2

WIDTH_RANGE = (4, 320)
HEIGHT_RANGE = (4, 240)


def in_weight_map(address):
    return any(low <= address <= high for low, high in WEIGHT_RANGES)


def frame_size_word(width, height):
    return (height << 16) | width


# ==============================================================================
# Weights
# ==============================================================================

@dataclass
class Weights:
    depthwise: np.ndarray          # wd[t][c], int8 values
    head: np.ndarray               # wh[k][o]
    depthwise_mult: np.ndarray     # md[c], 0..255
    depthwise_shift: np.ndarray    # whole shift byte, low five bits used
    pointwise_mult: np.ndarray     # mp[o]
    pointwise_shift: np.ndarray    # whole shift byte
    pointwise: np.ndarray          # wp[o][j]

    def image(self):
        """Return the weight memory as {line address: 64 bytes}."""
        memory = np.zeros(0x8000, dtype=np.uint8)
        memory[DEPTHWISE_BASE:DEPTHWISE_BASE + TAPS * CHANNELS] = \
            np.asarray(self.depthwise, dtype=np.int64).reshape(-1).astype(np.uint8)
        memory[HEAD_BASE:HEAD_BASE + 4 * CHANNELS] = \
            np.asarray(self.head, dtype=np.int64).reshape(-1).astype(np.uint8)
        memory[DEPTHWISE_MULT_BASE:DEPTHWISE_MULT_BASE + CHANNELS] = self.depthwise_mult
        memory[DEPTHWISE_SHIFT_BASE:DEPTHWISE_SHIFT_BASE + CHANNELS] = self.depthwise_shift
        memory[POINTWISE_MULT_BASE:POINTWISE_MULT_BASE + CHANNELS] = self.pointwise_mult
        memory[POINTWISE_SHIFT_BASE:POINTWISE_SHIFT_BASE + CHANNELS] = self.pointwise_shift
        memory[POINTWISE_BASE:POINTWISE_BASE + CHANNELS * CHANNELS] = \
            np.asarray(self.pointwise, dtype=np.int64).T.reshape(-1).astype(np.uint8)
        lines = {}
        for low, high in WEIGHT_RANGES:
            for address in range(low, high + 1, LINE_BYTES):
                lines[address] = bytes(memory[address:address + LINE_BYTES])
        return lines


def weights_from_memory(memory):
    """Decode the weight memory (uint8 array of 0x8000 bytes) into Weights."""
    signed = memory.view(np.int8).astype(np.int64)
    unsigned = memory.astype(np.int64)
    return Weights(
        depthwise=signed[DEPTHWISE_BASE:DEPTHWISE_BASE + TAPS * CHANNELS].reshape(TAPS, CHANNELS),
        head=signed[HEAD_BASE:HEAD_BASE + 4 * CHANNELS].reshape(4, CHANNELS),
        depthwise_mult=unsigned[DEPTHWISE_MULT_BASE:DEPTHWISE_MULT_BASE + CHANNELS],
        depthwise_shift=unsigned[DEPTHWISE_SHIFT_BASE:DEPTHWISE_SHIFT_BASE + CHANNELS],
        pointwise_mult=unsigned[POINTWISE_MULT_BASE:POINTWISE_MULT_BASE + CHANNELS],
        pointwise_shift=unsigned[POINTWISE_SHIFT_BASE:POINTWISE_SHIFT_BASE + CHANNELS],
        pointwise=signed[POINTWISE_BASE:POINTWISE_BASE + CHANNELS * CHANNELS]
        .reshape(CHANNELS, CHANNELS).T.copy(),
    )


# ==============================================================================
# Arithmetic
# ==============================================================================

def requantize(acc, mult, shift, rounding="truncate"):
    """sat8 of acc * mult / 2^shift, truncated or rounded half to even.

    shift is a whole shift byte or a shift, only its low five bits are used.
    Accepts Python integers or numpy arrays (broadcast).
    """
    scalar = np.isscalar(acc) and np.isscalar(mult) and np.isscalar(shift)
    product = np.asarray(acc, dtype=np.int64) * np.asarray(mult, dtype=np.int64)
    amount = np.asarray(shift, dtype=np.int64) & 31
    quotient = product >> amount
    if rounding == "truncate":
        value = quotient
    elif rounding == "half_even":
        remainder = product - (quotient << amount)
        half = (np.int64(1) << amount) >> 1
        up = (remainder > half) | ((remainder == half) & (amount > 0) & ((quotient & 1) == 1))
        value = quotient + up.astype(np.int64)
    else:
        raise ValueError(f"unknown rounding {rounding!r}")
    value = np.clip(value, -128, 127)
    return int(value) if scalar else value


def depthwise(features, weights):
    """Depthwise accumulators a and outputs d for every centre, shape (H, W, 128)."""
    features = np.asarray(features, dtype=np.int64)
    height, width, _ = features.shape
    padded = np.zeros((height + 2, width + 2, CHANNELS), dtype=np.int64)
    padded[1:-1, 1:-1] = features
    acc = np.zeros((height, width, CHANNELS), dtype=np.int64)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            tap = 3 * (dy + 1) + (dx + 1)
            window = padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
            acc += window * weights.depthwise[tap]
    return acc, requantize(acc, weights.depthwise_mult, weights.depthwise_shift)


def pointwise(d, weights, rounding="truncate"):
    """Pointwise accumulators b and outputs p."""
    acc = np.asarray(d, dtype=np.int64) @ weights.pointwise.T
    return acc, requantize(acc, weights.pointwise_mult, weights.pointwise_shift, rounding)


def sig(index):
    return SIG_TABLE[np.asarray(index, dtype=np.int64) - kdh_tables.SIG_FIRST]


def score_heads(p, weights, head_shift):
    """Logits L, softmax outputs rep and rel, and the score."""
    logits = np.asarray(p, dtype=np.int64) @ weights.head.T
    amount = head_shift & 31
    rep_index = np.clip((logits[..., 0] - logits[..., 1]) >> amount, -128, 127)
    rel_index = np.clip((logits[..., 2] - logits[..., 3]) >> amount, -128, 127)
    rep = sig(rep_index)
    rel = sig(rel_index)
    return logits, rep, rel, rep * rel


def reciprocal_square_root(total):
    """k, S' and the steps to y1 for sums of squares S > 0."""
    total = np.asarray(total, dtype=np.int64)

    # Largest k with S * 4^k < 2^22
    k = np.zeros_like(total)
    for candidate in range(1, 11):
        k = np.where((total << (2 * candidate)) < (1 << 22), candidate, k)
    scaled = total << (2 * k)

    y0 = RSQ_TABLE[(scaled >> 16) - kdh_tables.RSQ_FIRST]
    u = scaled >> 6
    t = (y0 * y0) >> 14
    v = (u * t) >> 16
    w = np.maximum(0, 49152 - v)
    y1 = (y0 * w) >> 15
    return dict(S=total, k=k, scaled=scaled, y0=y0, u=u, t=t, v=v, w=w, y1=y1)


def normalize(p):
    """Normalizer, returns n and the intermediate values as a dict."""
    p = np.asarray(p, dtype=np.int64)
    total = np.sum(p * p, axis=-1)
    nonzero = total > 0

    # S = 0 takes the path of S = 1 and is zeroed at the end
    values = reciprocal_square_root(np.where(nonzero, total, 1))
    values["S"] = total
    k = values["k"]
    n = np.clip((p * values["y1"][..., None]) >> (18 - k)[..., None], -128, 127)
    n = np.where(nonzero[..., None], n, 0)
    return n, values


def compress(n):
    """Scale s and 4-bit codes q."""
    n = np.asarray(n, dtype=np.int64)
    scale = np.max(np.abs(n), axis=-1)
    reciprocal = RCP_TABLE[scale]
    codes = np.clip((n * reciprocal[..., None] + 2048) >> 12, -8, 7)
    return scale, codes


@dataclass
class Centres:
    acc_depthwise: np.ndarray
    d: np.ndarray
    acc_pointwise: np.ndarray
    p: np.ndarray
    logits: np.ndarray
    rep: np.ndarray
    rel: np.ndarray
    score: np.ndarray
    n: np.ndarray
    scale: np.ndarray
    codes: np.ndarray


def compute_centres(features, weights, head_shift, rounding="truncate"):
    """Every per-centre value of a frame, features of shape (H, W, 128)."""
    acc_depthwise, d = depthwise(features, weights)
    acc_pointwise, p = pointwise(d, weights, rounding)
    logits, rep, rel, score = score_heads(p, weights, head_shift)
    n, _ = normalize(p)
    scale, codes = compress(n)
    return Centres(acc_depthwise, d, acc_pointwise, p, logits, rep, rel, score, n, scale, codes)


# ==============================================================================
# Keypoint selection
# ==============================================================================

def keypoint_mask(score, threshold):
    """Centres above threshold and not below any of their eight neighbours."""
    score = np.asarray(score, dtype=np.int64)
    height, width = score.shape

    # Outside the frame is below every real score
    padded = np.full((height + 2, width + 2), -1, dtype=np.int64)
    padded[1:-1, 1:-1] = score
    peak = score > threshold
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy or dx:
                peak &= score >= padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
    return peak


def decision_order(width, height):
    """Centres in the order they are decided."""
    if height < 2:
        raise ValueError("a frame has at least two rows")
    order = [(x, y) for y in range(height - 2) for x in range(width)]
    for x in range(width):
        order.append((x, height - 2))
        order.append((x, height - 1))
    return order


def select_keypoints(score, threshold):
    """Keypoints as (x, y) in decision order."""
    mask = keypoint_mask(score, threshold)
    height, width = mask.shape
    return [(x, y) for x, y in decision_order(width, height) if mask[y, x]]


# ==============================================================================
# Stream beats
# ==============================================================================

# A beat is (flags, data) with flags = {tlast, tuser[1:0]}, the first hex
# digit of a line in the case files.
FLAG_FIRST = 0x1
FLAG_CAMERA = 0x2
FLAG_LAST = 0x4
FLAG_EOF = 0x1
FLAG_HEADER = 0x2

HEADER_FLAGS = FLAG_HEADER
DESCRIPTOR_FLAGS = 0x0
LAST_DESCRIPTOR_FLAGS = FLAG_LAST
EOF_FLAGS = FLAG_LAST | FLAG_HEADER | FLAG_EOF


def input_beats(features, camera):
    """Feature beats of one frame, camera bit on every beat."""
    features = np.asarray(features, dtype=np.int64)
    height, width, _ = features.shape
    raw = (features & 0xFF).astype(np.uint8)
    beats = []
    for y in range(height):
        for x in range(width):
            for part in range(BEATS_PER_POSITION):
                chunk = raw[y, x, CHANNELS_PER_BEAT * part:CHANNELS_PER_BEAT * (part + 1)]
                data = int.from_bytes(chunk.tobytes(), "little")
                flags = FLAG_CAMERA if camera else 0
                if y == 0 and x == 0 and part == 0:
                    flags |= FLAG_FIRST
                if x == width - 1 and part == BEATS_PER_POSITION - 1:
                    flags |= FLAG_LAST
                beats.append((flags, data))
    return beats


def features_from_beats(beats, width, height):
    """Inverse of input_beats for the beats of one frame."""
    if len(beats) != width * height * BEATS_PER_POSITION:
        raise ValueError(f"{len(beats)} beats for a {width}x{height} frame")
    raw = b"".join(data.to_bytes(32, "little") for _, data in beats)
    return np.frombuffer(raw, dtype=np.int8).astype(np.int64).reshape(height, width, CHANNELS)


def header_data(x, y, score, scale, camera, frame):
    return (
        (x & 0x1FF)
        | (y & 0xFF) << 16
        | (score & 0xFFFF) << 32
        | (scale & 0xFF) << 48
        | (camera & 1) << 56
        | (frame & 0xFFFF) << 64
    )


def descriptor_data(codes):
    """Four descriptor beats of 32 codes each."""
    words = []
    for part in range(4):
        word = 0
        for i in range(32):
            word |= (int(codes[32 * part + i]) & 0xF) << (4 * i)
        words.append(word)
    return words


def eof_data(count, camera, frame):
    return (count & 0xFFFFFFFF) | (camera & 1) << 56 | (frame & 0xFFFF) << 64


def record_beats(x, y, score, scale, codes, camera, frame):
    beats = [(HEADER_FLAGS, header_data(x, y, score, scale, camera, frame))]
    words = descriptor_data(codes)
    for part, word in enumerate(words):
        beats.append((LAST_DESCRIPTOR_FLAGS if part == 3 else DESCRIPTOR_FLAGS, word))
    return beats


# ==============================================================================
# Head
# ==============================================================================

@dataclass
class Frame:
    number: int
    camera: int
    width: int
    height: int
    threshold: int
    head_shift: int
    centres: Centres
    keypoints: list
    beats: list = field(default_factory=list)


class Head:
    """Register state, weight memory with its staging line, frame counter."""

    def __init__(self, pointwise_rounding="truncate"):
        self.pointwise_rounding = pointwise_rounding
        self.memory = np.zeros(0x8000, dtype=np.uint8)
        self.staging = [0] * LINE_WORDS
        self.reset()

    def reset(self):
        """Core reset: registers and counters, the memories are kept."""
        self.ctrl = 0
        self.irq_status = 0
        self.frame_size = FRAME_SIZE_RESET
        self.threshold = 0
        self.head_shift = 0
        self.frame_count = 0
        self.frame_number = 0

    @property
    def width(self):
        return self.frame_size & 0x1FF

    @property
    def height(self):
        return (self.frame_size >> 16) & 0xFF

    def write(self, address, data, busy=False):
        """One register-port write, returns OKAY or SLVERR.

        busy tells that the head is not idle, so a weight write is refused.
        """
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address < 0x20:
            return self._write_register(address, data)
        if not in_weight_map(address):
            return SLVERR
        if busy:
            return SLVERR
        offset = address % LINE_BYTES
        self.staging[offset // 4] = data
        if offset == STORE_OFFSET:
            line = address - offset
            raw = b"".join(word.to_bytes(4, "little") for word in self.staging)
            self.memory[line:line + LINE_BYTES] = np.frombuffer(raw, dtype=np.uint8)
        return OKAY

    def _write_register(self, address, data):
        if address == REG_CTRL:
            self.ctrl = data & 0x3
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data & 0x1
        elif address == REG_FRAME_SIZE:
            width = data & 0x1FF
            height = (data >> 16) & 0xFF
            if not (WIDTH_RANGE[0] <= width <= WIDTH_RANGE[1]
                    and HEIGHT_RANGE[0] <= height <= HEIGHT_RANGE[1]):
                return SLVERR
            self.frame_size = frame_size_word(width, height)
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == REG_HEAD_SHIFT:
            self.head_shift = data & 0x1F
        return OKAY

    def read(self, address):
        """One register-port read of an idle head, returns (data, response)."""
        address &= 0xFFFC
        if address >= 0x20:
            return 0, SLVERR
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_STATUS: 0x3,
            REG_IRQ_STATUS: self.irq_status,
            REG_FRAME_SIZE: self.frame_size,
            REG_THRESHOLD: self.threshold,
            REG_HEAD_SHIFT: self.head_shift,
            REG_FRAME_COUNT: self.frame_count,
        }
        return values[address], OKAY

    def weights(self):
        return weights_from_memory(self.memory)

    def run_frame(self, features, camera):
        """Start a frame with the current settings and compute all of it."""
        features = np.asarray(features, dtype=np.int64)
        width, height = self.width, self.height
        if features.shape != (height, width, CHANNELS):
            raise ValueError(f"features {features.shape} for a {width}x{height} frame")
        centres = compute_centres(features, self.weights(), self.head_shift, self.pointwise_rounding)
        keypoints = select_keypoints(centres.score, self.threshold)
        frame = Frame(self.frame_number, camera & 1, width, height, self.threshold,
                      self.head_shift, centres, keypoints)
        for x, y in keypoints:
            frame.beats += record_beats(x, y, int(centres.score[y, x]), int(centres.scale[y, x]),
                                        centres.codes[y, x], frame.camera, frame.number)
        frame.beats.append((EOF_FLAGS, eof_data(len(keypoints), frame.camera, frame.number)))

        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self.irq_status = 1
        return frame


# ==============================================================================
# Case files
# ==============================================================================

GENERATED_LINE = "// generated by scripts/gen_cases.py; do not edit"
WRITE_DIGITS = 12
INPUT_DIGITS = 65
OUTPUT_DIGITS = 33
COUNT_DIGITS = 8


def write_hex(path, values, digits, comments=()):
    lines = [GENERATED_LINE] + [f"// {text}" for text in comments]
    lines += [f"{value:0{digits}x}" for value in values]
    lines.append("f" * digits)
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, digits):
    """Values of a case file up to its sentinel; raises on a malformed file."""
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
        if text.lower() == "f" * digits:
            return values
        values.append(int(text, 16))
    raise ValueError(f"{path}: no sentinel line")


def beat_value(beat, data_bits):
    flags, data = beat
    return flags << data_bits | data


def value_beat(value, data_bits):
    return value >> data_bits, value & ((1 << data_bits) - 1)


def write_value(address, data):
    return (address & 0xFFFF) << 32 | (data & 0xFFFFFFFF)


def value_write(value):
    return value >> 32, value & 0xFFFFFFFF


def read_writes(path):
    path = Path(path)
    if not path.exists():
        return []
    return [value_write(value) for value in read_hex(path, WRITE_DIGITS)]


def apply_writes(head, writes, busy=False, strict=True):
    responses = []
    for address, data in writes:
        response = head.write(address, data, busy)
        if strict and response != OKAY:
            raise ValueError(f"write {address:04x} <= {data:08x} answered SLVERR")
        responses.append(response)
    return responses


def run_stream(head, beats, mid_writes=(), between_writes=()):
    """Model an input stream as the bench offers it.

    mid_writes are applied after the start of frame 0, where a weight write
    is refused. between_writes are applied while idle before frame 1.
    """
    frames = []
    position = 0
    while True:
        while position < len(beats) and not beats[position][0] & FLAG_FIRST:
            position += 1
        if position >= len(beats):
            return frames
        if len(frames) == 1:
            apply_writes(head, between_writes)
        count = head.width * head.height * BEATS_PER_POSITION
        frame_beats = beats[position:position + count]
        if len(frame_beats) != count:
            raise ValueError(f"frame {len(frames)} has {len(frame_beats)} of {count} beats")
        camera = (frame_beats[0][0] & FLAG_CAMERA) >> 1
        features = features_from_beats(frame_beats, head.width, head.height)
        frames.append(head.run_frame(features, camera))
        if len(frames) == 1:
            apply_writes(head, mid_writes, busy=True, strict=False)
        position += count


def run_case(case, pointwise_rounding="truncate"):
    """Model a case folder from its setup, mid, weights_b and input files."""
    case = Path(case)
    head = Head(pointwise_rounding)
    apply_writes(head, read_writes(case / "setup.hex"))
    beats = [value_beat(value, 256) for value in read_hex(case / "input.hex", INPUT_DIGITS)]
    frames = run_stream(head, beats, read_writes(case / "mid.hex"), read_writes(case / "weights_b.hex"))
    return head, frames


def output_values(frames):
    return [beat_value(beat, 128) for frame in frames for beat in frame.beats]


# ==============================================================================
# Command line
# ==============================================================================

def describe_beat(flags, data):
    if flags == EOF_FLAGS:
        return (f"end   count={data & 0xFFFFFFFF} camera={(data >> 56) & 1} "
                f"frame={(data >> 64) & 0xFFFF}")
    if flags == HEADER_FLAGS:
        return (f"head  x={data & 0x1FF} y={(data >> 16) & 0xFF} score={(data >> 32) & 0xFFFF} "
                f"scale={(data >> 48) & 0xFF} camera={(data >> 56) & 1} frame={(data >> 64) & 0xFFFF}")
    codes = [((data >> (4 * i)) & 0xF) - (16 if (data >> (4 * i)) & 0x8 else 0) for i in range(32)]
    return "desc  " + " ".join(f"{code:+d}" for code in codes)


EPILOG = """\
commands:
  run CASE      model tests/cases/CASE (or a folder) and print its frames
  check CASE    model a case folder and compare with its expect.hex
  show CASE     print the records of a case folder beat by beat

Python entry points (import kdh_model):
  Head(pointwise_rounding)      registers, weight memory, staging line;
                                write(address, data, busy), run_frame(features, camera)
  run_case(folder)              model a case folder, returns (head, frames)
  run_stream(head, beats, ...)  model input beats with mid-frame and between-frame writes
  compute_centres(features, weights, head_shift, rounding)
                                every per-centre value of an (H, W, 128) frame
  requantize(acc, mult, shift, rounding)
                                sat8 of acc * mult / 2^shift, 'truncate' or 'half_even'
  select_keypoints(score, threshold), decision_order(width, height)
  input_beats(features, camera), record_beats(...), read_hex(path, digits), write_hex(...)
"""


def case_folder(name):
    path = Path(name)
    if path.is_dir():
        return path
    return Path(__file__).resolve().parent.parent / "tests" / "cases" / name


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the keypoint-descriptor head.",
        epilog=EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("run", "check", "show"))
    parser.add_argument("case", help="case name under tests/cases, or a case folder")
    parser.add_argument("--rounding", choices=("truncate", "half_even"), default="truncate",
                        help="pointwise requantizer rounding (default truncate)")
    args = parser.parse_args(argv)

    folder = case_folder(args.case)
    _, frames = run_case(folder, args.rounding)

    if args.command == "run":
        for frame in frames:
            print(f"frame {frame.number}: {frame.width}x{frame.height} camera {frame.camera} "
                  f"threshold {frame.threshold} head_shift {frame.head_shift} "
                  f"keypoints {len(frame.keypoints)}")
        return 0

    if args.command == "show":
        for frame in frames:
            for flags, data in frame.beats:
                print(describe_beat(flags, data))
        return 0

    expected = read_hex(folder / "expect.hex", OUTPUT_DIGITS)
    actual = output_values(frames)
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            print(f"beat {index}: expected {want:033x}, model {got:033x}")
            return 1
    if len(expected) != len(actual):
        print(f"expected {len(expected)} beats, model gives {len(actual)}")
        return 1
    print(f"{folder.name}: {len(actual)} beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
