import random
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

from .case_files import write_beats, write_lines, write_list
from .error_frame import (
    BEAT_BYTES, CB, CR, MEMORY_BYTES, chroma_address, frame_bytes, luma_address,
)
from .helvetios_rq import READ_FAULT, WRITE_FAULT, HelvetiosRq
from .link import MACROBLOCK_WORDS
from .prediction import predict_direction
from .registers import CONTROL, ring_entry
from .window import Window
from .words import (
    ADDRESS_BACKWARD, ADDRESS_ERROR, ADDRESS_FORWARD, KIND_MATRIX, MATRIX_INTRA, MATRIX_NON_INTRA,
    PICTURE_B, PICTURE_I, PICTURE_P, SET_WORDS, STRUCTURE_BOTTOM, STRUCTURE_FRAME, STRUCTURE_TOP,
    MacroblockHeader, PictureHeader, Vector, address_word, level_word, macroblock_word,
    matrix_set_words, matrix_word, picture_word, vector_word, word_kind,
)

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMAND = "python3 -m model.generate_cases"
NO_MARK = 0xFFFFFFFF

@dataclass
class Profile:
    intra: float = 0.08
    skipped: float = 0.08
    no_motion: float = 0.0
    field_motion: float = 0.3
    field_dct: float = 0.3
    outside: float = 0.04
    directions: tuple = (1.0, 0.0, 0.0)           # forward, backward, both
    density: float = 0.5
    large_levels: float = 0.02
    old_scales: tuple = (2, 31)
    scale_step: tuple = (0, 20)
    field_select: tuple = (0, 1)
    spread: bool = False                          # vectors over the whole window


