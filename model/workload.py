# ============================================================================
# workload.py : seeded desktop workload of one CTU row
# ============================================================================

import math
import random

CTU_SIZE = 64
HEIGHT   = CTU_SIZE

GRADIENT = "gradient"
TEXT     = "text"
WIDGETS  = "widgets"
ICONS    = "icons"
PHOTO    = "photo"
CONTENT  = (GRADIENT, TEXT, WIDGETS, ICONS, PHOTO)

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------

# 5x7 glyphs, drawn at 1.5 times size with four coverage levels
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    ";": "..... .##.. .##.. ..... .##.. ..#.. .#...",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "<": "...#. ..#.. .#... #.... .#... ..#.. ...#.",
    ">": ".#... ..#.. ...#. ....# ...#. ..#.. .#...",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. .....",
    '"': ".#.#. .#.#. ..... ..... ..... ..... .....",
    " ": "..... ..... ..... ..... ..... ..... .....",
}

GLYPH_WIDTH   = 9
GLYPH_HEIGHT  = 11
LINE_HEIGHT   = 14
LEVELS        = 3
SUBSAMPLES    = 4

_coverage_cache = {}


def glyph_coverage(character):
    """Coverage levels 0 to 3 of one glyph cell, 11 rows of 9 pixels."""
    if character in _coverage_cache:
        return _coverage_cache[character]
    rows = GLYPHS[character].split()
    cell = []
    for y in range(GLYPH_HEIGHT):
        line = []
        for x in range(GLYPH_WIDTH):
            hits = 0
            for sy in range(SUBSAMPLES):
                for sx in range(SUBSAMPLES):
                    fx = int((x + (sx + 0.5) / SUBSAMPLES) / 1.5)
                    fy = int((y + (sy + 0.5) / SUBSAMPLES) / 1.5)
                    if fy < 7 and fx < 5 and rows[fy][fx] == "#":
                        hits += 1
            line.append(round(LEVELS * hits / SUBSAMPLES ** 2))
        cell.append(line)
    _coverage_cache[character] = cell
    return cell


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

def rgb(r, g, b):
    return (int(r) << 16) | (int(g) << 8) | int(b)


