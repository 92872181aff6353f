# ============================================================================
# layout_files.py : flow settings and DEF sections for own checks
# ============================================================================

import re


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        name, value = match.groups()
        expression = re.fullmatch(r"\[expr \{([0-9.+\-*/ ()]+)\}\]", value)
        if expression:
            value = eval(expression.group(1), {"__builtins__": {}})
        elif re.fullmatch(r"-?[0-9.]+", value):
            value = float(value)
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[name] = value
    return settings


def keepout_box(settings, width, height):
    half = settings["KEEPOUT_SIZE"] / 2
    centre_x = settings["KEEPOUT_X_SHARE"] * width
    centre_y = settings["KEEPOUT_Y_SHARE"] * height
    return (centre_x - half, centre_y - half, centre_x + half, centre_y + half)


# Units, die box in um and the lines of one section of a DEF
def read_def_section(path, section):
    units, die, lines = 1000.0, None, []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == section:
                inside = True
            elif words[:2] == ["END", section]:
                break
            elif inside:
                lines.append(line)
    return units, die, lines
