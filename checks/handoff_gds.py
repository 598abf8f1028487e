# The top's merged GDS read back: its one top cell, the partitions placed as
# the routed DEF places them, and no cell without a layout but the memories.
import os
import re
import sys

import klayout.db as db

gds_file = os.environ["HANDOFF_GDS"]
def_file = os.environ["HANDOFF_DEF"]
block = os.environ["HANDOFF_BLOCK"]
block_lef = os.environ["HANDOFF_BLOCK_LEF"]
block_gds = os.environ["HANDOFF_BLOCK_GDS"]
block_count = int(os.environ["HANDOFF_BLOCK_COUNT"])
allow_empty = os.environ["HANDOFF_ALLOW_EMPTY"]

# DEF orientations as KLayout's rotation and mirror codes
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}
failures = 0


def result(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


def examples(names):
    names = sorted(names)
    return f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})" if names else ""


# ROUTED DEF
design = None
units = None
placements = {}
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if found and found.group(2) == block:
                name, _, x, y, orientation = found.groups()
                placements[name.replace("\\", "")] = (int(x), int(y), orientation)
if design is None or units is None:
    sys.exit(f"{def_file} names no design or units")

with open(block_lef) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if size is None:
    sys.exit(f"{block_lef} gives no size")

# MERGED GDS
layout = db.Layout()
layout.read(gds_file)
print(f"read {gds_file}: database unit {layout.dbu} um")
scale = 1 / (layout.dbu * units)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [design], f"top cells {', '.join(tops)}, expected {design}")
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {gds_file}")

partition = layout.cell(block)
result(partition is not None and not partition.is_empty() and not partition.is_ghost_cell(),
       f"partition cell {block} present and not empty")
if partition is None:
    sys.exit(f"no cell {block} in {gds_file}")

# Partition instances against the DEF's placements
width = round(float(size.group(1)) / layout.dbu)
height = round(float(size.group(2)) / layout.dbu)
instances = [instance for instance in top.each_inst() if instance.cell_index == partition.cell_index()]
result(len(instances) == block_count and len(placements) == block_count,
       f"{len(instances)} instances of {block} in the GDS, {len(placements)} in the DEF, {block_count} planned")
unmatched = dict(placements)
for instance in instances:
    placed = instance.trans * db.Box(0, 0, width, height)
    match = None
    for name, (x, y, orientation) in unmatched.items():
        turned = orientation in ("E", "W", "FE", "FW")
        expected = db.Box(round(x * scale), round(y * scale),
                          round(x * scale) + (height if turned else width),
                          round(y * scale) + (width if turned else height))
        if placed == expected and instance.trans.rot == ORIENTATIONS[orientation]:
            match = name
            break
    if match is None:
        result(False, f"instance of {block} at {placed.to_dtype(layout.dbu)} um matches no DEF placement")
    else:
        print(f"{match}: {placed.to_dtype(layout.dbu)} um, {instance.trans}")
        del unmatched[match]
result(not unmatched, f"{len(unmatched)} DEF placements of {block} without an instance{examples(unmatched)}")

# Every cell under the top has a layout, but the memories, which have none in
# the kit
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
unexpected = [name for name in empty if name not in allowed]
print(f"{len(list(top.called_cells()))} cells under {design}, {len(allowed)} empty memories{examples(allowed)}")
result(not top.is_empty() and not unexpected, f"{len(unexpected)} empty cells{examples(unexpected)}")

# The partition's cell as its own GDS has it, shape for shape on each layer
own = db.Layout()
own.read(block_gds)
own_cell = own.cell(block)
if own_cell is None:
    sys.exit(f"no cell {block} in {block_gds}")


def shape_counts(cell_layout, cell):
    counts = {}
    for layer in cell_layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = cell_layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return counts


merged_counts = shape_counts(layout, partition)
own_counts = shape_counts(own, own_cell)
children = len(list(partition.each_inst()))
own_children = len(list(own_cell.each_inst()))
result(merged_counts == own_counts and children == own_children,
       f"{block} holds {sum(merged_counts.values())} shapes on {len(merged_counts)} layers and {children} instances, "
       f"its own GDS {sum(own_counts.values())} on {len(own_counts)} and {own_children}")

if failures:
    sys.exit(f"{failures} GDS checks failed")