@dataclass
class CoreReset:
    word: int                                     # first input word not sent before rst_n falls
    next_part: int                                # first input word of the next part
    header_waits: bool                            # the next part's picture header waits across the reset
    owed_output: int = None                       # output word of the part not yet taken at the reset
    inside_bursts: bool = False                   # lands with a read and a write burst both part done


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.memory = bytearray(MEMORY_BYTES)
        self.initial_beats = set()
        self.words = []
        self.ring = [(CONTROL, 1)]
        self.faults = []
        self.resets = []                              # core resets, each ending a part
        self.ring_after_reset = [(CONTROL, 1)]
        self.marks = None
        self.cut_written = set()                      # beats written by parts that a reset cuts
        self.ring_resets = []                         # input indices
        self.control_writes = []                      # input index, CONTROL value
        self.stalls = []                              # output index, delay, cycles of out_ready low
        self.memory_timing = None                     # read latency, write response, in cycles

    # MEMORY

    def fill(self, base, width, height, value):
        size = frame_bytes(width, height)
        if base % 256 or base + size > MEMORY_BYTES:
            raise ValueError(f"frame at {base:#x} does not fit")
        for address in range(base, base + size):
            self.memory[address] = value() & 0xFF
        self.initial_beats.update(range(base // BEAT_BYTES, (base + size) // BEAT_BYTES))

    def reference_frame(self, base, width, height, extremes=0.02, spread=20):
        def value():
            if self.random.random() < extremes:
                return self.random.choice((-128, 127, -100, 100))
            return self.random.randint(-spread, spread)

        self.fill(base, width, height, value)

    def stale_frame(self, base, width, height):
        self.fill(base, width, height, lambda: self.random.randint(0, 255))

    # STREAM

    def word(self, data, scale=None):
        if scale is None:
            scale = self.random.randint(0, 255)
        self.words.append((scale, data))

    def matrix_set(self, matrices, count=SET_WORDS):
        for word in matrix_set_words(*matrices)[:count]:
            self.word(word)

    def picture(self, picture_type, structure, width, height, bases, profile,
                alternate_scan=0, dc_precision=0, malformed=None, special=None, matrices=None):
        header = PictureHeader(picture_type, structure, alternate_scan, dc_precision, width, height)
        size = frame_bytes(width, height)
        for reference in bases[1:]:
            apart = bases[0] == reference or abs(bases[0] - reference) >= size
            if picture_type != PICTURE_B and not apart:
                raise ValueError(f"error frame at {bases[0]:#x} overlaps reference frame at {reference:#x}")
        self.word(picture_word(header))
        if matrices is not None:
            self.matrix_set(matrices)
        for which, base in zip((ADDRESS_ERROR, ADDRESS_FORWARD, ADDRESS_BACKWARD), bases):
            self.word(address_word(which, base))
        malformed = malformed or {}
        special = special or {}
        for index in range(width * header.rows):
            mb_x = index % width
            mb_y = index // width
            maker = special.get(index, make_macroblock)
            mb_header, vectors, levels, in_scale = maker(self, header, bases, mb_x, mb_y, profile)
            if index in malformed:
                self.word(malformed[index])
            else:
                self.word(macroblock_word(mb_header), in_scale)
            for direction in (0, 1):
                for vector_index in (0, 1):
                    self.word(vector_word(direction, vector_index, vectors[direction][vector_index]))
            for block in levels:
                for pair in range(32):
                    self.word(level_word(block[2 * pair], block[2 * pair + 1]))
        return header

    def junk(self, count):
        for _ in range(count):
            self.word(level_word(self.random.randint(-50, 50), self.random.randint(-50, 50)))

    # The words from here on form the next part. With header_waits the next word is a picture header
    # that waits on the link across the reset, and it is dropped because CONTROL is still 0 when it is taken.
    # With inside_bursts the bench looks for the moment from the word on and fails when it finds none.
    def core_reset(self, word, header_waits=False, owed_output=None, inside_bursts=False):
        if inside_bursts and header_waits:
            raise ValueError("a reset inside bursts lands in mid-traffic, with no header waiting")
        self.resets.append(CoreReset(word, len(self.words), header_waits, owed_output, inside_bursts))

    def passed_words(self, first, last):
        """Words from first to last that reach the output of a stream without format errors."""
        return sum(1 for _, word in self.words[first:last] if word_kind(word) != KIND_MATRIX)


# MACROBLOCK CONTENT

def random_levels(rng, intra, dc_precision, profile):
    levels = [0] * 64
    for position in range(64):
        if intra and position == 0:
            levels[0] = rng.randint(0, (1 << (8 + dc_precision)) - 1)
            continue
        if rng.random() >= profile.density * 0.9 ** position:
            continue
        if rng.random() < profile.large_levels:
            magnitude = rng.randint(200, 2047)
        else:
            magnitude = 1
            while magnitude < 40 and rng.random() < 0.45:
                magnitude += rng.randint(1, 3)
        levels[position] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


def random_vector(rng, header, field_motion, outside, profile):
    if profile.spread and not outside:
        return spread_vector(rng, header, field_motion, profile)
    if header.frame_picture and not field_motion:
        reach = (300, 80) if outside else (80, 28)
    elif header.frame_picture:
        reach = (300, 40) if outside else (80, 14)
    else:
        reach = (300, 24) if outside else (80, 8)
    fraction = 1.0 if outside else rng.choice((0.0, 0.1, 0.4, 1.0))
    horizontal = round(reach[0] * fraction)
    vertical = round(reach[1] * fraction)
    return Vector(field_select=rng.choice(profile.field_select),
                  horizontal=rng.randint(-horizontal, horizontal),
                  vertical=rng.randint(-vertical, vertical))


# Any component up to the window's reach, so that reads and alignment cover every window column and line.
def spread_vector(rng, header, field_motion, profile):
    if header.frame_picture and not field_motion:
        reach = (128, 32)
    elif header.frame_picture:
        reach = (128, 16)
    else:
        reach = (128, 8)
    return Vector(field_select=rng.choice(profile.field_select),
                  horizontal=rng.randint(-reach[0], reach[0]),
                  vertical=rng.randint(-reach[1], reach[1]))


def outside_count(case, header, mb_header, base, vectors):
    window = Window(header, base, case.memory, mb_header.mb_x, mb_header.mb_y, set())
    _, outside = predict_direction(window, header, mb_header, vectors)
    return outside


def choose_vectors(case, header, mb_header, base, profile, outside):
    rng = case.random
    for _ in range(2000):
        vectors = [random_vector(rng, header, mb_header.field_motion, outside, profile)
                   for _ in range(2)]
        if (outside_count(case, header, mb_header, base, vectors) > 0) == outside:
            return vectors
    raise RuntimeError(f"no vector found for macroblock {mb_header.mb_x}, {mb_header.mb_y}")


def unused_vectors(rng):
    return [Vector(rng.randint(0, 1), rng.randint(-4096, 4095), rng.randint(-4096, 4095))
            for _ in range(2)]


def scales(rng, profile):
    old_scale = rng.randint(*profile.old_scales)
    new_scale = min(112, old_scale + rng.randint(*profile.scale_step))
    return old_scale, new_scale


def make_macroblock(case, header, bases, mb_x, mb_y, profile):
    rng = case.random
    old_scale, new_scale = scales(rng, profile)
    mb_header = MacroblockHeader(mb_x=mb_x, mb_y=mb_y, old_scale=old_scale)
    vectors = [unused_vectors(rng), unused_vectors(rng)]
    if header.frame_picture:
        mb_header.field_dct = int(rng.random() < profile.field_dct)

    # INTRA
    if header.picture_type == PICTURE_I or rng.random() < profile.intra:
        mb_header.intra = 1
        levels = [random_levels(rng, True, header.dc_precision, profile) for _ in range(6)]
        return mb_header, vectors, levels, new_scale

    # SKIPPED OR NO MOTION
    levels = [random_levels(rng, False, 0, profile) for _ in range(6)]
    if header.picture_type == PICTURE_P and rng.random() < profile.skipped:
        mb_header.forward = 1
        vectors[0] = [Vector(), Vector()]
        return mb_header, vectors, [[0] * 64 for _ in range(6)], new_scale
    if rng.random() < profile.no_motion:
        return mb_header, vectors, levels, new_scale

    # PREDICTED
    mb_header.field_motion = int(rng.random() < profile.field_motion)
    if header.picture_type == PICTURE_P:
        used = [0]
    else:
        used = rng.choices([[0], [1], [0, 1]], weights=profile.directions)[0]
    mb_header.forward = int(0 in used)
    mb_header.backward = int(1 in used)
    for direction in used:
        outside = rng.random() < profile.outside
        vectors[direction] = choose_vectors(case, header, mb_header, bases[1 + direction],
                                            profile, outside)
    return mb_header, vectors, levels, new_scale


LIMITS = {
    "frame": {"left": -128, "right": 128, "up": -32, "down": 32},
    "field motion": {"left": -128, "right": 128, "up": -16, "down": 16},
    "field picture": {"left": -128, "right": 128, "up": -8, "down": 8},
}


def limit_component(rng, limit, inside):
    """A vector component on the limit, or one half sample beyond it."""
    direction = 1 if limit > 0 else -1
    if inside:
        return limit - direction * rng.randint(0, 1)
    return limit + direction


def tightest_field(side, inside):
    """Reference field whose lines reach exactly to a vertical limit of a frame picture window."""
    if side == "up":
        return 0 if inside else 1
    return 1 if inside else 0


def limit_macroblock(side, inside, field_motion=None):
    def make(case, header, bases, mb_x, mb_y, profile):
        rng = case.random
        old_scale, new_scale = scales(rng, profile)
        mb_header = MacroblockHeader(mb_x=mb_x, mb_y=mb_y, old_scale=old_scale)
        if field_motion is None:
            mb_header.field_motion = rng.randint(0, 1)
        else:
            mb_header.field_motion = field_motion
        if header.frame_picture:
            mb_header.field_dct = rng.randint(0, 1)
        if not header.frame_picture:
            limits = LIMITS["field picture"]
        elif mb_header.field_motion:
            limits = LIMITS["field motion"]
        else:
            limits = LIMITS["frame"]

        def limit_vector():
            horizontal = rng.randint(-4, 4)
            vertical = rng.randint(-2, 2)
            field_select = rng.choice(profile.field_select)
            if side in ("left", "right"):
                horizontal = limit_component(rng, limits[side], inside)
            else:
                vertical = limit_component(rng, limits[side], inside)
                if header.frame_picture and mb_header.field_motion:
                    field_select = tightest_field(side, inside)
            return Vector(field_select, horizontal, vertical)

        vectors = [unused_vectors(rng), unused_vectors(rng)]
        used = [0]
        if header.picture_type == PICTURE_B:
            used = rng.choice([[0], [1], [0, 1]])
        mb_header.forward = int(0 in used)
        mb_header.backward = int(1 in used)
        for direction in used:
            vectors[direction] = [limit_vector(), limit_vector()]
        levels = [random_levels(rng, False, 0, profile) for _ in range(6)]
        return mb_header, vectors, levels, new_scale

    return make


# CASES

def case_workload():
    case = Case("workload", 101, "I, P and B frame pictures, 22 x 2 macroblocks each, frame and field "
                "motion, field DCT, bidirectional macroblocks, vectors spread over the window, row starts, "
                "then a bidirectional B frame picture, 22 x 6, mostly field motion, whole and half-sample "
                "vectors over the window, whose four inner rows give the sustained rate at a read latency "
                "of 30 cycles and a write response of 10")
    case.memory_timing = (30, 10)
    intra_frame = 0x010000
    predicted_frame = 0x018000
    case.stale_frame(intra_frame, 22, 2)
    case.stale_frame(predicted_frame, 22, 2)
    case.picture(PICTURE_I, STRUCTURE_FRAME, 22, 2, (intra_frame, 0x028000, 0x028000), Profile())

    special = {
        22 + 5: limit_macroblock("left", True),
        22 + 8: limit_macroblock("left", False),
        22 + 11: limit_macroblock("right", True),
        22 + 14: limit_macroblock("right", False),
        22 + 6: limit_macroblock("down", True),
        22 + 16: limit_macroblock("up", False),
    }
    case.picture(PICTURE_P, STRUCTURE_FRAME, 22, 2, (predicted_frame, intra_frame, 0x028000),
                 Profile(no_motion=0.03, field_motion=0.4, spread=True), special=special)

    bidirectional = Profile(directions=(0.15, 0.15, 0.7), intra=0.04, field_motion=0.4, spread=True)
    case.picture(PICTURE_B, STRUCTURE_FRAME, 22, 2, (0x028000, intra_frame, predicted_frame),
                 bidirectional)

    # SUSTAINED RATE
    # Rows 1 to 4 fill full-height windows in both directions. Vectors stay inside the window, so that
    # every macroblock is predicted from both.
    forward_frame = 0x030000
    backward_frame = 0x040000
    case.reference_frame(forward_frame, 22, 6)
    case.reference_frame(backward_frame, 22, 6)
    sustained = Profile(directions=(0.0, 0.0, 1.0), intra=0.0, field_motion=0.85, outside=0.0, spread=True)
    case.picture(PICTURE_B, STRUCTURE_FRAME, 22, 6, (0x028000, forward_frame, backward_frame), sustained)
    return case


def case_alternate_scan():
    case = Case("alternate_scan", 102, "B frame picture, 10 x 2, both directions, alternate scan")
    case.reference_frame(0x040100, 10, 2)
    case.reference_frame(0x050000, 10, 2)
    profile = Profile(directions=(0.25, 0.25, 0.5), intra=0.05, field_dct=0.3)
    special = {
        4: limit_macroblock("right", True),
        5: limit_macroblock("left", True),
        14: limit_macroblock("right", False),
        15: limit_macroblock("left", False),
    }
    case.picture(PICTURE_B, STRUCTURE_FRAME, 10, 2, (0x060000, 0x040100, 0x050000), profile,
                 alternate_scan=1, special=special)
    return case


def case_ready_drops():
    case = Case("ready_drops", 103, "P frame picture, 10 x 2, for random ready drops on AXI and "
                "the output link")
    case.reference_frame(0x070000, 10, 2)
    case.stale_frame(0x072000, 10, 2)
    special = {5: limit_macroblock("left", False), 14: limit_macroblock("right", True)}
    case.picture(PICTURE_P, STRUCTURE_FRAME, 10, 2, (0x072000, 0x070000, 0x074000), Profile(),
                 special=special)
    return case


def case_field_picture():
    case = Case("field_picture", 104, "P top field then P bottom field, 6 x 4, the bottom field "
                "predicted from the top field just written")
    case.reference_frame(0x080000, 6, 4)
    case.stale_frame(0x083000, 6, 4)
    special = {
        2: limit_macroblock("down", True),
        4: limit_macroblock("down", False),
        7: limit_macroblock("up", True),
        9: limit_macroblock("up", False),
    }
    both_fields = Profile(outside=0.3, field_motion=0.4)
    case.picture(PICTURE_P, STRUCTURE_TOP, 6, 4, (0x083000, 0x080000, 0x086000), both_fields,
                 special=special)
    top_field_only = Profile(outside=0.3, field_motion=0.4, field_select=(0,))
    case.picture(PICTURE_P, STRUCTURE_BOTTOM, 6, 4, (0x083000, 0x083000, 0x086000), top_field_only,
                 special=special)
    return case


def random_matrices(rng, low=1, high=255):
    return [[rng.randint(low, high) for _ in range(64)] for _ in range(2)]


def case_core_reset():
    case = Case("core_reset", 105, "two pictures with their own matrix sets and a core reset in mid-traffic "
                "at set word 33 of the second set, then core resets at set words 1, 33 and 64 and before the third "
                "address word, each while the picture before, on the other set, is in the requantizer and "
                "each followed by a picture header taken in the first cycle after the reset, then a P frame "
                "picture, 6 x 2, with a core reset in the level words of its seventh macroblock that must land "
                "inside a read and a write burst, then a picture with the default matrices and one with a set")
    rng = case.random
    case.reference_frame(0x090000, 6, 2)
    case.stale_frame(0x092000, 6, 2)
    case.stale_frame(0x096000, 6, 1)
    counted = {1: limit_macroblock("left", False), 3: limit_macroblock("right", False)}
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 2, (0x092000, 0x090000, 0x094000),
                 Profile(intra=0.3), special=counted, matrices=random_matrices(rng, 8, 40))
    reset_word = len(case.words) + 1 + SET_WORDS // 2
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x096000, 0x090000, 0x094000),
                 Profile(intra=0.3), matrices=random_matrices(rng, 8, 40))
    case.core_reset(reset_word)
    matrix_set_resets(case)

    # RESET INSIDE BURSTS
    # At the start of the second row the window fill reads the next columns while the first row is
    # still written back.
    case.reference_frame(0x0E0000, 6, 2)
    case.stale_frame(0x0E2000, 6, 2)
    first = len(case.words)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 2, (0x0E2000, 0x0E0000, 0x0E4000), Profile(intra=0.1))
    case.core_reset(macroblock_start(first, 6) + 60, inside_bursts=True)

    case.reference_frame(0x0A0000, 6, 2)
    case.stale_frame(0x0A2000, 6, 2)
    case.stale_frame(0x0A6000, 2, 1)
    case.junk(5)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 2, (0x0A2000, 0x0A0000, 0x0A4000),
                 Profile(outside=0.2, intra=0.3))
    case.picture(PICTURE_I, STRUCTURE_FRAME, 2, 1, (0x0A6000, 0x0A4000, 0x0A4000), Profile(),
                 matrices=random_matrices(rng))
    return case


