# Each timing model's cell area against the size of its level's abstract
import glob
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: handoff_area.py HANDOFF_DIR")
handoff = sys.argv[1]
tolerance = 0.01                        # um2, the Liberty's third decimal

models = sorted(glob.glob(os.path.join(handoff, "lib", "*.lib")))
failures = 0


def result(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    failures += 0 if ok else 1


result(len(models) > 0, f"{len(models)} timing models in {handoff}/lib")
for path in models:
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)
    name = os.path.basename(path)
    if not cell:
        result(False, f"{name}: no cell area")
        continue
    lef = os.path.join(handoff, "lef", cell.group(1) + ".lef")
    if not os.path.exists(lef):
        result(False, f"{name}: no abstract {cell.group(1)}.lef")
        continue
    with open(lef) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
    if not size:
        result(False, f"{name}: no SIZE in {cell.group(1)}.lef")
        continue
    outline = float(size.group(1)) * float(size.group(2))
    area = float(cell.group(2))
    result(abs(area - outline) <= tolerance,
           f"{name}: area {area:.3f} um2, abstract {size.group(1)} x {size.group(2)} um = {outline:.3f} um2")

sys.exit(1 if failures else 0)
