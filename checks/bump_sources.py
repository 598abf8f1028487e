"""Bump sites of the top's supplies for sign-off's IR analysis.

Reads the routed DEF of the top, finds the M9 straps of each supply, and
places a bump on a 50 um grid of each rail (VSS offset by half a pitch in
both axes from VDD), centred on the nearest strap of that rail. A bump's pad
is 16 um across and joins every strap of its rail that lies wholly under it,
so each bump feeds each of those straps at five points 4 um apart. Prints the [power] sources table for
signoff/sar_top.toml.
"""
import re
import sys

PITCH = 50.0
PAD = 16.0
PAD_STEPS = 5
OFFSETS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def straps(def_text, net, units):
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    start = section.index(f"- {net} ")
    end = section.find("\n    - ", start + 1)
    if end < 0:
        end = len(section)
    found = []
    for w, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)",
                                        section[start:end]):
        x2 = x1 if x2 == "*" else x2
        if x1 != x2:
            sys.exit(f"{net}: an M9 strap that is not vertical at x {x1}")
        found.append((int(x1) / units, int(y1) / units, int(y2) / units, int(w) / units))
    if not found:
        sys.exit(f"{net}: no M9 strap in the DEF")
    return found


def main(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = []
    for net, (x0, y0) in OFFSETS.items():
        net_straps = straps(text, net, units)
        width = max(s[0] for s in net_straps)
        height = max(s[2] for s in net_straps)
        points = []
        y = y0
        while y < height:
            x = x0
            while x < width:
                near = min(net_straps, key=lambda s: (abs(s[0] - x), s[1]))
                under = [s for s in net_straps
                         if abs(s[0] - near[0]) + s[3] / 2 <= PAD / 2 and s[1] <= y <= s[2]]
                if under and abs(near[0] - x) <= PITCH / 4:
                    for strap_x, low, high, _ in sorted(under):
                        for step in range(PAD_STEPS):
                            along = y - PAD / 2 + step * PAD / (PAD_STEPS - 1)
                            if low <= along <= high:
                                points.append(f'["M9", {strap_x:.3f}, {along:.3f}]')
                x += PITCH
            y += PITCH
        lines.append(f"sources.{net} = [{', '.join(points)}]")
        print(f"# {net}: {len(points)} feed points", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1])