def case_ring_reset():
    case = Case("ring_reset", 106, "two P frame pictures, 8 x 1, each with its own matrix set, a ring "
                "reset alone after set word 33 of the first set and after word 63 of the second")
    rng = case.random
    case.reference_frame(0x0B0000, 8, 1)
    case.stale_frame(0x0B2000, 8, 1)
    case.stale_frame(0x0B4000, 8, 1)
    for (error, forward), sent in zip(((0x0B2000, 0x0B0000), (0x0B4000, 0x0B2000)), (33, SET_WORDS - 1)):
        case.ring_resets.append(len(case.words) + 1 + sent)
        case.picture(PICTURE_P, STRUCTURE_FRAME, 8, 1, (error, forward, 0x0B6000),
                     Profile(outside=0.15, intra=0.3), matrices=random_matrices(rng, 4, 60))
    return case


def matrix_set_resets(case):
    """Core resets at set words 1, 33 and 64 and before the third address word."""
    rng = case.random
    steps = [(1, True), (33, False), (SET_WORDS, True), (SET_WORDS + 2, False)]  # words sent, set before
    for number, (sent, with_set) in enumerate(steps):
        reference = 0x0C0000 + 0x4000 * number
        error = reference + 0x1000
        case.reference_frame(reference, 3, 1)
        case.stale_frame(error, 3, 1)

        # The picture before the reset, still in the requantizer when it lands. Its last 17 output words,
        # more than the output queue holds, must still be owed then.
        first = len(case.words)
        case.picture(PICTURE_P, STRUCTURE_FRAME, 3, 1, (error, reference, reference), Profile(intra=0.3),
                     matrices=random_matrices(rng) if with_set else None)
        owed = case.passed_words(first, len(case.words)) - 17

        # The picture cut by the reset, with a set into the other set
        header = len(case.words)
        case.word(picture_word(PictureHeader(PICTURE_P, STRUCTURE_FRAME, 0, 0, 3, 1)))
        case.matrix_set(random_matrices(rng))
        for which, base in zip((ADDRESS_ERROR, ADDRESS_FORWARD, ADDRESS_BACKWARD), (error, reference, reference)):
            case.word(address_word(which, base))
        case.core_reset(header + 1 + sent, header_waits=True, owed_output=owed)

        # The next part opens with a picture that CONTROL at 0 drops. When the picture after it has no set
        # of its own, this one carries a set, which must not be taken.
        next_with_set = number + 1 < len(steps) and steps[number + 1][1]
        if next_with_set or number + 1 == len(steps):
            case.word(picture_word(PictureHeader(PICTURE_P, STRUCTURE_FRAME, 0, 0, 3, 1)))
        else:
            case.picture(PICTURE_I, STRUCTURE_FRAME, 1, 1, (0x0D0000, 0x0D4000, 0x0D4000), Profile(),
                         matrices=random_matrices(rng))


