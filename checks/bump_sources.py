"""Bump sites of the top's supplies for sign-off's IR analysis.

Reads the routed DEF of the top, finds the M9 straps of each supply, and
places a bump on a 50 um grid of each rail (VSS offset by half a pitch in
both axes from VDD), centred on the nearest strap of that rail. A bump's pad
is 16 um across and joins the strap along its whole width, so each bump feeds
the strap at five points 4 um apart. Prints the [power] sources table for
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
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)",
                                     section[start:end]):
        x2 = x1 if x2 == "*" else x2
        if x1 != x2:
            sys.exit(f"{net}: an M9 strap that is not vertical at x {x1}")
        found.append((int(x1) / units, int(y1) / units, int(y2) / units))
    if not found:
        sys.exit(f"{net}: no M9 strap in the DEF")
    return found


def main(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = []
    for net, (x0, y0) in OFFSETS.items():
        net_straps = straps(text, net, units)
        width = max(x for x, _, _ in net_straps)
        height = max(y for _, _, y in net_straps)
        points = []
        y = y0
        while y < height:
            x = x0
            while x < width:
                near = min(net_straps, key=lambda s: (abs(s[0] - x), s[1]))
                on_strap = [s for s in net_straps if s[0] == near[0] and s[1] <= y <= s[2]]
                if on_strap and abs(near[0] - x) <= PITCH / 4:
                    low, high = on_strap[0][1], on_strap[0][2]
                    for step in range(PAD_STEPS):
                        along = y - PAD / 2 + step * PAD / (PAD_STEPS - 1)
                        if low <= along <= high:
                            points.append(f'["M9", {near[0]:.3f}, {along:.3f}]')
                x += PITCH
            y += PITCH
        lines.append(f"sources.{net} = [{', '.join(points)}]")
        print(f"# {net}: {len(points)} feed points", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1])
