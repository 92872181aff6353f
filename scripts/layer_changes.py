# ============================================================================
# layer_changes.py : routed wiring compared layer by layer
# ============================================================================

import argparse
import collections
import re
import sys


# Routing statements of every net in the NETS section, by net name
def read_wiring(path):
    wiring = {}
    in_nets = False
    name = None
    text = []
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            if name is not None:
                wiring[name] = " ".join(text)
            name = match.group(1)
            text = []
            continue
        text.append(line.strip())
    if name is not None:
        wiring[name] = " ".join(text)
    if not wiring:
        sys.exit(f"layer_changes.py: no net read from {path}")
    return wiring


# Wire length by layer and via count by via name, in DEF units
def layer_use(text):
    use = collections.Counter()
    start = re.search(r"\+ (?:ROUTED|FIXED|COVER)", text)
    if start is None:
        return use
    text = re.split(r"\+ (?!ROUTED|FIXED|COVER)[A-Z]+|;", text[start.start():])[0]
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)|NEW", text):
        fields = statement.split()
        if not fields or fields[0] in ("+", ";"):
            continue
        layer = fields[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is not None:
                x0, y0 = previous
                x = x0 if x == "*" else x
                y = y0 if y == "*" else y
                use[layer] += abs(int(x) - int(x0)) + abs(int(y) - int(y0))
            previous = (x if x != "*" else previous[0], y if y != "*" else previous[1])
        for via in re.findall(r"\)\s+([A-Za-z]\w*)", statement):
            if via not in ("RECT", "MASK", "VIRTUAL", "TAPER", "STYLE"):
                use[f"via {via}"] += 1
    return use


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the start layout")
    parser.add_argument("after", help="DEF of the changed layout")
    args = parser.parse_args()
    before = read_wiring(args.before)
    after = read_wiring(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))

    totals = collections.defaultdict(lambda: [0, 0])
    for name in changed:
        for key, value in layer_use(before.get(name, "")).items():
            totals[key][0] += value
        for key, value in layer_use(after.get(name, "")).items():
            totals[key][1] += value
    print(f"Nets whose wiring differs: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    print(f"{'Layer or via':24} {'Before':>10} {'After':>10}")
    for key in sorted(totals):
        print(f"{key:24} {totals[key][0]:>10} {totals[key][1]:>10}")
    layers = sorted(key for key, (old, new) in totals.items() if old != new)
    print(f"Layers: {len(changed)} nets changed on " + (", ".join(layers) if layers else "no layer"))


if __name__ == "__main__":
    main()