def review_intra_dc(case, header, bases, mb_x, mb_y, profile):
    mb_header, vectors, levels, _ = make_macroblock(case, header, bases, mb_x, mb_y, profile)
    mb_header.old_scale = 8
    levels[0][0] = 100
    return mb_header, vectors, levels, 16


def case_matrices():
    case = Case("matrices", 107, "a matrix set with weights of 0 taken as 1, an I picture whose first block has DC level 100 at "
                "old scale 8 and new scale 16, then a P picture mixing intra and non-intra macroblocks, "
                "then a one-macroblock P picture predicted from the one-macroblock I picture just before it, "
                "then a set of weights 255 and 1 with levels of 2047, scales 1 and 112, in_scale 0 and "
                "extreme drift")
    rng = case.random
    intra = [rng.randint(1, 255) for _ in range(64)]
    non_intra = [rng.randint(1, 255) for _ in range(64)]
    for position in (5, 40):
        intra[position] = 0
        non_intra[position + 1] = 0
    case.stale_frame(0x0C0000, 6, 1)
    case.stale_frame(0x0C1000, 6, 1)
    case.picture(PICTURE_I, STRUCTURE_FRAME, 6, 1, (0x0C0000, 0x0C2000, 0x0C2000),
                 Profile(old_scales=(4, 20)), dc_precision=0, special={0: review_intra_dc},
                 matrices=(intra, non_intra))
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x0C1000, 0x0C0000, 0x0C2000),
                 Profile(intra=0.4, old_scales=(4, 20)), dc_precision=1)

    # The P picture's window covers all of the I picture, so its reads must wait for every write of it.
    case.stale_frame(0x0C4000, 1, 1)
    case.stale_frame(0x0C5000, 1, 1)
    case.picture(PICTURE_I, STRUCTURE_FRAME, 1, 1, (0x0C4000, 0x0C2000, 0x0C2000), Profile(old_scales=(4, 20)))
    case.picture(PICTURE_P, STRUCTURE_FRAME, 1, 1, (0x0C5000, 0x0C4000, 0x0C2000),
                 Profile(intra=0.0, skipped=0.0, outside=0.0, old_scales=(4, 20)))
    saturation_pictures(case)
    return case


def edge_macroblock(case, header, bases, mb_x, mb_y, profile):
    mb_header, vectors, levels, in_scale = make_macroblock(case, header, bases, mb_x, mb_y, profile)
    if mb_header.intra or not mb_header.forward:
        return mb_header, vectors, levels, in_scale
    rng = case.random
    horizontal = 0
    vertical = 0
    if mb_x == 0:
        horizontal = rng.choice((-1, -2, -17, 0))
    elif mb_x == header.width - 1:
        horizontal = rng.choice((1, 2, 31, 0))
    if mb_y == 0:
        vertical = rng.choice((-1, -2, -9, 0))
    elif mb_y == header.rows - 1:
        vertical = rng.choice((1, 2, 5, 0))
    vectors[0] = [Vector(rng.randint(0, 1), horizontal, vertical) for _ in range(2)]
    return mb_header, vectors, levels, in_scale


def case_edges():
    case = Case("edges", 108, "P frame picture, 6 x 3, vectors at and beyond all four picture edges")
    case.reference_frame(0x0D0000, 6, 3)
    case.stale_frame(0x0D2000, 6, 3)
    profile = Profile(intra=0.1, skipped=0.0)
    special = {}
    for index in range(18):
        mb_x = index % 6
        mb_y = index // 6
        if mb_x in (0, 5) or mb_y in (0, 2):
            special[index] = edge_macroblock
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 3, (0x0D2000, 0x0D0000, 0x0D4000), profile,
                 special=special)
    return case


def field_macroblock(field_select):
    """Field motion with zero vectors from one reference field, so only one luma macro is read."""
    def make(case, header, bases, mb_x, mb_y, profile):
        rng = case.random
        old_scale, new_scale = scales(rng, profile)
        mb_header = MacroblockHeader(mb_x=mb_x, mb_y=mb_y, old_scale=old_scale, forward=1,
                                     field_motion=1, field_dct=rng.randint(0, 1))
        vectors = [[Vector(field_select), Vector(field_select)], unused_vectors(rng)]
        levels = [random_levels(rng, False, 0, profile) for _ in range(6)]
        return mb_header, vectors, levels, new_scale

    return make


def column_macroblock(offsets, field_select, directions=(0, 1)):
    """Field motion with whole-column vectors, offsets[direction][index] columns from the macroblock."""
    def make(case, header, bases, mb_x, mb_y, profile):
        rng = case.random
        old_scale, new_scale = scales(rng, profile)
        mb_header = MacroblockHeader(mb_x=mb_x, mb_y=mb_y, old_scale=old_scale, field_motion=1,
                                     field_dct=rng.randint(0, 1))
        vectors = [unused_vectors(rng), unused_vectors(rng)]
        for direction in directions:
            vectors[direction] = [Vector(field_select, 32 * offset, 0) for offset in offsets[direction]]
        mb_header.forward = int(0 in directions)
        mb_header.backward = int(1 in directions)
        levels = [random_levels(rng, False, 0, profile) for _ in range(6)]
        return mb_header, vectors, levels, new_scale

    return make


def slot_macroblocks(case, width, row, first_index):
    """Backward and forward vectors on every window column that lies in the picture."""
    rng = case.random
    special = {}
    for mb_x in range(width):
        legal = [offset for offset in range(-4, 5) if 0 <= mb_x + offset < width]
        offsets = [[rng.choice(legal) for _ in range(2)] for _ in range(2)]
        if 3 in legal:
            offsets[1][mb_x % 2] = 3
        special[first_index + mb_x] = column_macroblock(offsets, rng.randint(0, 1))
    return special


