from dataclasses import dataclass, field

from .tables import DEFAULT_INTRA_MATRIX, DEFAULT_NON_INTRA_MATRIX
from .words import (
    KIND_ADDRESS, KIND_LEVEL, KIND_MACROBLOCK, KIND_MATRIX, KIND_PICTURE, KIND_VECTOR,
    MATRIX_PAIRS, SET_WORDS, Macroblock, decode_address, decode_levels, decode_macroblock,
    decode_matrix, decode_picture, decode_vector, word_kind,
)

MACROBLOCK_WORDS = 197
LEVEL_WORDS = 192
VECTOR_ORDER = [(0, 0), (0, 1), (1, 0), (1, 1)]
MAXIMUM_SCALE = 112


DEFAULT_MATRICES = (tuple(DEFAULT_INTRA_MATRIX), tuple(DEFAULT_NON_INTRA_MATRIX))


@dataclass
class Picture:
    header: object
    bases: list                                   # error, forward, backward
    words: list = field(default_factory=list)     # passed to the output
    macroblocks: list = field(default_factory=list)
    matrices: tuple = DEFAULT_MATRICES            # intra, non-intra
    set_words: int = 0                            # matrix words taken after the header


class FormatError(Exception):
    pass


class EarlyPictureHeader(FormatError):
    pass


def wrong_word(kind, message):
    if kind == KIND_PICTURE:
        return EarlyPictureHeader(message)
    return FormatError(message)


def new_scale_of(in_scale):
    if in_scale == 0:
        return 1
    if in_scale > MAXIMUM_SCALE:
        raise ValueError(f"in_scale {in_scale} is outside 0 to {MAXIMUM_SCALE}")
    return in_scale


def check_picture(header):
    if header.picture_type not in (1, 2, 3):
        raise FormatError("picture type")
    if header.structure not in (1, 2, 3):
        raise FormatError("picture structure")
    if not 1 <= header.width <= 120:
        raise FormatError("picture width")
    if not 1 <= header.height <= 68:
        raise FormatError("picture height")
    if not header.frame_picture and header.height % 2:
        raise FormatError("field picture with odd height")


class LinkParser:
    """Keeps pictures and macroblocks, dropping words up to a picture header when told to."""

    def __init__(self):
        self.pictures = []
        self.format_errors = 0
        self.dropping = True
        self.picture = None
        self.macroblock = None
        self.position = 0                         # word index inside the current unit
        self.expected_macroblocks = 0
        self.matrices = DEFAULT_MATRICES          # last set taken
        self.new_set = None                       # weights of a set not yet complete
        self.sets_taken = 0
        self.sets_discarded = 0

    def push(self, in_scale, word, enable=True):
        if not enable:
            self.drop()
            return
        try:
            self.accept(in_scale, word)
        except FormatError as error:
            self.format_errors += 1
            self.drop()

            # An early picture header is counted, then taken as the next picture. A malformed one has
            # been counted already, so its own fault only drops the input.
            if isinstance(error, EarlyPictureHeader):
                try:
                    self.accept(in_scale, word)
                except FormatError:
                    self.drop()

    # A macroblock cut short in its level words keeps zero levels for the rest, because its header
    # and vectors have already gone out.
    def drop(self):
        if self.macroblock is not None and self.position >= 5:
            self.picture.macroblocks.append(self.macroblock)
        if self.new_set is not None:
            self.sets_discarded += 1
            self.new_set = None
        self.dropping = True
        self.picture = None
        self.macroblock = None

    def accept(self, in_scale, word):
        kind = word_kind(word)

        # PICTURE HEADER
        if self.dropping or self.picture is None:
            if self.dropping and kind != KIND_PICTURE:
                return
            if kind != KIND_PICTURE:
                raise FormatError("picture header expected")
            header = decode_picture(word)
            self.dropping = False
            check_picture(header)
            self.picture = Picture(header=header, bases=[], words=[word])
            self.expected_macroblocks = header.width * header.rows
            return

        # MATRIX SET
        if not self.picture.bases and kind == KIND_MATRIX:
            self.accept_matrix(word)
            return
        if self.new_set is not None:
            if kind == KIND_ADDRESS:
                raise FormatError("matrix set cut short by an address word")
            raise wrong_word(kind, "matrix word expected")

        # ADDRESS WORDS
        if len(self.picture.bases) < 3:
            which, base = decode_address(word)
            if kind != KIND_ADDRESS or which != len(self.picture.bases):
                raise wrong_word(kind, "address word expected")
            self.picture.bases.append(base)
            self.picture.words.append(word)
            if len(self.picture.bases) == 3:
                self.picture.matrices = self.matrices
                self.pictures.append(self.picture)
            return

        # MACROBLOCK HEADER
        if self.macroblock is None:
            if len(self.picture.macroblocks) == self.expected_macroblocks:
                self.picture = None
                self.accept(in_scale, word)
                return
            if kind != KIND_MACROBLOCK:
                raise wrong_word(kind, "macroblock header expected")
            header = decode_macroblock(word)
            count = len(self.picture.macroblocks)
            width = self.picture.header.width
            if (header.mb_x, header.mb_y) != (count % width, count // width):
                raise FormatError("macroblock out of raster order")
            if not 1 <= header.old_scale <= MAXIMUM_SCALE:
                raise FormatError("old quantiser scale")
            self.macroblock = Macroblock(
                header=header,
                new_scale=new_scale_of(in_scale),
                vectors=[[None, None], [None, None]],
                levels=[[0] * 64 for _ in range(6)],
                words=[word],
            )
            self.position = 1
            return

        # VECTOR WORDS
        if self.position < 5:
            direction, index, vector = decode_vector(word)
            if kind != KIND_VECTOR or (direction, index) != VECTOR_ORDER[self.position - 1]:
                raise wrong_word(kind, "vector word expected")
            self.macroblock.vectors[direction][index] = vector
            self.macroblock.words.append(word)
            self.position += 1
            return

        # LEVEL WORDS
        if kind != KIND_LEVEL:
            raise wrong_word(kind, "level word expected")
        level_index = self.position - 5
        block = level_index // 32
        even, odd = decode_levels(word)
        self.macroblock.levels[block][2 * (level_index % 32)] = even
        self.macroblock.levels[block][2 * (level_index % 32) + 1] = odd
        self.macroblock.words.append(word)
        self.position += 1
        if self.position == MACROBLOCK_WORDS:
            self.picture.macroblocks.append(self.macroblock)
            self.macroblock = None


    # A set is taken with its last word, and a second set after the same header is an error at its
    # first word.
    def accept_matrix(self, word):
        index = self.picture.set_words
        if index == SET_WORDS:
            raise FormatError("second matrix set after one picture header")
        matrix, pair, even, odd = decode_matrix(word)
        if (matrix, pair) != divmod(index, MATRIX_PAIRS):
            raise FormatError("matrix word out of order")
        if self.new_set is None:
            self.new_set = ([0] * 64, [0] * 64)
        weights = self.new_set[matrix]
        weights[2 * pair] = even or 1
        weights[2 * pair + 1] = odd or 1
        self.picture.set_words += 1
        if self.picture.set_words == SET_WORDS:
            self.matrices = (tuple(self.new_set[0]), tuple(self.new_set[1]))
            self.new_set = None
            self.sets_taken += 1
