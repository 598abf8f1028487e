# Signal pins of a routed DEF in their order along the die's edges
import csv
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}
# Pins inside the die, as the notch pins are, still belong to the edge
# within this distance
EDGE_REACH = 1.0  # um


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = re.findall(
            r"\+ LAYER (\S+)(?:\s+\+\s*\w+\s+\S+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            entry)
        pins.append({
            "name": name.replace("\\", ""),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "place": place.groups() if place else None,
            "shapes": shapes,
        })
    return units, outline, pins


def edges_of(outline):
    """Each edge of the outline with the side that it faces and its name."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    # Clockwise or counter-clockwise, from the signed area
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            upward = y1 > y0
            facing = "east" if upward == (area > 0) else "west"
            on_box = x0 in (box[0], box[2])
        else:
            rightward = x1 > x0
            facing = "south" if rightward == (area > 0) else "north"
            on_box = y0 in (box[1], box[3])
        # An edge inside the bounding box is a side of the notch
        name = facing if on_box else "notch " + ("vertical" if x0 == x1 else "horizontal")
        edges.append({"name": name, "from": (min(x0, x1), min(y0, y1)), "to": (max(x0, x1), max(y0, y1)),
                      "vertical": x0 == x1})
    return edges


def distance(box, edge):
    x0, y0, x1, y1 = box
    (ex0, ey0), (ex1, ey1) = edge["from"], edge["to"]
    dx = max(ex0 - x1, 0, x0 - ex1)
    dy = max(ey0 - y1, 0, y0 - ey1)
    return max(dx, dy)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py ROUTED.def PINS.csv")
    units, outline, pins = read_def(sys.argv[1])
    edges = edges_of(outline)
    rows = []
    faults = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"] or not pin["shapes"]:
            faults.append(f"{pin['name']} is not placed")
            continue
        px, py, orientation = pin["place"]
        layer, *corners = pin["shapes"][0]
        cx0, cy0, cx1, cy1 = map(int, corners)
        transform = ORIENTATIONS[orientation]
        ax, ay = transform(cx0, cy0)
        bx, by = transform(cx1, cy1)
        box = (min(ax, bx) + int(px), min(ay, by) + int(py), max(ax, bx) + int(px), max(ay, by) + int(py))
        nearest = min(edges, key=lambda edge: distance(box, edge))
        gap = distance(box, nearest) / units
        if gap > EDGE_REACH:
            faults.append(f"{pin['name']} lies {gap:.3f} um from the nearest edge ({nearest['name']})")
            continue
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"].lower(),
            "edge": nearest["name"],
            "layer": layer,
            "x": (box[0] + box[2]) / 2 / units,
            "y": (box[1] + box[3]) / 2 / units,
            "inset": gap,
            "vertical": nearest["vertical"],
        })
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"{len(faults)} signal pins are off the die's edges")

    # Order along each edge: west to east, or south to north
    edge_names = [edge["name"] for edge in edges]
    rows.sort(key=lambda row: (edge_names.index(row["edge"]), row["y"] if row["vertical"] else row["x"], row["pin"]))
    counts = {}
    with open(sys.argv[2], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "inset_um"])
        for row in rows:
            counts[row["edge"]] = counts.get(row["edge"], 0) + 1
            writer.writerow([row["pin"], row["direction"], row["edge"], counts[row["edge"]], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['inset']:.3f}"])
    summary = ", ".join(f"{count} {name}" for name, count in counts.items())
    print(f"{len(rows)} signal pins: {summary}")


if __name__ == "__main__":
    main()