def case_slverr():
    case = Case("slverr", 109, "P then B frame picture, 8 x 3, SLVERR on chosen read and write beats, "
                "vectors onto columns with one parity invalid, then four short pictures")
    width = 8
    height = 3
    reference = 0x0E0000
    error = 0x0E4000
    case.reference_frame(reference, width, height)
    case.stale_frame(error, width, height)
    special = {
        10: field_macroblock(1),
        18: field_macroblock(0),
        7: field_macroblock(0),
        15: field_macroblock(1),
    }
    case.picture(PICTURE_P, STRUCTURE_FRAME, width, height, (error, reference, 0x0E8000),
                 Profile(outside=0.0, skipped=0.0, intra=0.0), special=special)

    # READ FAULTS
    # Lines 30 and 32 of column 5 lie on both sides of a 4 KB boundary, so they fail two bursts.
    read_addresses = [
        luma_address(reference, height, 16 * 2, 40),
        chroma_address(reference, width, height, CB, 8 * 5, 3),
        luma_address(reference, height, 16 * 7, 1),
        luma_address(reference, height, 16 * 5, 30),
        luma_address(reference, height, 16 * 5, 32),
        luma_address(reference, height, 16 * 1, 3),
        luma_address(reference, height, 16 * 3, 5),
    ]
    if (read_addresses[4] // 4096) == (read_addresses[3] // 4096):
        raise RuntimeError("slverr: the split faults do not straddle a 4 KB boundary")

    # WRITE FAULTS
    write_addresses = [
        luma_address(error, height, 16 * 1, 6),
        luma_address(error, height, 16 * 4, 16 + 5),
        chroma_address(error, width, height, CR, 8 * 6, 8 * 2 + 3),
    ]
    read_fault_beats = [address // BEAT_BYTES for address in read_addresses]
    write_fault_beats = [address // BEAT_BYTES for address in write_addresses]
    case.faults = [(READ_FAULT, beat) for beat in read_fault_beats]
    case.faults += [(WRITE_FAULT, beat) for beat in write_fault_beats]

    # ONE PARITY INVALID
    # Odd lines of columns 1, 3 and 7 fail in the windows of rows 0 and 1, and their even lines do not.
    # Vectors from the odd field onto them are out of window in both directions.
    special = {}
    for row in (0, 1):
        first = width * row
        special[first + 1] = column_macroblock([[0, 2], [2, 0]], 1)
        special[first + 3] = column_macroblock([[-2, 0], [0, -2]], 1)
        special[first + 5] = column_macroblock([[-2, 2], [2, -2]], 1)
        special[first + 7] = column_macroblock([[-4, -6 + row], [-6 + row, -4]], 1)
        special[first + 4] = column_macroblock([[-1, 3], [3, -1]], 0, directions=(1,))
    special.update(slot_macroblocks(case, width, 2, 2 * width))
    case.picture(PICTURE_B, STRUCTURE_FRAME, width, height, (0x0EC000, reference, reference),
                 Profile(outside=0.0, directions=(0.2, 0.4, 0.4)), special=special)

    # PICTURE STARTS IN EVERY QUEUE SLOT
    # After 48 macroblocks, pictures of 1, 2, 3 and 1 macroblocks start in slots 0, 1, 3 and 2.
    error = 0x0F0000
    for picture_type, small_width in ((PICTURE_I, 1), (PICTURE_P, 2), (PICTURE_P, 3), (PICTURE_P, 1)):
        forward = error + 0x1000
        case.reference_frame(forward, small_width, 1)
        case.stale_frame(error, small_width, 1)
        case.picture(picture_type, STRUCTURE_FRAME, small_width, 1, (error, forward, 0x0EC000),
                     Profile(outside=0.0))
        error += 0x2000
    return case


def saturation_macroblock(case, header, bases, mb_x, mb_y, profile):
    rng = case.random
    mb_header, vectors, levels, _ = make_macroblock(case, header, bases, mb_x, mb_y, profile)
    mb_header.old_scale = rng.choice((1, 112))
    in_scale = rng.choice((0, 1, 112))
    for block in levels:
        for position in range(64):
            if rng.random() < 0.3:
                block[position] = rng.choice((2047, -2047, 2046, -2046, 1, -1))
    if mb_header.intra:
        for block in levels:
            block[0] = rng.choice((0, 2047, (1 << (8 + header.dc_precision)) - 1))
    return mb_header, vectors, levels, in_scale


def saturation_pictures(case):
    intra = [255 if (position // 8 + position % 8) % 2 else 1 for position in range(64)]
    non_intra = [1 if (position // 8 + position % 8) % 2 else 255 for position in range(64)]
    case.reference_frame(0x0F0000, 4, 2, extremes=0.5, spread=127)
    case.stale_frame(0x0F1000, 4, 2)
    case.stale_frame(0x0F2000, 4, 2)
    special = {index: saturation_macroblock for index in range(8)}
    case.picture(PICTURE_I, STRUCTURE_FRAME, 4, 2, (0x0F1000, 0x0F3000, 0x0F3000), Profile(),
                 dc_precision=3, special=special, matrices=(intra, non_intra))
    case.picture(PICTURE_P, STRUCTURE_FRAME, 4, 2, (0x0F2000, 0x0F0000, 0x0F3000),
                 Profile(intra=0.25, skipped=0.0, outside=0.0), special=special)


def case_backpressure():
    case = Case("backpressure", 111, "P frame picture, 6 x 4, for long stretches of out_ready low, "
                "vectors on the vertical window limits")
    case.reference_frame(0x100000, 6, 4)
    case.stale_frame(0x103000, 6, 4)
    special = {
        7: limit_macroblock("down", True, field_motion=0),
        8: limit_macroblock("down", False, field_motion=0),
        9: limit_macroblock("down", True, field_motion=1),
        10: limit_macroblock("down", False, field_motion=1),
        13: limit_macroblock("up", True, field_motion=0),
        14: limit_macroblock("up", False, field_motion=0),
        15: limit_macroblock("up", True, field_motion=1),
        16: limit_macroblock("up", False, field_motion=1),
    }
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 4, (0x103000, 0x100000, 0x106000), Profile(),
                 special=special)
    return case


def case_matrix_programs():
    case = Case("matrix_programs", 113, "I, P and B pictures of three programs with their own matrices, "
                "interleaved picture by picture, 1 to 3 macroblocks wide, each set arriving while the "
                "pictures before it are still in the pipeline, for long output stalls, then one-macroblock "
                "I pictures with a set each and output stalls of 40 to 100 cycles as their last positions "
                "enter the reciprocal")
    rng = case.random
    widths = {"first": 2, "second": 1, "third": 3}
    matrices = {name: random_matrices(rng) for name in widths}
    frames = {name: [0x130000 + 0x4000 * number + 0x1000 * copy for copy in range(3)]
              for number, name in enumerate(widths)}
    for name, width in widths.items():
        for base in frames[name]:
            case.stale_frame(base, width, 1)
    written = {}
    sequence = [
        ("first", PICTURE_I, True), ("second", PICTURE_I, True), ("first", PICTURE_P, True),
        ("second", PICTURE_P, True), ("third", PICTURE_I, True), ("first", PICTURE_P, True),
        ("first", PICTURE_B, False), ("second", PICTURE_P, True), ("third", PICTURE_P, True),
        ("third", PICTURE_P, True), ("second", PICTURE_B, True), ("first", PICTURE_P, True),
        ("second", PICTURE_P, True), ("first", PICTURE_I, True), ("third", PICTURE_B, True),
    ]
    profile = Profile(intra=0.3, skipped=0.0, outside=0.05, directions=(0.3, 0.3, 0.4), old_scales=(2, 20))
    for name, picture_type, with_set in sequence:
        width = widths[name]
        history = written.get(name, [])
        newer = history[-1] if history else frames[name][2]
        older = history[-2] if len(history) > 1 else newer
        if picture_type == PICTURE_B:
            bases = (0x13C000, older, newer)
        else:
            error = next(base for base in frames[name] if base not in history[-2:])
            bases = (error, newer, 0x13C000)
            written[name] = history + [error]
        case.picture(picture_type, STRUCTURE_FRAME, width, 1, bases, profile,
                     matrices=matrices[name] if with_set else None)

    # LAST POSITIONS BEHIND AN OUTPUT STALL
    # One-macroblock I pictures with a set each, so that every set waits at the input while the picture
    # two before, on the same set, has its last positions in the reciprocal. The output stops for 40 to
    # 100 cycles at a range of distances before each picture's last level word, one level apart, so that
    # some stall holds the last position of block 5 between the reciprocal's position and weight registers.
    for number, (distance, delay) in enumerate(STALL_POINTS):
        error = 0x140000 + 0x1000 * number
        case.stale_frame(error, 1, 1)
        case.picture(PICTURE_I, STRUCTURE_FRAME, 1, 1, (error, 0x13C000, 0x13C000), profile,
                     special={0: last_positions_macroblock}, matrices=random_matrices(rng))
        last_word = case.passed_words(0, len(case.words)) - 1
        case.stalls.append((last_word - distance, delay, rng.randint(40, 100)))
    return case


# Output words before a picture's last level word, and cycles from that word to the stall. The
# requantizer makes one level a cycle, so a cycle of delay moves the stall by one level.
STALL_POINTS = [(distance, delay) for distance in range(18, 23) for delay in (0, 1)]


def last_positions_macroblock(case, header, bases, mb_x, mb_y, profile):
    """An intra macroblock with small levels in the last eight scan positions of block 5."""
    mb_header, vectors, levels, in_scale = make_macroblock(case, header, bases, mb_x, mb_y, profile)
    rng = case.random
    for position in range(56, 64):
        levels[5][position] = rng.choice((-1, 1)) * rng.randint(1, 6)
    return mb_header, vectors, levels, in_scale


def macroblock_start(first, index):
    return first + 4 + index * MACROBLOCK_WORDS


def swap_words(case, one, other):
    case.words[one], case.words[other] = case.words[other], case.words[one]


def case_format_error():
    case = Case("format_error", 112, "words before the first picture header, an unlisted kind, a "
                "misplaced level word, address and vector words out of order, malformed and early picture "
                "headers, a macroblock cut short in its level words and a picture without macroblocks, each "
                "followed by recovery at the next picture header, for held-back write responses, then matrix "
                "sets cut short, out of order, doubled and outside a set, a macroblock cut short in its vector "
                "words by a picture with a set into the other set, CONTROL.enable cleared at set word 40, then a "
                "malformed picture header in place of an address word, a set word, a macroblock header, a "
                "vector word and a level word, each counted once")
    rng = case.random
    case.reference_frame(0x110000, 6, 1)
    case.stale_frame(0x111000, 6, 1)
    case.stale_frame(0x112000, 6, 1)
    case.stale_frame(0x113000, 6, 1)
    case.junk(2)
    case.word(vector_word(0, 0, Vector(0, 3, 3)))
    case.word(macroblock_word(MacroblockHeader(mb_x=0, mb_y=0, old_scale=4)))
    case.junk(2)

    profile = Profile(directions=(0.3, 0.3, 0.4))
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x111000, 0x110000, 0x114000), profile)
    unlisted_kind = (0b111 << 29) | rng.randint(0, (1 << 29) - 1)
    case.picture(PICTURE_B, STRUCTURE_FRAME, 6, 1, (0x114000, 0x110000, 0x111000), profile,
                 malformed={3: unlisted_kind})
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x112000, 0x111000, 0x114000), profile)
    case.picture(PICTURE_B, STRUCTURE_FRAME, 6, 1, (0x114000, 0x111000, 0x112000), profile,
                 malformed={2: level_word(5, -5)})
    case.picture(PICTURE_I, STRUCTURE_FRAME, 6, 1, (0x113000, 0x114000, 0x114000), profile,
                 dc_precision=2)

    # ADDRESS WORDS OUT OF ORDER
    first = len(case.words)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x112000, 0x113000, 0x114000), profile)
    swap_words(case, first + 1, first + 2)

    # MALFORMED PICTURE HEADERS
    # The first arrives while input is dropped, the second right after a complete picture.
    case.word(picture_word(PictureHeader(0, STRUCTURE_FRAME, 0, 0, 6, 1)))
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x112000, 0x113000, 0x114000), profile)
    case.word(picture_word(PictureHeader(PICTURE_P, STRUCTURE_FRAME, 0, 0, 121, 1)))

    # VECTOR WORDS OUT OF ORDER
    first = len(case.words)
    case.picture(PICTURE_B, STRUCTURE_FRAME, 6, 1, (0x114000, 0x112000, 0x113000), profile)
    vector = macroblock_start(first, 2) + 1
    swap_words(case, vector, vector + 1)

    # MACROBLOCK CUT SHORT
    # A vector word in place of level word 70 of macroblock 3, whose later levels are taken as zero.
    first = len(case.words)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x111000, 0x112000, 0x114000), profile)
    level = macroblock_start(first, 3) + 5 + 70
    case.words[level] = (case.words[level][0], vector_word(0, 0, Vector(0, 2, 2)))

    # EARLY PICTURE HEADERS
    # One arrives in place of the header of macroblock 2, one in the level words of macroblock 1.
    first = len(case.words)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x113000, 0x111000, 0x114000), profile)
    del case.words[macroblock_start(first, 2):]
    first = len(case.words)
    case.picture(PICTURE_I, STRUCTURE_FRAME, 6, 1, (0x112000, 0x114000, 0x114000), profile)
    del case.words[macroblock_start(first, 1) + 5 + 100:]
    case.picture(PICTURE_P, STRUCTURE_FRAME, 6, 1, (0x111000, 0x112000, 0x114000), profile)

    # PICTURE WITHOUT MACROBLOCKS
    # With write responses held back, the third picture's record arrives while the write-back still
    # owes records of the first.
    case.reference_frame(0x120000, 10, 2)
    case.stale_frame(0x122000, 10, 2)
    case.stale_frame(0x126000, 10, 2)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 10, 2, (0x122000, 0x120000, 0x128000), Profile())
    first = len(case.words)
    case.picture(PICTURE_P, STRUCTURE_FRAME, 1, 1, (0x124000, 0x120000, 0x128000), Profile())
    del case.words[first + 4:]
    case.word(level_word(3, -3))
    case.picture(PICTURE_P, STRUCTURE_FRAME, 10, 2, (0x126000, 0x120000, 0x128000), Profile())
    matrix_set_errors(case)
    malformed_header_places(case)
    return case


