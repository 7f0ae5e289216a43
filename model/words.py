from dataclasses import dataclass, field

KIND_LEVEL = 0b000
KIND_MACROBLOCK = 0b001
KIND_VECTOR = 0b010
KIND_MATRIX = 0b011
KIND_PICTURE = 0b100
KIND_ADDRESS = 0b101

PICTURE_I = 1
PICTURE_P = 2
PICTURE_B = 3

STRUCTURE_TOP = 1
STRUCTURE_BOTTOM = 2
STRUCTURE_FRAME = 3

ADDRESS_ERROR = 0
ADDRESS_FORWARD = 1
ADDRESS_BACKWARD = 2

FORWARD = 0
BACKWARD = 1

MATRIX_INTRA = 0
MATRIX_NON_INTRA = 1
MATRIX_PAIRS = 32
SET_WORDS = 2 * MATRIX_PAIRS


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def word_kind(word):
    return bits(word, 31, 29)


@dataclass
class PictureHeader:
    picture_type: int
    structure: int
    alternate_scan: int
    dc_precision: int
    width: int
    height: int

    @property
    def frame_picture(self):
        return self.structure == STRUCTURE_FRAME

    @property
    def rows(self):
        if self.frame_picture:
            return self.height
        return self.height // 2

    @property
    def parity(self):
        return self.structure - 1


@dataclass
class Vector:
    field_select: int = 0
    horizontal: int = 0
    vertical: int = 0


@dataclass
class MacroblockHeader:
    mb_x: int
    mb_y: int
    intra: int = 0
    forward: int = 0
    backward: int = 0
    field_motion: int = 0
    field_dct: int = 0
    old_scale: int = 1


@dataclass
class Macroblock:
    header: MacroblockHeader
    new_scale: int
    vectors: list                                 # [direction][index] of Vector
    levels: list                                  # [block][scan position]
    words: list = field(default_factory=list)     # link words as received


# ENCODING

def picture_word(header):
    word = KIND_PICTURE << 29
    word |= header.picture_type << 27
    word |= header.structure << 25
    word |= header.alternate_scan << 24
    word |= header.dc_precision << 22
    word |= header.width << 14
    word |= header.height << 7
    return word


def address_word(which, base):
    if base % 256 or not 0 <= base < 1 << 32:
        raise ValueError(f"base address {base:#x} is not a multiple of 256")
    return (KIND_ADDRESS << 29) | (which << 27) | (base >> 8)


def macroblock_word(header, scale=None):
    if scale is None:
        scale = header.old_scale
    word = KIND_MACROBLOCK << 29
    word |= header.mb_x << 22
    word |= header.mb_y << 15
    word |= header.intra << 14
    word |= header.forward << 13
    word |= header.backward << 12
    word |= header.field_motion << 11
    word |= header.field_dct << 10
    word |= scale << 3
    return word


def vector_word(direction, index, vector):
    word = KIND_VECTOR << 29
    word |= direction << 28
    word |= index << 27
    word |= vector.field_select << 26
    word |= to_unsigned(vector.horizontal, 13) << 13
    word |= to_unsigned(vector.vertical, 13)
    return word


def level_word(even, odd):
    return (to_unsigned(odd, 12) << 12) | to_unsigned(even, 12)


def matrix_word(matrix, pair, even, odd):
    for weight in (even, odd):
        if not 0 <= weight <= 255:
            raise ValueError(f"weight {weight} does not fit 8 bits")
    return (KIND_MATRIX << 29) | (matrix << 28) | (pair << 16) | (odd << 8) | even


def matrix_set_words(intra, non_intra):
    """The 64 words of a set, weights in natural order."""
    words = []
    for matrix, weights in ((MATRIX_INTRA, intra), (MATRIX_NON_INTRA, non_intra)):
        if len(weights) != 64:
            raise ValueError("a matrix has 64 weights")
        for pair in range(MATRIX_PAIRS):
            words.append(matrix_word(matrix, pair, weights[2 * pair], weights[2 * pair + 1]))
    return words


# DECODING

def decode_picture(word):
    return PictureHeader(
        picture_type=bits(word, 28, 27),
        structure=bits(word, 26, 25),
        alternate_scan=bits(word, 24, 24),
        dc_precision=bits(word, 23, 22),
        width=bits(word, 20, 14),
        height=bits(word, 13, 7),
    )


def decode_address(word):
    return bits(word, 28, 27), bits(word, 23, 0) << 8


def decode_macroblock(word):
    return MacroblockHeader(
        mb_x=bits(word, 28, 22),
        mb_y=bits(word, 21, 15),
        intra=bits(word, 14, 14),
        forward=bits(word, 13, 13),
        backward=bits(word, 12, 12),
        field_motion=bits(word, 11, 11),
        field_dct=bits(word, 10, 10),
        old_scale=bits(word, 9, 3),
    )


def decode_vector(word):
    direction = bits(word, 28, 28)
    index = bits(word, 27, 27)
    vector = Vector(
        field_select=bits(word, 26, 26),
        horizontal=to_signed(bits(word, 25, 13), 13),
        vertical=to_signed(bits(word, 12, 0), 13),
    )
    return direction, index, vector


def decode_matrix(word):
    return bits(word, 28, 28), bits(word, 20, 16), bits(word, 7, 0), bits(word, 15, 8)


def decode_levels(word):
    return to_signed(bits(word, 11, 0), 12), to_signed(bits(word, 23, 12), 12)


def replace_scale(word, scale):
    return (word & ~(0x7F << 3)) | (scale << 3)