def channels(pixel):
    return (pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255


def blend(background, foreground, level):
    mixed = []
    for back, fore in zip(channels(background), channels(foreground)):
        mixed.append(back + (fore - back) * level // LEVELS)
    return rgb(*mixed)


def clamp(value):
    return max(0, min(255, int(round(value))))


class Canvas:
    def __init__(self, width):
        self.width = width
        self.pixels = [[0] * width for _ in range(HEIGHT)]
        self.content = [[GRADIENT] * width for _ in range(HEIGHT)]

    def put(self, x, y, pixel, kind):
        if 0 <= x < self.width and 0 <= y < HEIGHT:
            self.pixels[y][x] = pixel
            self.content[y][x] = kind

    def get(self, x, y):
        return self.pixels[y][x]

    def fill(self, x0, y0, x1, y1, pixel, kind=WIDGETS):
        for y in range(max(y0, 0), min(y1, HEIGHT)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.pixels[y][x] = pixel
                self.content[y][x] = kind

    def frame(self, x0, y0, x1, y1, outer, inner, kind=WIDGETS):
        for x in range(x0, x1):
            self.put(x, y0, outer, kind)
            self.put(x, y1 - 1, outer, kind)
            self.put(x, y0 + 1, inner, kind)
            self.put(x, y1 - 2, inner, kind)
        for y in range(y0, y1):
            self.put(x0, y, outer, kind)
            self.put(x1 - 1, y, outer, kind)
            self.put(x0 + 1, y, inner, kind)
            self.put(x1 - 2, y, inner, kind)

    def text(self, x, y, string, color, kind=TEXT):
        """Draw anti-aliased text over what is already there."""
        for character in string.upper():
            if character not in GLYPHS:
                character = " "
            cell = glyph_coverage(character)
            for dy in range(GLYPH_HEIGHT):
                for dx in range(GLYPH_WIDTH):
                    level = cell[dy][dx]
                    px = x + dx
                    py = y + dy
                    if 0 <= px < self.width and 0 <= py < HEIGHT:
                        if level:
                            self.pixels[py][px] = blend(self.pixels[py][px], color, level)
                        self.content[py][px] = kind
            x += GLYPH_WIDTH
        return x


# ----------------------------------------------------------------------------
# Icons
# ----------------------------------------------------------------------------

def icon_folder(body, edge):
    shape = []
    for y in range(16):
        row = []
        for x in range(16):
            if y < 2 or y > 13 or x < 1 or x > 14:
                row.append(None)
            elif y < 4:
                row.append(edge if x < 7 else None)
            elif y == 4 or y == 13 or x == 1 or x == 14:
                row.append(edge)
            elif y == 5:
                row.append(rgb(255, 236, 150))
            else:
                row.append(body)
        shape.append(row)
    return shape


def icon_document(line_color):
    shape = []
    for y in range(16):
        row = []
        for x in range(16):
            if x < 2 or x > 13 or y > 14:
                row.append(None)
            elif x + (15 - y) > 25:
                row.append(None)
            elif x == 2 or x == 13 or y == 0 or y == 14 or x + (15 - y) == 25:
                row.append(rgb(96, 96, 96))
            elif y in (4, 6, 8, 10, 12) and 4 <= x <= 11:
                row.append(line_color)
            else:
                row.append(rgb(255, 255, 255))
        shape.append(row)
    return shape


def icon_disc(ring, center):
    shape = []
    for y in range(16):
        row = []
        for x in range(16):
            distance = math.hypot(x - 7.5, y - 7.5)
            if distance > 7.5:
                row.append(None)
            elif distance > 6.5:
                row.append(rgb(64, 64, 72))
            elif distance > 2.5:
                row.append(ring if (x + y) % 7 else rgb(235, 235, 245))
            elif distance > 1.2:
                row.append(center)
            else:
                row.append(rgb(40, 40, 40))
        shape.append(row)
    return shape


def icon_picture():
    shape = []
    for y in range(16):
        row = []
        for x in range(16):
            if y < 2 or y > 13:
                row.append(None)
            elif y == 2 or y == 13 or x == 0 or x == 15:
                row.append(rgb(70, 70, 70))
            elif math.hypot(x - 11, y - 5) < 2:
                row.append(rgb(250, 210, 40))
            elif y > 9 - abs(x - 5) // 2 + 1:
                row.append(rgb(60, 150, 60))
            else:
                row.append(rgb(120, 180, 240))
        shape.append(row)
    return shape


def icon_arrow(direction, color):
    shape = []
    for y in range(16):
        row = []
        for x in range(16):
            u, v = (x, y) if direction == "left" else (y, x)
            inside = (abs(v - 7.5) <= (u - 2) * 0.9 and 2 <= u <= 8) or (8 <= u <= 13 and 5 <= v <= 10)
            row.append(color if inside else None)
        shape.append(row)
    return shape


def draw_icon(canvas, x, y, shape, scale=1):
    for dy, row in enumerate(shape):
        for dx, pixel in enumerate(row):
            for sy in range(scale):
                for sx in range(scale):
                    px = x + scale * dx + sx
                    py = y + scale * dy + sy
                    if pixel is None:
                        if 0 <= px < canvas.width and 0 <= py < HEIGHT:
                            canvas.content[py][px] = ICONS
                    else:
                        canvas.put(px, py, pixel, ICONS)


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def desktop_background(canvas):
    for y in range(HEIGHT):
        for x in range(canvas.width):
            r = 24 + 0.06 * x + 0.35 * y
            g = 82 + 0.10 * x - 0.20 * y
            b = 150 + 0.45 * y - 0.03 * x
            canvas.pixels[y][x] = rgb(clamp(r), clamp(g), clamp(b))
            canvas.content[y][x] = GRADIENT


def desktop_icons(canvas, x):
    draw_icon(canvas, x, 2, icon_folder(rgb(240, 196, 64), rgb(176, 128, 32)), scale=2)
    canvas.text(x - 4, 36, "HOME", rgb(255, 255, 255))
    draw_icon(canvas, x + 8, 51, icon_document(rgb(40, 90, 200)))


def scroll_bar(canvas, x, y0, y1, thumb_top, thumb_height):
    track = rgb(232, 232, 232)
    canvas.fill(x, y0, x + 14, y1, track)
    top = y0 + thumb_top
    canvas.fill(x + 2, top, x + 12, top + thumb_height, rgb(192, 192, 192))
    canvas.frame(x + 2, top, x + 12, top + thumb_height, rgb(128, 128, 128), rgb(208, 208, 208))
    middle = top + thumb_height // 2
    for y in (middle - 2, middle, middle + 2):
        for dx in range(4, 10):
            canvas.put(x + dx, y, rgb(112, 112, 112), WIDGETS)


def button(canvas, x0, y0, x1, y1, label):
    canvas.fill(x0, y0, x1, y1, rgb(225, 225, 225))
    canvas.frame(x0, y0, x1, y1, rgb(112, 112, 112), rgb(250, 250, 250))
    width = len(label) * GLYPH_WIDTH
    canvas.text(x0 + (x1 - x0 - width) // 2, y0 + (y1 - y0 - GLYPH_HEIGHT) // 2, label, rgb(16, 16, 16), WIDGETS)


def title_bar(canvas, x0, x1, y0, title):
    for y in range(y0, y0 + 20):
        shade = rgb(40 + 3 * (y - y0), 90 + 3 * (y - y0), 190 - (y - y0))
        canvas.fill(x0, y, x1, y + 1, shade)
    canvas.text(x0 + 6, y0 + 5, title, rgb(255, 255, 255), WIDGETS)
    for offset, symbol in ((54, "_"), (36, "+"), (18, "X")):
        bx = x1 - offset
        canvas.fill(bx, y0 + 3, bx + 15, y0 + 17, rgb(220, 224, 232))
        canvas.frame(bx, y0 + 3, bx + 15, y0 + 17, rgb(60, 60, 80), rgb(245, 245, 250))
        canvas.text(bx + 3, y0 + 4, symbol, rgb(20, 20, 20), WIDGETS)


# Code lines for the editor
KEYWORDS    = ["IF", "ELSE", "FOR", "RETURN", "WHILE", "INT", "VOID", "CONST"]
IDENTIFIERS = ["COUNT", "LIMIT", "INDEX", "BUFFER", "LENGTH", "PIXEL", "WORD", "SLOT", "DEPTH"]
OPERATORS   = ["=", "+", "-", "<", ">", "==", "+="]


def code_line(rng):
    tokens = []
    if rng.random() < 0.5:
        tokens.append((rng.choice(KEYWORDS), "keyword"))
    tokens.append((rng.choice(IDENTIFIERS), "name"))
    tokens.append((rng.choice(OPERATORS), "name"))
    tokens.append((rng.choice(IDENTIFIERS), "name"))
    if rng.random() < 0.4:
        tokens.append((str(rng.randint(0, 4095)), "number"))
    if rng.random() < 0.3:
        tokens.append(('"' + rng.choice(IDENTIFIERS) + '"', "string"))
    tokens.append((";", "name"))
    return tokens


TOKEN_COLORS = {
    "keyword": rgb(0, 0, 200),
    "name":    rgb(20, 20, 20),
    "number":  rgb(150, 90, 0),
    "string":  rgb(170, 20, 20),
}


def editor(canvas, rng, x0, x1, first_line):
    canvas.fill(x0, 0, x1, HEIGHT, rgb(64, 64, 64))
    canvas.fill(x0 + 2, 0, x0 + 32, HEIGHT, rgb(244, 244, 244))
    canvas.fill(x0 + 32, 0, x1 - 16, HEIGHT, rgb(255, 255, 255), TEXT)
    for line in range(5):
        top = -5 + LINE_HEIGHT * line
        number = str(first_line + line).rjust(3)
        canvas.text(x0 + 3, top, number, rgb(140, 140, 140))
        x = x0 + 36 + GLYPH_WIDTH * 2 * rng.randint(0, 2)
        for token, kind in code_line(rng):
            if x + GLYPH_WIDTH * len(token) > x1 - 18:
                break
            x = canvas.text(x, top, token, TOKEN_COLORS[kind]) + GLYPH_WIDTH
    scroll_bar(canvas, x1 - 16, 0, HEIGHT, 18, 22)
    canvas.fill(x1 - 2, 0, x1, HEIGHT, rgb(64, 64, 64))


def dialog(canvas, rng, x0, x1):
    canvas.fill(x0, 8, x1, HEIGHT, rgb(240, 240, 240))
    canvas.frame(x0, 8, x1, HEIGHT + 2, rgb(48, 48, 48), rgb(255, 255, 255))
    title_bar(canvas, x0 + 2, x1 - 2, 10, "OPTIONS")
    canvas.text(x0 + 6, 34, "DEPTH:", rgb(20, 20, 20), WIDGETS)
    canvas.fill(x0 + 62, 32, x0 + 100, 47, rgb(255, 255, 255))
    canvas.frame(x0 + 62, 32, x0 + 100, 47, rgb(120, 120, 120), rgb(210, 210, 210))
    canvas.text(x0 + 66, 34, str(rng.randint(1, 16)), rgb(20, 20, 20), WIDGETS)
    for box in range(2):
        bx = x0 + 6 + 44 * box
        canvas.fill(bx, 51, bx + 11, 62, rgb(255, 255, 255))
        canvas.frame(bx, 51, bx + 11, 62, rgb(90, 90, 90), rgb(200, 200, 200))
        if rng.random() < 0.6:
            for step in range(5):
                canvas.put(bx + 3 + step, 58 - abs(step - 1) * 2 + 1, rgb(20, 120, 20), WIDGETS)
        canvas.text(bx + 14, 51, "ON" if box == 0 else "LOG", rgb(20, 20, 20), WIDGETS)
    button(canvas, x1 - 62, 48, x1 - 6, HEIGHT, "APPLY")


def photo(canvas, rng, x0, x1, y0, y1):
    """Landscape-like texture built from value noise, with sensor noise on top."""
    coarse = {}

    def lattice(i, j, octave):
        key = (i, j, octave)
        if key not in coarse:
            coarse[key] = rng.random()
        return coarse[key]

    def value_noise(x, y, size, octave):
        fx = x / size
        fy = y / size
        i = int(math.floor(fx))
        j = int(math.floor(fy))
        u = fx - i
        v = fy - j
        u = u * u * (3 - 2 * u)
        v = v * v * (3 - 2 * v)
        top = lattice(i, j, octave) * (1 - u) + lattice(i + 1, j, octave) * u
        bottom = lattice(i, j + 1, octave) * (1 - u) + lattice(i + 1, j + 1, octave) * u
        return top * (1 - v) + bottom * v

    horizon = 20 + 8 * rng.random()
    for y in range(y0, y1):
        for x in range(x0, x1):
            texture = (0.55 * value_noise(x, y, 24, 0) + 0.3 * value_noise(x, y, 8, 1)
                       + 0.15 * value_noise(x, y, 3, 2))
            ridge = horizon + 10 * value_noise(x, 0, 30, 3)
            if y < ridge:
                r = 120 + 40 * texture + 0.8 * y
                g = 165 + 30 * texture + 0.5 * y
                b = 225 + 20 * texture
            else:
                r = 60 + 90 * texture
                g = 85 + 100 * texture - 0.4 * (y - ridge)
                b = 35 + 50 * texture
            r += rng.gauss(0, 3)
            g += rng.gauss(0, 3)
            b += rng.gauss(0, 3)
            canvas.put(x, y, rgb(clamp(r), clamp(g), clamp(b)), PHOTO)


def image_viewer(canvas, rng, x0, x1):
    canvas.fill(x0, 0, x1, HEIGHT, rgb(48, 48, 48))
    canvas.fill(x0 + 2, 0, x1 - 2, HEIGHT, rgb(30, 30, 30))
    photo(canvas, rng, x0 + 4, x1 - 4, 0, HEIGHT)


FILE_NAMES = ["REPORT.TXT", "NOTES", "PHOTOS", "BUILD", "SETUP.CFG", "LOGS", "README", "MAIN.C", "DATA"]


def file_manager(canvas, rng, x0, x1):
    canvas.fill(x0, 0, x1, HEIGHT, rgb(48, 48, 48))
    canvas.fill(x0 + 2, 0, x1 - 2, 22, rgb(232, 232, 236))
    folder = icon_folder(rgb(240, 196, 64), rgb(176, 128, 32))
    tools = [
        icon_arrow("left", rgb(40, 120, 40)),
        icon_arrow("up", rgb(40, 120, 40)),
        folder,
        icon_disc(rgb(150, 150, 170), rgb(90, 90, 200)),
    ]
    for number, shape in enumerate(tools):
        bx = x0 + 6 + 22 * number
        canvas.frame(bx - 2, 1, bx + 18, 21, rgb(150, 150, 150), rgb(250, 250, 250))
        draw_icon(canvas, bx, 3, shape)
    canvas.fill(x0 + 2, 22, x1 - 16, HEIGHT, rgb(255, 255, 255), TEXT)

    document = icon_document(rgb(40, 90, 200))
    picture = icon_picture()
    selected = rng.randint(0, 1)
    for row in range(3):
        top = 25 + 18 * row
        name = rng.choice(FILE_NAMES)
        if row == selected:
            canvas.fill(x0 + 2, top - 1, x1 - 16, top + 17, rgb(50, 110, 210))
            color = rgb(255, 255, 255)
        else:
            color = rgb(20, 20, 20)
        shape = folder if "." not in name else document
        if name == "PHOTOS":
            shape = picture
        draw_icon(canvas, x0 + 6, top, shape)
        canvas.text(x0 + 26, top + 3, name, color)
    scroll_bar(canvas, x1 - 16, 22, HEIGHT, 4, 30)


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

def render(seed, count):
    rng = random.Random(seed)
    width = CTU_SIZE * count
    canvas = Canvas(max(width, 12 * CTU_SIZE))
    desktop_background(canvas)
    desktop_icons(canvas, 14)

    editor(canvas, rng, 60, 296, rng.randint(10, 400))
    dialog(canvas, rng, 298, 456)
    image_viewer(canvas, rng, 456, 620)
    file_manager(canvas, rng, 620, 768)

    x = 12 * CTU_SIZE
    while x < width:
        editor(canvas, rng, x, x + 256, rng.randint(10, 400))
        x += 256
    return canvas


def desktop_workload(seed=1, count=12):
    """CTUs of one CTU row of a desktop, left to right, as (pixels, row_start)."""
    canvas = render(seed, count)
    ctus = []
    for number in range(count):
        pixels = []
        for y in range(HEIGHT):
            pixels.extend(canvas.pixels[y][CTU_SIZE * number:CTU_SIZE * (number + 1)])
        ctus.append((pixels, number == 0))
    return ctus


def workload_content(seed=1, count=12):
    """Share of each content type in every CTU of the workload."""
    canvas = render(seed, count)
    shares = []
    for number in range(count):
        counts = dict.fromkeys(CONTENT, 0)
        for y in range(HEIGHT):
            for kind in canvas.content[y][CTU_SIZE * number:CTU_SIZE * (number + 1)]:
                counts[kind] += 1
        shares.append({kind: counts[kind] / CTU_SIZE ** 2 for kind in CONTENT})
    return shares


def dominant_content(shares):
    return max(shares, key=shares.get)