# A malformed picture header in place of each word that the parser can expect inside a picture. It is
# counted once, and the input is dropped up to the next picture, which is complete.
MALFORMED_HEADER_PLACES = [
    (2, False),                                   # address word 1
    (1 + 20, True),                               # set word 20
    (4, False),                                   # macroblock header
    (4 + 3, False),                               # vector word backward 0
    (4 + 5 + 100, False),                         # level word 100
]


def malformed_header_places(case):
    rng = case.random
    profile = Profile(intra=0.3)
    malformed = picture_word(PictureHeader(0, STRUCTURE_FRAME, 0, 0, 1, 1))
    reference = 0x150000
    case.reference_frame(reference, 1, 1)
    error = 0x151000
    for offset, with_set in MALFORMED_HEADER_PLACES:
        case.stale_frame(error, 1, 1)
        case.stale_frame(error + 0x1000, 1, 1)
        first = len(case.words)
        case.picture(PICTURE_P, STRUCTURE_FRAME, 1, 1, (error, reference, 0x15F000), profile,
                     matrices=random_matrices(rng) if with_set else None)
        case.words[first + offset] = (case.words[first + offset][0], malformed)
        del case.words[first + offset + 1:]
        case.picture(PICTURE_P, STRUCTURE_FRAME, 1, 1, (error + 0x1000, reference, 0x15F000), profile)
        error += 0x2000


