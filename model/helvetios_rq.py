from dataclasses import dataclass, field

from .blocks import merge_blocks, split_blocks
from .error_frame import (
    BEAT_BYTES, CB, CR, LUMA, sample_address, split_bursts, write_sample,
)
from .link import LinkParser
from .prediction import NoWindow, predict_macroblock
from .quantization import dc_multiplier, requantize_block
from .registers import Registers
from .tables import scan_table
from .transform import forward_dct, inverse_dct_saturated
from .window import Window, fetched_directions, window_read_errors
from .words import PICTURE_B, level_word, replace_scale

READ_FAULT = 1
WRITE_FAULT = 2


@dataclass
class Result:
    output: list
    counts: list
    written_beats: set = field(default_factory=set)
    read_beats: set = field(default_factory=set)


def to_rows(values):
    return [values[8 * row:8 * row + 8] for row in range(8)]


def flatten(rows):
    return [value for row in rows for value in row]


def macroblock_lines(picture_header, mb_y, plane):
    """Frame lines written for the rows of a macroblock in one plane."""
    rows = 16 if plane == LUMA else 8
    if picture_header.frame_picture:
        return [rows * mb_y + row for row in range(rows)]
    return [2 * (rows * mb_y + row) + picture_header.parity for row in range(rows)]


def write_macroblock(memory, picture_header, base, mb_x, mb_y, planes):
    """Writes one macroblock of error and returns its write bursts."""
    width = picture_header.width
    height = picture_header.height
    runs = {}
    for plane, samples in zip((LUMA, CB, CR), planes):
        size = 16 if plane == LUMA else 8
        for row, line in enumerate(macroblock_lines(picture_header, mb_y, plane)):
            for column in range(size):
                address = sample_address(base, width, height, plane, size * mb_x + column, line)
                write_sample(memory, address, samples[row][column])
                part = (plane == LUMA, line % 2)
                runs.setdefault(part, set()).add(address // BEAT_BYTES)
    bursts = []
    for beats in runs.values():
        bursts += split_bursts(sorted(beats))
    return bursts


class HelvetiosRq:
    def __init__(self, memory, faults=()):
        self.memory = memory
        self.registers = Registers()
        self.read_faults = {beat for kind, beat in faults if kind == READ_FAULT}
        self.write_faults = {beat for kind, beat in faults if kind == WRITE_FAULT}
        self.output = []
        self.written_beats = set()
        self.read_beats = set()

    def ring_write(self, address, data):
        self.registers.write(address, data)

    def run(self, words):
        parser = LinkParser()
        for in_scale, word in words:
            parser.push(in_scale, word, self.registers.enable)
        self.parser = parser
        self.registers.count("format_errors", parser.format_errors)
        for picture in parser.pictures:
            self.output += picture.words
            self.process_picture(picture)
        return Result(self.output, self.registers.count_values(), self.written_beats,
                      self.read_beats)

    def picture_windows(self, picture):
        header = picture.header
        reference = bytes(self.memory)
        invalid = {}
        for direction in fetched_directions(header.picture_type):
            base = picture.bases[1 + direction]
            invalid[direction], failed, beats = window_read_errors(header, base, self.read_faults)
            self.read_beats.update(beats)
            self.registers.count("read_errors", failed)
        return reference, invalid

    def process_picture(self, picture):
        header = picture.header
        registers = self.registers
        scan = scan_table(header.alternate_scan)
        multiplier = dc_multiplier(header.dc_precision)
        reference, invalid = self.picture_windows(picture)

        for macroblock in picture.macroblocks:
            mb_header = macroblock.header

            # DRIFT
            windows = []
            for direction in (0, 1):
                if direction in invalid:
                    windows.append(Window(header, picture.bases[1 + direction], reference,
                                          mb_header.mb_x, mb_header.mb_y,
                                          invalid[direction][mb_header.mb_y]))
                else:
                    windows.append(NoWindow())
            planes, outside = predict_macroblock(windows, header, macroblock)
            registers.count("out_of_window", outside)
            field_dct = header.frame_picture and mb_header.field_dct
            drift_blocks = split_blocks(*planes, field_dct)

            # REQUANTIZATION
            matrix = picture.matrices[0] if mb_header.intra else picture.matrices[1]
            level_words = []
            residual_blocks = []
            for block in range(6):
                drift = flatten(forward_dct(drift_blocks[block]))
                levels, error = requantize_block(macroblock.levels[block], drift, scan, matrix,
                                                 mb_header.intra, multiplier,
                                                 mb_header.old_scale, macroblock.new_scale)
                for index in range(32):
                    level_words.append(level_word(levels[2 * index], levels[2 * index + 1]))
                residual_blocks.append(inverse_dct_saturated(to_rows(error)))

            # OUTPUT
            self.output.append(replace_scale(macroblock.words[0], macroblock.new_scale))
            self.output += macroblock.words[1:5]
            self.output += level_words

            # WRITE-BACK
            if header.picture_type == PICTURE_B:
                continue
            planes = merge_blocks(residual_blocks, field_dct)
            bursts = write_macroblock(self.memory, header, picture.bases[0],
                                      mb_header.mb_x, mb_header.mb_y, planes)
            for burst in bursts:
                self.written_beats.update(burst)
                if self.write_faults.intersection(burst):
                    registers.count("write_errors")
