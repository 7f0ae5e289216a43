CONTROL = 0x000
OUT_OF_WINDOW = 0x004
READ_ERRORS = 0x005
WRITE_ERRORS = 0x006
FORMAT_ERRORS = 0x007

COUNT_NAMES = ["out_of_window", "read_errors", "write_errors", "format_errors"]
COUNT_LIMIT = 0xFFFF


def ring_entry(address, data):
    return ((address & 0xFFF) << 16) | (data & 0xFFFF)


class Registers:
    def __init__(self):
        self.enable = 0
        self.counts = dict.fromkeys(COUNT_NAMES, 0)

    # Writes to unlisted addresses, the matrix addresses of release 1.0 among them, change nothing.
    def write(self, address, data):
        if address == CONTROL:
            self.enable = data & 1
        elif OUT_OF_WINDOW <= address <= FORMAT_ERRORS:
            self.counts[COUNT_NAMES[address - OUT_OF_WINDOW]] = 0

    def read(self, address):
        if address == CONTROL:
            return self.enable
        if OUT_OF_WINDOW <= address <= FORMAT_ERRORS:
            return self.counts[COUNT_NAMES[address - OUT_OF_WINDOW]]
        return 0

    def count(self, name, amount=1):
        self.counts[name] = min(self.counts[name] + amount, COUNT_LIMIT)

    def count_values(self):
        return [self.counts[name] for name in COUNT_NAMES]