def matrix_set_errors(case):
    rng = case.random
    profile = Profile(intra=0.5)
    reference = 0x12C000
    error = 0x12D000
    case.reference_frame(reference, 2, 1)
    case.stale_frame(error, 2, 1)

    def small_picture(matrices=None):
        return case.picture(PICTURE_P, STRUCTURE_FRAME, 2, 1, (error, reference, 0x12E000), profile,
                            matrices=matrices)

    def header_only():
        case.word(picture_word(PictureHeader(PICTURE_P, STRUCTURE_FRAME, 0, 0, 2, 1)))

    # TWO SETS AFTER ONE HEADER
    # The first set is taken and the picture is dropped at the first word of the second.
    first_set = random_matrices(rng)
    header_only()
    case.matrix_set(first_set)
    case.matrix_set(random_matrices(rng))
    case.word(address_word(ADDRESS_ERROR, error))
    small_picture()

    # SET CUT SHORT BY AN ADDRESS WORD
    first = len(case.words)
    small_picture(random_matrices(rng))
    del case.words[first + 1 + 40:first + 1 + SET_WORDS]
    small_picture()

    # SET CUT SHORT BY AN EARLY PICTURE HEADER
    header_only()
    case.matrix_set(random_matrices(rng), count=20)
    small_picture()

    # MATRIX WORDS OUT OF ORDER
    first = len(case.words)
    small_picture(random_matrices(rng))
    swap_words(case, first + 1 + 33, first + 1 + 34)
    first = len(case.words)
    small_picture(random_matrices(rng))
    swap_words(case, first + 1 + 31, first + 1 + 32)
    small_picture()

    # MATRIX WORDS OUTSIDE A SET
    # One after the first address word, one in place of a level word.
    first = len(case.words)
    small_picture()
    case.words.insert(first + 2, (0, matrix_word(MATRIX_INTRA, 0, 9, 9)))
    first = len(case.words)
    small_picture()
    level = macroblock_start(first, 1) + 5 + 10
    case.words[level] = (case.words[level][0], matrix_word(MATRIX_NON_INTRA, 3, 7, 7))
    small_picture()

    # SET WITH NO MACROBLOCK AFTER IT
    # The set is taken at its last word and serves the picture whose header comes early.
    header_only()
    case.matrix_set(random_matrices(rng))
    small_picture()

    # MACROBLOCK CUT SHORT IN ITS VECTOR WORDS
    # The second picture's first header group ends after two vector words at an early picture header with
    # a set into the other set. The group raised no record, so the second picture's set must be free
    # again for the set of the fourth picture.
    small_picture(random_matrices(rng))
    first = len(case.words)
    small_picture(random_matrices(rng))
    del case.words[macroblock_start(first + SET_WORDS, 0) + 3:]
    small_picture(random_matrices(rng))
    small_picture(random_matrices(rng))
    small_picture()

    # CONTROL.ENABLE CLEARED IN A SET
    # Clearing acts on the word at the head of the input, so the set is dropped with the rest of its
    # picture, also after enable is set again at set word 51, and the next picture uses the set before.
    first = len(case.words)
    small_picture(random_matrices(rng))
    case.control_writes += [(first + 1 + 40, 0), (first + 1 + 50, 1)]
    small_picture()


CASES = [
    case_workload, case_matrix_programs, case_alternate_scan, case_ready_drops, case_field_picture,
    case_core_reset, case_ring_reset, case_matrices, case_edges, case_slverr, case_backpressure,
    case_format_error,
]


# RUN AND WRITE

def run_model(memory, ring, words, faults, control_writes=()):
    model = HelvetiosRq(memory, faults)
    for address, data in ring:
        model.ring_write(address, data)
    return model.run(controlled_words(model, words, control_writes))


# The model reads CONTROL as it takes each word, so a write listed at a word lands just before it.
def controlled_words(model, words, control_writes):
    writes = dict(control_writes)
    for index, word in enumerate(words):
        if index in writes:
            model.ring_write(CONTROL, writes[index])
        yield word


def check_parts(case, results):
    for number, cut in enumerate(results[:-1]):
        for later in results[number + 1:]:
            overlap = cut.written_beats & (later.read_beats | later.written_beats)
            if overlap:
                raise RuntimeError(f"{case.name}: a later part touches {len(overlap)} beats of part {number}")


def build(case):
    if not case.resets:
        memory = bytearray(case.memory)
        result = run_model(memory, case.ring, case.words, case.faults, case.control_writes)
        return result.output, result.counts, result.written_beats, memory

    # Every part is modelled from a reset. A part that a reset cuts gives a prefix of its output.
    starts = [0] + [reset.next_part + reset.header_waits for reset in case.resets]
    ends = [reset.next_part for reset in case.resets] + [len(case.words)]
    results = []
    for number, (first, last) in enumerate(zip(starts, ends)):
        memory = bytearray(case.memory)
        ring = case.ring if number == 0 else case.ring_after_reset
        results.append(run_model(memory, ring, case.words[first:last], case.faults))
    check_parts(case, results)

    output = []
    case.marks = []
    for reset, result, next_first in zip(case.resets, results, starts[1:]):
        owed = NO_MARK if reset.owed_output is None else len(output) + reset.owed_output
        held = reset.next_part if reset.header_waits else NO_MARK
        output += result.output
        case.marks += [reset.word, held, next_first, len(output), owed, int(reset.inside_bursts)]
        case.cut_written |= result.written_beats
    output += results[-1].output
    return output, results[-1].counts, results[-1].written_beats, memory


