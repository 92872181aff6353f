# ============================================================================
# decoder.py : syntax decoder for one coded CTU
# ============================================================================

PIXELS = 4096


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0
        self.size = 64 * len(words)

    def bit(self):
        if self.position >= self.size:
            raise DecodeError("syntax runs past the last word")
        word = self.words[self.position // 64]
        value = (word >> (63 - self.position % 64)) & 1
        self.position += 1
        return value

    def bits(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def exp_golomb(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
        return ((1 << zeros) | self.bits(zeros)) - 1


def decode(words, left_pixels=None):
    """Rebuild the 4,096 pixels of a CTU from its words and its left slot."""
    for word in words:
        if not 0 <= word < (1 << 64):
            raise DecodeError(f"word {word:#x} is wider than 64 bits")
    reader = BitReader(words)
    pixels = []
    palette = [None] * 8
    pointer = 0

    while len(pixels) < PIXELS:
        p = len(pixels)

        # String
        if reader.bit():
            length = reader.exp_golomb() + 3
            distance = reader.exp_golomb() + 1
            if p + length > PIXELS:
                raise DecodeError(f"string at {p} runs past the CTU end")
            if distance > PIXELS + p:
                raise DecodeError(f"distance {distance} at {p} points before the left slot")
            start = PIXELS + p - distance
            for i in range(length):
                virtual = start + i
                if virtual >= PIXELS:
                    pixels.append(pixels[virtual - PIXELS])
                elif left_pixels is None:
                    raise DecodeError(f"string at {p} reads the left slot of a CTU without one")
                else:
                    pixels.append(left_pixels[virtual])

        # Palette index
        elif reader.bit():
            index = reader.bits(3)
            if palette[index] is None:
                raise DecodeError(f"palette entry {index} is empty at {p}")
            pixels.append(palette[index])

        # Unmatched pixel
        else:
            pixel = reader.bits(24)
            if pixel in palette:
                raise DecodeError(f"pixel {pixel:06x} at {p} should have been a palette index")
            palette[pointer] = pixel
            pointer = (pointer + 1) % 8
            pixels.append(pixel)

    # Padding
    used_words = (reader.position + 63) // 64
    if used_words != len(words):
        raise DecodeError(f"{len(words)} words sent, {used_words} used")
    while reader.position < reader.size:
        if reader.bit():
            raise DecodeError("padding is not zero")
    return pixels
