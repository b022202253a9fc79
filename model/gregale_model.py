#!/usr/bin/env python3
"""Sequential reference model of Gregale-PEC at its pins."""

import sys
from dataclasses import dataclass

ROWS = 128
COLUMNS = 64
CHIP_ID = 0x0A51
READBACK = 3

# Window positions: own, orthogonal (up, left, right, down), diagonal
WINDOW = [(0, 0), (-1, 0), (0, -1), (0, 1), (1, 0), (-1, -1), (-1, 1), (1, -1), (1, 1)]
ORTHOGONAL = range(1, 5)
DIAGONAL = range(5, 9)

# Register addresses
ID = 0x000
TAG_ENABLE = 0x001
HIST_SOURCE = 0x002
CLEAR = 0x003
TOTAL_THRESHOLD = 0x004
AP_THRESHOLD = 0x005
XT_THRESHOLD = 0x006
SIGNAL_COUNT = 0x010
AFTERPULSE_COUNT = 0x012
CROSSTALK_COUNT = 0x014
DISCARD_COUNT = 0x016
CYCLE_COUNT = 0x018
OVERFLOW_COUNT = 0x01A
OWN_EDGE = 0x100
NBR_EDGE = 0x180
AP_KERNEL = 0x200
ORTHO_KERNEL = 0x280
DIAG_KERNEL = 0x300
HIST = 0x400

AGE_LIMIT = 1 << 14
TIMESTAMP_WRAP = 1 << 16
OVERFLOW_FULL = 0xFFFF


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def overflow_count(lost):
    """OVERFLOW_COUNT after a number of words lost at the full input FIFO since reset.

    The count stops at 0xFFFF, and only reset clears it.
    """
    return min(lost, OVERFLOW_FULL)


def event_word(row, column, timestamp):
    return (row << 22) | (column << 16) | (timestamp & 0xFFFF)


def write_word(address, data):
    return (1 << 29) | (address << 16) | (data & 0xFFFF)


def read_word(address):
    return (1 << 29) | (1 << 28) | (address << 16)


@dataclass(frozen=True)
class Unknown:
    """Readback whose data depends on timing (cycle or overflow counter)."""
    address: int