def write_case(case, folder):
    output, counts, written, memory = build(case)
    folder.mkdir(parents=True)
    write_list(folder / "input.hex", [(scale << 32) | word for scale, word in case.words], 10)
    write_list(folder / "output.hex", output, 8)
    write_beats(folder / "memory.hex", case.memory, case.initial_beats)
    write_beats(folder / "expected.hex", memory, written)
    write_list(folder / "ring.hex", [ring_entry(*write) for write in case.ring], 8)
    if case.resets:
        write_list(folder / "ring2.hex", [ring_entry(*write) for write in case.ring_after_reset], 8)
        write_list(folder / "marks.hex", case.marks, 8)
        write_beats(folder / "cut_parts.hex", bytearray(MEMORY_BYTES), case.cut_written)
    if case.ring_resets:
        write_list(folder / "ring_resets.hex", case.ring_resets, 8)
    if case.control_writes:
        write_list(folder / "control_writes.hex",
                   [(index << 16) | data for index, data in case.control_writes], 12)
    if case.stalls:
        write_list(folder / "stalls.hex",
                   [(index << 16) | (delay << 8) | cycles for index, delay, cycles in case.stalls], 12)
    if case.memory_timing:
        write_lines(folder / "memory_timing.hex", case.memory_timing, 8)
    write_lines(folder / "counts.hex", counts, 4)
    write_list(folder / "faults.hex", [(kind << 28) | beat for kind, beat in case.faults], 8)
    return len(case.words), len(output), len(written), counts


README_HEAD = """\
Bench cases
===========

Every file in this folder is generated by ``model/generate_cases.py`` from the reference model in
``model/``. Do not edit them by hand. To regenerate them, run this from the repository root::

    {command}

The generator uses fixed seeds, so the output is the same on every run.

Files
-----

Each case is a folder named after its bench run (``+test=NAME``). The files are read with
``$readmemh``. In the list files the first line is the number of entries, in the width of an entry.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``input.hex``
     - input words as ``{{in_scale[7:0], in_data[31:0]}}``, one a line
   * - ``output.hex``
     - expected output words in order
   * - ``memory.hex``
     - initial memory in 16-byte beats after ``@beat`` lines (beat = byte address / 16); byte address
       ``16 beat + i`` is in bits ``8 i + 7`` to ``8 i``, and unlisted beats are 0
   * - ``expected.hex``
     - the beats the design must write, with their final values; empty when the case writes nothing
   * - ``ring.hex``
     - register writes before the first input word as ``{{4'h0, address[11:0], data[15:0]}}``; the last
       one sets ``CONTROL`` to 1
   * - ``counts.hex``
     - ``OUT_OF_WINDOW``, ``READ_ERRORS``, ``WRITE_ERRORS`` and ``FORMAT_ERRORS`` at the end
   * - ``faults.hex``
     - SLVERR faults as ``{{kind[3:0], beat[27:0]}}``: kind 1 fails every read burst that contains the
       beat, kind 2 every write burst (the beat is still written)
   * - ``marks.hex``
     - cases in parts only: six entries for each core reset, see below
   * - ``ring2.hex``
     - cases in parts only: register writes after each core reset, before the next part
   * - ``cut_parts.hex``
     - cases in parts only: the beats that the parts cut by a core reset write, which the reset may cut
       short, so their data is not compared
   * - ``ring_resets.hex``
     - input indices at which the bench stops the input, asserts ``ring_rst_n`` alone and lets the
       input go on through the reset
   * - ``control_writes.hex``
     - ``CONTROL`` writes as ``{{index[31:0], data[15:0]}}``; the bench stops the input before the word at
       the index, writes ``CONTROL``, waits until the write has reached the core and lets the input go on
   * - ``stalls.hex``
     - output stalls as ``{{index[31:0], delay[7:0], cycles[7:0]}}``; ``out_ready`` is held low for that
       many cycles, starting the delay in cycles after the output word at the index is taken. Stalls are
       taken in the listed order, and the run fails when one has not held ``out_ready`` low by its end
   * - ``memory_timing.hex``
     - the memory's read latency and write response in cycles. The read latency runs from the AR
       handshake to the handshake of the first R beat, and the write response from the handshake of the
       last W beat, or of AW when that comes later, to the B handshake, with ``axi_rready`` and
       ``axi_bready`` high. Without the file both are 21 cycles. A run with ``+seed`` gives the memory
       random timing, so it fails on this file

A case in parts has a core reset at the end of every part but the last. Each part is modelled on its
own from a reset, and the output of a part that a reset cuts is compared as far as it arrives. The
entries of ``marks.hex`` for each reset are, all from 0:

- the input index of the first word not sent before ``rst_n`` falls
- the input index of a picture header that waits on the link across the reset and is taken, and
  dropped, in the first cycle after it, or ``ffffffff`` when the reset lands in mid-traffic, with the
  word then on the link waiting instead
- the input index at which the next part's words go on
- the output index of the next part's first word
- an output index that the output must not have reached when ``rst_n`` falls, or ``ffffffff``
- 1 when the reset must land inside bursts, else 0

A reset in mid-traffic lands at the word of its first entry, unless its last entry is 1. The bench
then lets the input go on from that word for up to 1,500 cycles, within the part, until a read burst
and a write burst both have some but not all of their beats transferred, and drops ``rst_n`` there.
When no such moment comes, the run fails. Only a reset in mid-traffic can be marked so.

Error frames that a case reads before writing them are filled with random errors (mostly -20 to 20,
with some extremes) in ``memory.hex``. Error frames that the design writes start with random bytes,
so a missing write shows in ``expected.hex``. A write to a beat that neither ``expected.hex`` nor
``cut_parts.hex`` lists is an error, so B pictures and stray write-backs are seen wherever they land.
Words of ``input.hex`` other than macroblock headers carry random ``in_scale`` values, which the
design must ignore.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Input words
     - Output words
     - Beats written
     - Counts
     - Content
"""


def write_readme(rows):
    text = README_HEAD.format(command=COMMAND)
    for name, summary, words, outputs, beats, counts in rows:
        text += f"   * - ``{name}``\n"
        text += f"     - {words}\n"
        text += f"     - {outputs}\n"
        text += f"     - {beats}\n"
        text += f"     - {', '.join(str(count) for count in counts)}\n"
        text += f"     - {summary}\n"
    (CASES_FOLDER / "README.rst").write_text(text)


def main():
    if CASES_FOLDER.exists():
        shutil.rmtree(CASES_FOLDER)
    CASES_FOLDER.mkdir(parents=True)
    rows = []
    for make_case in CASES:
        case = make_case()
        words, outputs, beats, counts = write_case(case, CASES_FOLDER / case.name)
        rows.append((case.name, case.summary, words, outputs, beats, counts))
        print(f"{case.name:16} {words:6} in {outputs:6} out {beats:5} beats  counts {counts}")
    write_readme(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
