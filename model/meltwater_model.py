#!/usr/bin/env python3
"""Reference model of Meltwater-SFE: the lane frame format, the summed image and its readout."""

import argparse
import random
import sys

PARTITIONS = 4
PARTITION_PIXELS = 4096
IMAGE_PIXELS = PARTITIONS * PARTITION_PIXELS
LANE_BITS = 32
BANKS = 4
BANK_WORDS = 512
COUNT_MAX = 0xFFFF
ESCAPE_ONES = 16
RAW_GAP_BITS = 12
MAX_CODEWORD_BITS = ESCAPE_ONES + 1 + RAW_GAP_BITS
PARTITION_BEATS = PARTITION_PIXELS // 4
IMAGE_BEATS = IMAGE_PIXELS // 4


class FormatError(Exception):
    pass


class LaneWriter:
    """Bits of one lane in stream order, packed from bit 0 of each word upward."""

    def __init__(self, padding=None):
        self.bits = []
        self.hit_ends = []
        self.padding = padding

    def put(self, value, width):
        for position in range(width - 1, -1, -1):
            self.bits.append((value >> position) & 1)

    def put_ones(self, count):
        self.bits.extend([1] * count)

    def gap(self, gap, k, escape=False):
        if gap < 0:
            raise FormatError(f"negative gap {gap}")
        quotient = gap >> k
        if quotient < ESCAPE_ONES and not escape:
            self.put_ones(quotient)
            self.bits.append(0)
            self.put(gap & ((1 << k) - 1), k)
        else:
            if gap >= 1 << RAW_GAP_BITS:
                raise FormatError(f"gap {gap} does not fit an escape")
            self.put_ones(ESCAPE_ONES)
            self.bits.append(0)
            self.put(gap, RAW_GAP_BITS)
        self.hit_ends.append(len(self.bits) - 1)

    def end_frame(self):
        self.put_ones(ESCAPE_ONES)
        self.bits.append(1)
        while len(self.bits) % LANE_BITS:
            self.bits.append(self.padding.getrandbits(1) if self.padding else 0)

    def frame(self, addresses, k, escapes=0.0):
        """Codewords of one frame; a share of the gaps that fit an ordinary codeword go as escapes all the same."""
        previous = None
        for address in addresses:
            escape = escapes > 0 and self.padding is not None and self.padding.random() < escapes
            self.gap(address if previous is None else address - previous - 1, k, escape)
            previous = address
        self.end_frame()

    def words(self):
        if len(self.bits) % LANE_BITS:
            raise FormatError("a lane stream must end on a word boundary")
        return [sum(bit << n for n, bit in enumerate(self.bits[start:start + LANE_BITS]))
                for start in range(0, len(self.bits), LANE_BITS)]

    def hits_per_word(self):
        """Hits whose codewords end in each word, escapes included."""
        counts = [0] * (len(self.bits) // LANE_BITS)
        for end in self.hit_ends:
            counts[end // LANE_BITS] += 1
        return counts


def encode_frame(addresses, k, padding=None):
    """Lane words of one frame, as the hub sends them."""
    writer = LaneWriter(padding)
    writer.frame(addresses, k)
    return writer.words()


class LaneReader:
    """The partition's view of a lane: a bit stream that it parses one run at a time."""

    def __init__(self, words):
        self.words = list(words)
        self.position = 0

    def bit(self):
        word = self.position // LANE_BITS
        if word >= len(self.words):
            raise FormatError("the lane ran out of words inside a frame")
        value = (self.words[word] >> (self.position % LANE_BITS)) & 1
        self.position += 1
        return value

    def field(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def frame(self, k):
        """Addresses of one frame, the hits dropped by overrun, and whether it overran."""
        hits, dropped = [], []
        address, overrun, first = 0, False, True
        while True:
            ones = 0
            while ones < ESCAPE_ONES and self.bit():
                ones += 1
            if ones == ESCAPE_ONES:
                if self.bit():
                    self.position = -(-self.position // LANE_BITS) * LANE_BITS
                    return hits, dropped, overrun
                gap = self.field(RAW_GAP_BITS)
            else:
                gap = (ones << k) | self.field(k)
            address = gap if first else address + gap + 1
            first = False
            if overrun or address >= PARTITION_PIXELS:
                overrun = True
                dropped.append(address)
            else:
                hits.append(address)

    def words_used(self):
        return -(-self.position // LANE_BITS)


def location(address):
    """Bank, word and half of a partition address."""
    return address & 3, (address >> 3) & (BANK_WORDS - 1), (address >> 2) & 1


class Partition:
    """Counts of one partition as its four banks hold them."""

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.overrun = False

    def add(self, address):
        bank, word, half = location(address)
        shift = 16 * half
        count = (self.banks[bank][word] >> shift) & COUNT_MAX
        count = min(count + 1, COUNT_MAX)
        self.banks[bank][word] = (self.banks[bank][word] & ~(COUNT_MAX << shift)) | (count << shift)

    def count(self, address):
        bank, word, half = location(address)
        return (self.banks[bank][word] >> (16 * half)) & COUNT_MAX

    def readout(self):
        """Readout-and-clear: beat i holds half (i mod 2) of word i/2 of every bank."""
        beats = []
        for beat in range(PARTITION_BEATS):
            word, half = beat >> 1, beat & 1
            value = 0
            for bank in range(BANKS):
                value |= ((self.banks[bank][word] >> (16 * half)) & COUNT_MAX) << (16 * bank)
            beats.append(value)
            if half:
                for bank in range(BANKS):
                    self.banks[bank][word] = 0
        return beats

    def clear(self):
        for bank in self.banks:
            bank[:] = [0] * BANK_WORDS


class Block:
    """The summing engine: four partitions fed from four lanes."""

    def __init__(self, lanes):
        self.readers = [LaneReader(words) for words in lanes]
        self.partitions = [Partition() for _ in range(PARTITIONS)]

    def run(self, k, frames):
        """One sum run: every partition parses its frames with the run's k."""
        for reader, partition in zip(self.readers, self.partitions):
            partition.overrun = False
            for _ in range(frames):
                hits, _, overrun = reader.frame(k)
                partition.overrun |= overrun
                for address in hits:
                    partition.add(address)

    def overrun_flags(self):
        return sum(partition.overrun << q for q, partition in enumerate(self.partitions))

    def readout(self):
        return [beat for partition in self.partitions for beat in partition.readout()]

    def clear(self):
        for partition in self.partitions:
            partition.clear()


def image_beats(image):
    """Readout beats of a raster image of counts: pixel 4j+n in bits 16n+15:16n of beat j."""
    return [sum(min(image[4 * beat + n], COUNT_MAX) << (16 * n) for n in range(4)) for beat in range(IMAGE_BEATS)]


def sum_image(frames):
    """Saturating sum of frames, each a set of pixel numbers of the whole image."""
    image = [0] * IMAGE_PIXELS
    for frame in frames:
        for pixel in frame:
            image[pixel] = min(image[pixel] + 1, COUNT_MAX)
    return image


def split(frame):
    """Local addresses of a whole-image frame on each lane."""
    lanes = [[] for _ in range(PARTITIONS)]
    for pixel in sorted(frame):
        lanes[pixel // PARTITION_PIXELS].append(pixel % PARTITION_PIXELS)
    return lanes


def self_check(seed, corrupt=False):
    """Decode what the encoder wrote and compare the banked readout with a plain raster sum."""
    chooser = random.Random(seed)
    failures = []

    # gaps at every quotient and both escape limits
    for k in range(8):
        limit = 16 << k
        gaps = sorted({0, 1, limit - 1, limit, limit + 1, 4094, 4095} | {chooser.randrange(4096) for _ in range(40)})
        writer = LaneWriter(chooser)
        frames = [[gap] for gap in gaps] + [[0, gap + 1] for gap in gaps]
        for addresses in frames:
            writer.frame(addresses, k)
        words = writer.words()
        if corrupt and k == 3:
            words[1] ^= 1 << 5
        reader = LaneReader(words)
        try:
            decoded = [reader.frame(k) for _ in frames]
        except FormatError as error:
            decoded = [str(error)]
        expected = [([a for a in addresses if a < PARTITION_PIXELS], [a for a in addresses if a >= PARTITION_PIXELS],
                     max(addresses) >= PARTITION_PIXELS) for addresses in frames]
        if decoded != expected or reader.words_used() != len(words):
            failures.append(f"single gaps at k={k} decode to other addresses")
        for gap in gaps:
            probe = LaneWriter()
            probe.gap(gap, k)
            if len(probe.bits) > MAX_CODEWORD_BITS:
                failures.append(f"gap {gap} at k={k} takes {len(probe.bits)} bits")

    # escapes are legal for any gap
    writer = LaneWriter(chooser)
    frames = [sorted(chooser.sample(range(PARTITION_PIXELS), chooser.randrange(1, 40))) for _ in range(20)]
    for addresses in frames:
        writer.frame(addresses, 3, escapes=0.5)
    reader = LaneReader(writer.words())
    if [reader.frame(3)[0] for _ in frames] != frames:
        failures.append("frames with escapes for small gaps decode to other addresses")

    # random frames through the whole block
    frames = []
    lanes = [LaneWriter(chooser) for _ in range(PARTITIONS)]
    runs = []
    for _ in range(6):
        k = chooser.randrange(8)
        density = chooser.choice([0.0, 0.01, 0.1, 0.3, 0.7, 1.0])
        count = chooser.randrange(1, 4)
        for _ in range(count):
            frame = {p for p in range(IMAGE_PIXELS) if chooser.random() < density}
            frames.append(frame)
            for lane, addresses in zip(lanes, split(frame)):
                lane.frame(addresses, k)
        runs.append((k, count))
    block = Block([lane.words() for lane in lanes])
    for k, count in runs:
        block.run(k, count)
    if block.readout() != image_beats(sum_image(frames)):
        failures.append("banked readout of random runs differs from the raster sum")
    if any(block.readout()):
        failures.append("a second readout is not all zero")
    if any(reader.words_used() != len(reader.words) for reader in block.readers):
        failures.append("a lane has words left after its last frame")

    # saturation in both halves, and no carry between them
    partition = Partition()
    for _ in range(COUNT_MAX + 3):
        partition.add(0)
        partition.add(7)
    partition.add(4)
    if (partition.count(0), partition.count(7), partition.count(4), partition.count(3)) != (COUNT_MAX, COUNT_MAX, 1, 0):
        failures.append("counts do not saturate at 65535 in their own half")

    # overrun drops the rest of the frame and leaves the lane at the next frame
    writer = LaneWriter()
    writer.frame([5, 4090, 4101, 4102], 2)
    writer.frame([4095], 0)
    writer.frame([100, 100 + 4096], 1)
    reader = LaneReader(writer.words())
    outcome = [reader.frame(2), reader.frame(0), reader.frame(1)]
    expected = [([5, 4090], [4101, 4102], True), ([4095], [], False), ([100], [4196], True)]
    if outcome != expected:
        failures.append(f"overrun frames decode as {outcome}")

    # readout beat order against the bank map
    partition = Partition()
    for address in range(PARTITION_PIXELS):
        for _ in range(address % 7):
            partition.add(address)
    beats = partition.readout()
    if any((beats[a // 4] >> (16 * (a % 4))) & COUNT_MAX != a % 7 for a in range(PARTITION_PIXELS)):
        failures.append("beat order does not follow the raster")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one encoded bit, which the check must catch")
    options = parser.parse_args()
    failures = self_check(options.seed, options.corrupt)
    for failure in failures:
        print(f"model check: {failure}")
    print("model check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