class Gregale:
    def __init__(self, kernel_bins=32, no_overflow=False):
        assert 16 <= kernel_bins <= 48
        self.bins = kernel_bins
        self.no_overflow = no_overflow

        # Registers
        self.tag_enable = 0x7
        self.hist_source = 0
        self.total_threshold = 0x010
        self.ap_threshold = 0x010
        self.xt_threshold = 0x010
        self.own_edge = [64 * (i + 1) for i in range(kernel_bins - 1)]
        self.nbr_edge = [32 * (i + 1) for i in range(kernel_bins - 1)]
        self.ap_kernel = [0] * kernel_bins
        self.ortho_kernel = [0] * kernel_bins
        self.diag_kernel = [0] * kernel_bins

        # Counters and histogram
        self.counts = [0, 0, 0]
        self.discards = 0
        self.holding = 0
        self.hist = [0] * kernel_bins

        # Map of true (unwrapped) times, and the time base
        self.map = {}
        self.last_class = None
        self.cycle = 0
        self.latest_time = None
        self.latest_cycle = 0

    # Stream
    def run(self, stream):
        outputs = []
        for idle, word in stream:
            result = self.step(idle, word)
            if result is not None:
                outputs.append(result)
        return outputs

    def step(self, idle, word):
        self.cycle += idle + 1
        if word >> 29 & 1 == 0:
            return self.event(word)
        address = word >> 16 & 0xFFF
        if word >> 28 & 1:
            data = self.read(address)
            if data is None:
                return Unknown(address)
            return READBACK << 30 | address << 16 | data
        self.write(address, word & 0xFFFF)
        return None

    # Time
    def unwrap(self, timestamp):
        """True time of a 16-bit timestamp, nearest to the time base.

        The time base is the latest event's true time plus the ev_clk cycles since
        its word, so idle gaps longer than the 2^16 timestamp wrap are tracked.
        """
        if self.latest_time is None:
            return timestamp
        base = self.latest_time + self.cycle - self.latest_cycle
        offset = (timestamp - base + TIMESTAMP_WRAP // 2) % TIMESTAMP_WRAP - TIMESTAMP_WRAP // 2
        return base + offset

    # Events
    def window(self, row, column, time):
        differences = []
        for row_step, column_step in WINDOW:
            pixel = (row + row_step, column + column_step)
            entry = self.map.get(pixel)
            age = None if entry is None else time - entry
            if age is not None and not 0 <= age < AGE_LIMIT:
                age = None
            differences.append(age)
        return differences

    @staticmethod
    def bin(difference, edges):
        return sum(difference >= edge for edge in edges)

    def event(self, word):
        row = word >> 22 & 0x7F
        column = word >> 16 & 0x3F
        time = self.unwrap(word & 0xFFFF)
        self.latest_time = time
        self.latest_cycle = self.cycle
        differences = self.window(row, column, time)

        # Terms and sums
        bins = [None] * 9
        ap = 0
        xt = 0
        if differences[0] is not None:
            bins[0] = self.bin(differences[0], self.own_edge)
            ap = signed(self.ap_kernel[bins[0]], 8)
        for position in range(1, 9):
            if differences[position] is None:
                continue
            bins[position] = self.bin(differences[position], self.nbr_edge)
            kernel = self.ortho_kernel if position in ORTHOGONAL else self.diag_kernel
            xt += signed(kernel[bins[position]], 8)
        total = ap + xt

        # Class
        total_passes = total >= signed(self.total_threshold, 12)
        if total_passes and ap >= signed(self.ap_threshold, 12) and ap >= xt:
            kind = 1
        elif total_passes and xt >= signed(self.xt_threshold, 12):
            kind = 2
        else:
            kind = 0

        # Histogram, counters and map
        chosen = self.histogram_bin(differences, bins)
        if chosen is not None and self.hist[chosen] < 0xFFFF:
            self.hist[chosen] += 1
        self.counts[kind] = (self.counts[kind] + 1) & 0xFFFFFFFF
        self.last_class = kind
        self.map[(row, column)] = time

        if self.tag_enable >> kind & 1:
            return kind << 30 | word
        return None

    def histogram_bin(self, differences, bins):
        if self.hist_source == 0:
            return bins[0]
        if self.hist_source == 3:
            return None
        positions = ORTHOGONAL if self.hist_source == 1 else DIAGONAL
        candidates = [(differences[p], p) for p in positions if differences[p] is not None]
        if not candidates:
            return None
        return bins[min(candidates)[1]]

    # Registers
    def table(self, address):
        """Edge or kernel table and index behind an address, if any."""
        edges = self.bins - 1
        for base, table, size in ((OWN_EDGE, self.own_edge, edges), (NBR_EDGE, self.nbr_edge, edges),
                                  (AP_KERNEL, self.ap_kernel, self.bins),
                                  (ORTHO_KERNEL, self.ortho_kernel, self.bins),
                                  (DIAG_KERNEL, self.diag_kernel, self.bins)):
            if base <= address < base + size:
                return table, address - base
        return None, None

    def counter(self, index):
        if index < 3:
            return self.counts[index]
        if index == 3:
            return self.discards
        return None

    def read(self, address):
        """Register data, or None where it depends on timing."""
        simple = {ID: CHIP_ID, TAG_ENABLE: self.tag_enable, HIST_SOURCE: self.hist_source, CLEAR: 0,
                  TOTAL_THRESHOLD: self.total_threshold, AP_THRESHOLD: self.ap_threshold,
                  XT_THRESHOLD: self.xt_threshold}
        if address in simple:
            return simple[address]
        if SIGNAL_COUNT <= address <= CYCLE_COUNT + 1:
            index, high = divmod(address - SIGNAL_COUNT, 2)
            if high:
                return self.holding
            value = self.counter(index)
            self.holding = None if value is None else value >> 16
            return None if value is None else value & 0xFFFF
        if address == OVERFLOW_COUNT:
            return overflow_count(0) if self.no_overflow else None
        if HIST <= address < HIST + self.bins:
            return self.hist[address - HIST]
        table, index = self.table(address)
        if table is not None:
            return table[index]
        return 0

    def write(self, address, data):
        if address == TAG_ENABLE:
            self.tag_enable = data & 0x7
        elif address == HIST_SOURCE:
            self.hist_source = data & 0x3
        elif address == CLEAR:
            if data & 1:
                self.counts = [0, 0, 0]
                self.discards = 0
            if data & 2:
                self.hist = [0] * self.bins
        elif address == TOTAL_THRESHOLD:
            self.total_threshold = data & 0xFFF
        elif address == AP_THRESHOLD:
            self.ap_threshold = data & 0xFFF
        elif address == XT_THRESHOLD:
            self.xt_threshold = data & 0xFFF
        else:
            table, index = self.table(address)
            if table is not None:
                is_edge = address < AP_KERNEL
                table[index] = data & (0x3FFF if is_edge else 0xFF)

    # Final state
    def state(self):
        return {
            "TAG_ENABLE": self.tag_enable,
            "HIST_SOURCE": self.hist_source,
            "TOTAL_THRESHOLD": self.total_threshold,
            "AP_THRESHOLD": self.ap_threshold,
            "XT_THRESHOLD": self.xt_threshold,
            "OWN_EDGE": list(self.own_edge),
            "NBR_EDGE": list(self.nbr_edge),
            "AP_KERNEL": list(self.ap_kernel),
            "ORTHO_KERNEL": list(self.ortho_kernel),
            "DIAG_KERNEL": list(self.diag_kernel),
            "SIGNAL_COUNT": self.counts[0],
            "AFTERPULSE_COUNT": self.counts[1],
            "CROSSTALK_COUNT": self.counts[2],
            "DISCARD_COUNT": self.discards,
            "CYCLE_COUNT": None,
            "OVERFLOW_COUNT": 0 if self.no_overflow else None,
            "holding": self.holding,
            "HIST": list(self.hist),
        }


# Vector files
def read_hex_file(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values[1:1 + values[0]]


def read_stimulus(path):
    return [(entry >> 32 & 0xFFFF, entry & 0x3FFFFFFF) for entry in read_hex_file(path)]


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: gregale_model.py CASE.stim")
    # The vectors are run without loss at the input, so the overflow count reads 0
    model = Gregale(no_overflow=True)
    for word in model.run(read_stimulus(arguments[0])):
        print(f"{word.address:03x} unknown" if isinstance(word, Unknown) else f"{word:08x}")
    for name, value in model.state().items():
        print(f"// {name} {value}")


if __name__ == "__main__":
    main(sys.argv[1:])
