# ============================================================================
# selftest.py : round-trip and hand-computed checks of the model
# ============================================================================

import sys
import time

from .cycles import estimate_cycles
from .decoder import decode
from .hawfinch_model import (CTU_PIXELS, ELEMENT_PALETTE, ELEMENT_PIXEL, ELEMENT_STRING, Config, Ctu,
                             Element, Encoder, ctu_beats, element_bits, frame_stream)
from .workload import desktop_workload

A = 0x123456
B = 0xA0B0C0
C = 0x00FF00
D = 0x202020
E = 0xFEDCBA


def bits_to_words(bits):
    bits += "0" * (-len(bits) % 64)
    return [int(bits[i:i + 64], 2) for i in range(0, len(bits), 64)]


def pixel(position, value):
    return Element(ELEMENT_PIXEL, position, 0, 0, 0, value)


def index(position, entry):
    return Element(ELEMENT_PALETTE, position, 0, 0, entry, 0)


def string(position, length, distance):
    return Element(ELEMENT_STRING, position, length, distance, 0, 0)


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def roundtrip(result, left):
    check(sum(element_bits(e) for e in result.elements) == result.bits, "element bit counts")
    check(len(result.words) == (result.bits + 63) // 64, "word count")
    return decode(result.words, left if result.has_left else None)


# ----------------------------------------------------------------------------
# Hand-computed CTUs
# ----------------------------------------------------------------------------

def test_flat():
    encoder = Encoder()
    result = encoder.encode(Ctu([A] * CTU_PIXELS, False), Config())
    check(result.elements == [pixel(0, A), string(1, 4095, 1)], "flat CTU elements")

    # 00, pixel, then 1, EG(4092) = 11 zeros and 4093 in 12 bits, EG(0) = 1
    expected = bits_to_words("00" + f"{A:024b}" + "1" + "0" * 11 + "111111111101" + "1")
    check(result.words == expected, f"flat CTU words {[hex(w) for w in result.words]}")
    check(result.bits == 51, "flat CTU bit count")

    # The same CTU again with a left CTU is one string reaching into the left slot
    again = encoder.encode(Ctu([A] * CTU_PIXELS, False), Config())
    check(again.has_left and again.elements == [string(0, 4096, 3)], "flat CTU with left CTU")
    expected = bits_to_words("1" + "0" * 11 + "111111111110" + "011")
    check(again.words == expected, "flat CTU with left CTU words")

    # A row start drops the left CTU
    third = encoder.encode(Ctu([A] * CTU_PIXELS, True), Config())
    check(third.elements == result.elements, "row start without left CTU")


def test_period_two():
    encoder = Encoder()
    result = encoder.encode(Ctu([A, B] * (CTU_PIXELS // 2), True), Config())
    check(result.elements == [pixel(0, A), pixel(1, B), string(2, 4094, 2)], "period-two elements")

    # EG(4091) is 11 zeros and 4092 in 12 bits, EG(1) is 010
    expected = bits_to_words("00" + f"{A:024b}" + "00" + f"{B:024b}" + "1" + "0" * 11 + "111111111100" + "010")
    check(result.words == expected, "period-two words")


def test_palette_and_rate():
    pixels = [A, B, C, E] + [D] * 60 + [A, B, C] + [D] * (CTU_PIXELS - 67)
    encoder = Encoder()
    result = encoder.encode(Ctu(pixels, True), Config())
    expected = [pixel(0, A), pixel(1, B), pixel(2, C), pixel(3, E), pixel(4, D), string(5, 59, 1),
                index(64, 0), index(65, 1), index(66, 2)]
    check(result.elements[:9] == expected, f"palette elements {result.elements[:9]}")

    # The (3, 64) string costs 15 bits, not less than three palette indices
    decision = next(d for d in result.decisions if d.position == 64)
    check((decision.search.length, decision.search.distance) == (3, 64), "rate case search")


def test_lazy():
    pixels = [A, B, C, E, B, C, D, 0x111111, A, B, C, D, 0x111111] + [0x777777] * (CTU_PIXELS - 13)
    encoder = Encoder()
    result = encoder.encode(Ctu(pixels, True), Config())
    expected = [pixel(0, A), pixel(1, B), pixel(2, C), pixel(3, E), index(4, 1), index(5, 2),
                pixel(6, D), pixel(7, 0x111111), index(8, 0), string(9, 4, 5), pixel(13, 0x777777),
                string(14, 4082, 1)]
    check(result.elements == expected, f"lazy elements {result.elements}")

    without = encoder.encode(Ctu(pixels, True), Config(lazy_enable=0))
    check(without.elements[8] == string(8, 3, 8), "lazy disabled keeps the string at 8")


def test_reconstruction():
    recon = [A] * (CTU_PIXELS - 1) + [B]
    for recon_enable, expected in ((1, [string(0, 9, 10), string(9, 4087, 1)]), (0, [string(0, 4096, 3)])):
        encoder = Encoder()
        first = encoder.encode(Ctu([A] * CTU_PIXELS, True), Config(recon_enable=recon_enable, lazy_enable=0))
        encoder.write_reconstruction(first, recon)
        second = encoder.encode(Ctu([A] * CTU_PIXELS, False), Config(lazy_enable=0))
        check(second.elements == expected, f"reconstruction with RECON_EN {recon_enable}: {second.elements}")
        left = recon if recon_enable else [A] * CTU_PIXELS
        check(decode(second.words, left) == [A] * CTU_PIXELS, "reconstruction case decodes")


# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------

def encode_run(ctus, configs, reconstruct=None, reset_before=()):
    """Encode and decode a run, tracking the left slot apart from the model."""
    encoder = Encoder()
    results = []
    previous = None
    for number, ctu in enumerate(ctus):
        if number in reset_before:
            encoder.core_reset()
            previous = None
        config = configs[number % len(configs)]
        result = encoder.encode(ctu, config)
        left = previous if (previous is not None and not ctu.row_start) else None
        check(result.has_left == (left is not None), f"CTU {number} left flag")
        check(roundtrip(result, left) == ctu.pixels, f"CTU {number} does not decode")

        slot_pixels = list(ctu.pixels)
        if reconstruct is not None:
            recon = reconstruct(number, ctu.pixels)
            encoder.write_reconstruction(result, recon)
            if config.recon_enable:
                slot_pixels = recon
        previous = slot_pixels
        results.append(result)
    return results


def damaged(number, pixels):
    return [p ^ 0x010101 if (i + number) % 5 == 0 else p for i, p in enumerate(pixels)]


def main():
    started = time.time()
    test_flat()
    test_period_two()
    test_palette_and_rate()
    test_lazy()
    test_reconstruction()
    print("hand-computed cases pass")

    workload = desktop_workload(seed=1, count=12)
    ctus = [Ctu(pixels, row_start) for pixels, row_start in workload]

    results = encode_run(ctus, [Config()])
    cycles = [estimate_cycles(result) for result in results]
    check(all(c >= CTU_PIXELS for c in cycles), "cycle floor")
    print(f"workload decodes, mean {sum(cycles) / len(cycles):.0f} cycles per CTU")

    # Reconstructions that differ from the source, RECON_EN toggled
    configs = [Config(recon_enable=1), Config(recon_enable=0), Config(recon_enable=1), Config(recon_enable=1)]
    encode_run(ctus, configs, reconstruct=damaged)
    print("reconstruction run decodes")

    # Core reset in mid-stream
    encode_run(ctus, [Config()], reconstruct=damaged, reset_before=(5, 6))
    print("core reset run decodes")

    # Depth clamp
    words = {}
    for depth in (0, 1, 16, 17, 31):
        results = encode_run(ctus[:6], [Config(chain_depth=depth)])
        words[depth] = [result.words for result in results]
    check(words[0] == words[1], "depth 0 is not depth 1")
    check(words[17] == words[16] and words[31] == words[16], "depth 17 and 31 are not depth 16")
    print("depth clamp holds")

    # Framing: lost src_last, an extra beat, a short CTU
    beats = []
    for number, ctu in enumerate(ctus):
        stream = ctu_beats(ctu.pixels, ctu.row_start)
        if number == 2:
            stream = stream[:-1]
        if number == 5:
            stream = stream[:600] + [stream[600]] + stream[600:]
        if number == 8:
            stream = stream[:300] + [(stream[300][0], True, False)]
        beats.extend(stream)
    framed = frame_stream(beats)
    check(len(framed) == len(ctus) + 1, f"framing gives {len(framed)} CTUs")
    errors = [number for number, ctu in enumerate(framed) if ctu.framing_error]
    check(errors == [2, 3, 5, 6, 9], f"framing errors at {errors}")
    check(framed[9].pixels[1203:] == [ctus[8].pixels[1203]] * (CTU_PIXELS - 1203), "short CTU padding")
    encode_run(framed, [Config()])
    print("framing run decodes")

    # Stale reconstruction
    encoder = Encoder()
    first = encoder.encode(ctus[1], Config())
    encoder.encode(ctus[2], Config())
    encoder.encode(ctus[3], Config())
    try:
        encoder.write_reconstruction(first, ctus[1].pixels)
        raise AssertionError("stale reconstruction accepted")
    except ValueError:
        pass

    elapsed = time.time() - started
    print(f"selftest passes in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
