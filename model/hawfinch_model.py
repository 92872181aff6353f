# ============================================================================
# hawfinch_model.py : bit-exact reference model of the encoder
# ============================================================================

import argparse
from collections import Counter, namedtuple
from dataclasses import dataclass, field

from .cycles import estimate_cycles
from .decoder import decode

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

CTU_PIXELS       = 4096
CTU_BEATS        = 1024
GROUP_PIXELS     = 4
MIN_LENGTH       = 3
HASHED_POSITIONS = CTU_PIXELS - 2
HEAD_ENTRIES     = 2048
CHAIN_ENTRIES    = 8192
PALETTE_ENTRIES  = 8
PIXEL_MASK       = 0xFFFFFF

ELEMENT_STRING   = 0
ELEMENT_PALETTE  = 1
ELEMENT_PIXEL    = 2

PALETTE_BITS     = 5
PIXEL_BITS       = 26

# Chain entries hold this value until they are written. Any read of it is a
# model error, because the hardware leaves the chain table uninitialized.
UNWRITTEN = -1

Element = namedtuple("Element", "kind position length distance index pixel")


# ----------------------------------------------------------------------------
# Configuration and CTUs
# ----------------------------------------------------------------------------

@dataclass
class Config:
    recon_enable: int = 1
    lazy_enable: int = 1
    chain_depth: int = 8
    nice_length: int = 16
    good_length: int = 4
    lazy_limit: int = 16

    def __post_init__(self):
        widths = {
            "recon_enable": 1,
            "lazy_enable": 1,
            "chain_depth": 5,
            "nice_length": 8,
            "good_length": 8,
            "lazy_limit": 8,
        }
        for name, width in widths.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")

    @property
    def depth(self):
        return min(max(self.chain_depth, 1), 16)

    @property
    def lazy_depth(self):
        return max(1, self.depth // 4)


@dataclass
class Ctu:
    pixels: list
    row_start: bool
    framing_error: bool = False


def frame_stream(beats):
    """Cut a beat stream into CTUs by the source framing rule.

    Each beat is (pixels4, last, row_start). Beats after the last complete
    CTU are held back, as the block would still be waiting for them.
    """
    ctus = []
    pixels = []
    row_start = False
    for pixels4, last, beat_row_start in beats:
        if len(pixels4) != GROUP_PIXELS:
            raise ValueError("a beat carries four pixels")
        for pixel in pixels4:
            if not 0 <= pixel <= PIXEL_MASK:
                raise ValueError(f"pixel {pixel:#x} is wider than 24 bits")
        if not pixels:
            row_start = bool(beat_row_start)
        pixels.extend(pixels4)

        if last or len(pixels) == CTU_PIXELS:
            error = len(pixels) < CTU_PIXELS or not last
            pixels.extend([pixels[-1]] * (CTU_PIXELS - len(pixels)))
            ctus.append(Ctu(pixels, row_start, error))
            pixels = []
    return ctus


def ctu_beats(pixels, row_start):
    """Split 4,096 pixels into source beats, the inverse of frame_stream."""
    beats = []
    for group in range(CTU_BEATS):
        pixels4 = tuple(pixels[GROUP_PIXELS * group:GROUP_PIXELS * (group + 1)])
        beats.append((pixels4, group == CTU_BEATS - 1, row_start and group == 0))
    return beats


# ----------------------------------------------------------------------------
# Hash and codes
# ----------------------------------------------------------------------------

def rotl24(value, count):
    return ((value << count) | (value >> (24 - count))) & PIXEL_MASK


def hash_triple(a, b, c):
    x = a ^ rotl24(b, 7) ^ rotl24(c, 14)
    index = (x & 0x7FF) ^ ((x >> 11) & 0x7FF)
    tag = ((x >> 22) & 3) ^ ((x >> 11) & 3)
    return index, tag


def exp_golomb_bits(n):
    return 2 * ((n + 1).bit_length() - 1) + 1


def string_bits(length, distance):
    return 1 + exp_golomb_bits(length - MIN_LENGTH) + exp_golomb_bits(distance - 1)


def element_bits(element):
    if element.kind == ELEMENT_STRING:
        return string_bits(element.length, element.distance)
    if element.kind == ELEMENT_PALETTE:
        return PALETTE_BITS
    return PIXEL_BITS


class BitPacker:
    def __init__(self):
        self.words = []
        self.buffer = 0
        self.count = 0
        self.total = 0

    def put(self, value, width):
        self.buffer = (self.buffer << width) | value
        self.count += width
        self.total += width
        while self.count >= 64:
            self.count -= 64
            self.words.append(self.buffer >> self.count)
            self.buffer &= (1 << self.count) - 1

    def put_exp_golomb(self, n):
        prefix = (n + 1).bit_length() - 1
        self.put(0, prefix)
        self.put(n + 1, prefix + 1)

    def finish(self):
        if self.count:
            self.words.append(self.buffer << (64 - self.count))
            self.buffer = 0
            self.count = 0
        return self.words


def pack_elements(elements):
    packer = BitPacker()
    for element in elements:
        if element.kind == ELEMENT_STRING:
            packer.put(1, 1)
            packer.put_exp_golomb(element.length - MIN_LENGTH)
            packer.put_exp_golomb(element.distance - 1)
        elif element.kind == ELEMENT_PALETTE:
            packer.put(0b01, 2)
            packer.put(element.index, 3)
        else:
            packer.put(0b00, 2)
            packer.put(element.pixel, 24)
    return packer.finish(), packer.total


# ----------------------------------------------------------------------------
# Search records for the cycle estimate
# ----------------------------------------------------------------------------

@dataclass
class SearchRecord:
    position: int
    depth: int
    lengths: list            # per visited candidate, None when skipped by tag
    walk_ended: bool         # the last chain entry read ended the walk
    length: int = 0
    distance: int = 0


@dataclass
class Decision:
    position: int
    search: SearchRecord
    lazy: SearchRecord = None
    next_position: int = 0


@dataclass
class CtuResult:
    index: int
    generation: int
    slot: int
    has_left: bool
    config: Config
    elements: list
    words: list
    bits: int
    decisions: list = field(repr=False)
    strings: int = 0
    palette_indices: int = 0
    unmatched: int = 0

    def string_lengths(self):
        return Counter(e.length for e in self.elements if e.kind == ELEMENT_STRING)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

class Encoder:
    def __init__(self):
        self.window = [[0] * CTU_PIXELS, [0] * CTU_PIXELS]
        self.coded = 0
        self.recon_enabled = []
        self.core_reset()

    def core_reset(self):
        self.head = [0] * HEAD_ENTRIES
        self.chain = [UNWRITTEN] * CHAIN_ENTRIES
        self.generation = 0
        self.first_ctu = True
        self.reset_index = self.coded

    def read_chain(self, position):
        entry = self.chain[position]
        if entry == UNWRITTEN:
            raise AssertionError(f"chain entry {position} read before it was written")
        return entry

    def write_reconstruction(self, ctu, pixels):
        """Write a reconstruction into the slot of a coded CTU.

        A CTU coded with RECON_EN set and never given a reconstruction keeps
        its source pixels, as if the reconstruction had equalled the source.
        """
        index = ctu.index if isinstance(ctu, CtuResult) else int(ctu)
        if isinstance(pixels, Ctu):
            pixels = pixels.pixels
        if len(pixels) != CTU_PIXELS:
            raise ValueError("a reconstruction holds 4,096 pixels")
        if index >= self.coded:
            raise ValueError(f"CTU {index} has not been coded")

        # A core reset drops the reconstructions still owed
        if index < self.reset_index or not self.recon_enabled[index]:
            return
        if index < self.coded - 2:
            raise ValueError(f"slot of CTU {index} has already been reused")

        generation = (index - self.reset_index) & 3
        self.window[generation & 1] = list(pixels)

    def encode(self, ctu, config):
        generation = self.generation
        slot = generation & 1
        has_left = not ctu.row_start and not self.first_ctu
        source = list(ctu.pixels)
        if len(source) != CTU_PIXELS:
            raise ValueError("a CTU holds 4,096 pixels")

        self.window[slot] = list(source)
        if has_left:
            left = self.window[slot ^ 1]
        else:
            left = [None] * CTU_PIXELS
        virtual = left + source

        heads, tags = self.link(source, generation, slot, has_left)
        state = SearchState(self, virtual, heads, tags, slot, config)
        elements, decisions = decide(source, state, config)
        words, bits = pack_elements(elements)

        kinds = Counter(e.kind for e in elements)
        result = CtuResult(
            index=self.coded,
            generation=generation,
            slot=slot,
            has_left=has_left,
            config=config,
            elements=elements,
            words=words,
            bits=bits,
            decisions=decisions,
            strings=kinds[ELEMENT_STRING],
            palette_indices=kinds[ELEMENT_PALETTE],
            unmatched=kinds[ELEMENT_PIXEL],
        )

        self.recon_enabled.append(bool(config.recon_enable))
        self.coded += 1
        self.generation = (generation + 1) & 3
        self.first_ctu = False
        return result

    def link(self, source, generation, slot, has_left):
        base = slot << 12
        previous = (generation - 1) & 3
        heads = [None] * CTU_PIXELS
        tags = [0] * CTU_PIXELS

        for p in range(HASHED_POSITIONS):
            index, tag = hash_triple(source[p], source[p + 1], source[p + 2])
            entry = self.head[index]
            position = entry & 0x1FFF
            valid = (entry >> 13) & 1
            entry_generation = entry >> 14

            current = entry_generation == generation and (position & 0xFFF) < p
            from_left = entry_generation == previous and has_left
            usable = bool(valid and (current or from_left))

            self.chain[base + p] = (tag << 14) | (int(usable) << 13) | position
            self.head[index] = (generation << 14) | (1 << 13) | (base + p)
            if usable:
                heads[p] = position
            tags[p] = tag

        self.chain[base + HASHED_POSITIONS] = 0
        self.chain[base + HASHED_POSITIONS + 1] = 0
        return heads, tags


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

class SearchState:
    def __init__(self, encoder, virtual, heads, tags, slot, config):
        self.encoder = encoder
        self.virtual = virtual
        self.heads = heads
        self.tags = tags
        self.slot = slot
        self.nice_length = config.nice_length

    def search(self, p, depth):
        record = SearchRecord(position=p, depth=depth, lengths=[], walk_ended=False)
        candidate = self.heads[p] if p < HASHED_POSITIONS else None
        if candidate is None:
            return record

        best_length = 0
        best_distance = 0
        k = 1
        while True:
            entry = None
            in_left = (candidate >> 12) != self.slot
            offset = candidate & 0xFFF
            virtual_position = offset if in_left else CTU_PIXELS + offset

            if k >= 2:
                entry = self.encoder.read_chain(candidate)
            if k >= 2 and (entry >> 14) != self.tags[p]:
                length = 0
                record.lengths.append(None)
            else:
                if in_left and self.virtual[0] is None:
                    raise AssertionError("left slot read by a CTU without a left CTU")
                length = match_length(self.virtual, virtual_position, p)
                record.lengths.append(length)
                if length > best_length:
                    best_length = length
                    best_distance = CTU_PIXELS + p - virtual_position

            if length >= self.nice_length or p + length == CTU_PIXELS:
                break
            if k == depth:
                break

            if entry is None:
                entry = self.encoder.read_chain(candidate)
            link = entry & 0x1FFF
            if not (entry >> 13) & 1 or (in_left and (link >> 12) == self.slot):
                record.walk_ended = True
                break
            candidate = link
            k += 1

        if best_length >= MIN_LENGTH:
            record.length = best_length
            record.distance = best_distance
        return record


def match_length(virtual, start, p):
    """Length of the match between X[start...] and S[p...], within the CTU."""
    source = CTU_PIXELS + p
    limit = CTU_PIXELS - p

    n = 0
    while n < limit and n < 8:
        if virtual[start + n] != virtual[source + n]:
            return n
        n += 1

    # Long matches: compare slices of growing size, then bisect the failing one
    step = 8
    while n < limit:
        size = min(step, limit - n)
        if virtual[start + n:start + n + size] == virtual[source + n:source + n + size]:
            n += size
            step *= 2
            continue
        low = n
        high = n + size
        while high - low > 8:
            middle = (low + high) // 2
            if virtual[start + low:start + middle] == virtual[source + low:source + middle]:
                low = middle
            else:
                high = middle
        while virtual[start + low] == virtual[source + low]:
            low += 1
        return low
    return n


# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------

class Palette:
    def __init__(self):
        self.entries = [None] * PALETTE_ENTRIES
        self.pointer = 0

    def lookup(self, pixel):
        for index, entry in enumerate(self.entries):
            if entry == pixel:
                return index
        return None

    def insert(self, pixel):
        self.entries[self.pointer] = pixel
        self.pointer = (self.pointer + 1) % PALETTE_ENTRIES


def decide(source, state, config):
    depth = config.depth
    palette = Palette()
    elements = []
    decisions = []

    def alone_cost(p):
        return PALETTE_BITS if palette.lookup(source[p]) is not None else PIXEL_BITS

    def taken_by_rate(record, p):
        return string_bits(record.length, record.distance) < record.length * alone_cost(p)

    def code_alone(p):
        index = palette.lookup(source[p])
        if index is None:
            elements.append(Element(ELEMENT_PIXEL, p, 0, 0, 0, source[p]))
            palette.insert(source[p])
        else:
            elements.append(Element(ELEMENT_PALETTE, p, 0, 0, index, 0))

    def code_string(p, record):
        elements.append(Element(ELEMENT_STRING, p, record.length, record.distance, 0, 0))

    p = 0
    while p < CTU_PIXELS:
        first = state.search(p, depth)
        decision = Decision(position=p, search=first)
        decisions.append(decision)

        # Lazy step
        if (first.length >= MIN_LENGTH and config.lazy_enable
                and first.length < config.lazy_limit and p < CTU_PIXELS - 1):
            lazy_depth = config.lazy_depth if first.length >= config.good_length else depth
            second = state.search(p + 1, lazy_depth)
            decision.lazy = second
            if second.length > first.length:
                code_alone(p)
                if taken_by_rate(second, p + 1):
                    code_string(p + 1, second)
                    p += 1 + second.length
                else:
                    code_alone(p + 1)
                    p += 2
                decision.next_position = p
                continue

        if first.length >= MIN_LENGTH and taken_by_rate(first, p):
            code_string(p, first)
            p += first.length
        else:
            code_alone(p)
            p += 1
        decision.next_position = p

    return elements, decisions


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def length_histogram(results):
    bins = [(3, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 255), (256, CTU_PIXELS)]
    counts = []
    for low, high in bins:
        counts.append(sum(count for length, count in results.items() if low <= length <= high))
    labels = [f"{low}-{high}" if low != high else f"{low}" for low, high in bins]
    return list(zip(labels, counts))


def main():
    from .workload import desktop_workload, dominant_content, workload_content

    parser = argparse.ArgumentParser(description="Encode the desktop workload with the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=12)
    parser.add_argument("--chain-depth", type=int, default=8)
    parser.add_argument("--nice-length", type=int, default=16)
    parser.add_argument("--good-length", type=int, default=4)
    parser.add_argument("--lazy-limit", type=int, default=16)
    parser.add_argument("--lazy-enable", type=int, default=1)
    parser.add_argument("--words", action="store_true", help="print every entropy-coder word")
    arguments = parser.parse_args()

    config = Config(
        lazy_enable=arguments.lazy_enable,
        chain_depth=arguments.chain_depth,
        nice_length=arguments.nice_length,
        good_length=arguments.good_length,
        lazy_limit=arguments.lazy_limit,
    )
    encoder = Encoder()
    workload = desktop_workload(seed=arguments.seed, count=arguments.count)
    contents = workload_content(seed=arguments.seed, count=arguments.count)

    print(f"{'CTU':>4} {'content':<10} {'words':>6} {'bits':>7} {'strings':>8} "
          f"{'palette':>8} {'unmatched':>9} {'cycles':>7}")
    total_cycles = 0
    total_bits = 0
    lengths = Counter()
    for number, (pixels, row_start) in enumerate(workload):
        result = encoder.encode(Ctu(pixels, row_start), config)
        if decode(result.words, encoder.window[result.slot ^ 1] if result.has_left else None) != pixels:
            raise SystemExit(f"CTU {number} does not decode")
        cycles = estimate_cycles(result)
        total_cycles += cycles
        total_bits += result.bits
        lengths.update(result.string_lengths())
        print(f"{number:>4} {dominant_content(contents[number]):<10} "
              f"{len(result.words):>6} {result.bits:>7} {result.strings:>8} "
              f"{result.palette_indices:>8} {result.unmatched:>9} {cycles:>7}")
        if arguments.words:
            for word in result.words:
                print(f"     {word:016x}")

    count = len(workload)
    print(f"mean cycles per CTU {total_cycles / count:.0f}, mean bits per CTU {total_bits / count:.0f}")
    print("string lengths:")
    for label, number in length_histogram(lengths):
        print(f"  {label:>9} {number:>6}")


if __name__ == "__main__":
    main()
