# Hand-off copy of a timing model: the cell's area set to the abstract's
# size, and each reset pin's setup and hold arcs folded onto its own clock
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract whose SIZE gives the area")
parser.add_argument("source", help="Liberty model as written")
parser.add_argument("target", help="hand-off copy")
parser.add_argument("--reset", action="append", default=[], metavar="PIN=CLOCK",
                    help="reset pin and the clock that it is released in")
arguments = parser.parse_args()

with open(arguments.lef) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if not size:
    sys.exit(f"no SIZE in {arguments.lef}")
area = float(size.group(1)) * float(size.group(2))

with open(arguments.source) as handle:
    text = handle.read()


def block_end(start):
    """Index just past the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in the model")


def numbers(quoted):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', quoted)]


# TABLE TEMPLATES
templates = {}
for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
    body = text[match.end():block_end(match.end() - 1)]
    indexes = {name: [float(value) for value in values.split(",")]
               for name, values in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
    templates[match.group(1)] = (indexes.get("index_1", [0.0]), indexes.get("index_2", [0.0]))


def interpolate(points, values, position):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if position <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (position - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def lookup(table, first, second):
    first_points, second_points = templates.get(table["template"], ([0.0], [0.0]))
    rows = table["values"]
    if len(rows) == 1 and len(first_points) > 1:
        rows = [[value] for value in rows[0]]
    column = [interpolate(second_points, row, second) for row in rows]
    return interpolate(first_points, column, first)


# TIMING GROUPS OF A PIN
def timing_groups(pin_body, offset):
    groups = []
    for match in re.finditer(r"\btiming\(\)\s*\{", pin_body):
        start = offset + match.start()
        end = block_end(offset + match.end() - 1)
        body = text[start:end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        tables = {}
        for table in re.finditer(r"(rise_constraint|fall_constraint)\((\w+)\)\s*\{", body):
            table_end = block_end(start + table.end() - 1) - start
            tables[table.group(1)] = {"template": table.group(2),
                                      "values": numbers(body[table.end():table_end])}
        groups.append({"start": start, "end": end, "related": related and related.group(1),
                       "type": kind and kind.group(1), "tables": tables})
    return groups


def folded_group(own_clock, kind, groups, indent):
    base = next((group for group in groups if group["related"] == own_clock), groups[0])
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{own_clock}";', f"{indent}  timing_type : {kind};"]
    for name in ("rise_constraint", "fall_constraint"):
        present = [group["tables"][name] for group in groups if name in group["tables"]]
        if not present:
            continue
        template = base["tables"][name]["template"] if name in base["tables"] else present[0]["template"]
        first_points, second_points = templates.get(template, ([0.0], [0.0]))
        rows = []
        for first in first_points:
            row = [max(lookup(table, first, second) for table in present) for second in second_points]
            rows.append('"' + ",".join(f"{value:.2f}" for value in row) + '"')
        lines.append(f"{indent}  {name}({template}) {{")
        lines.append(" values(" + ",\\\n ".join(rows) + ");")
        lines.append(f"{indent}  }}")
    lines.append(f"{indent}}}")
    return "\n".join(lines)


resets = dict(item.split("=", 1) for item in arguments.reset)
edits = []
folded = []
for pin, own_clock in resets.items():
    match = re.search(r'\bpin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit(f"no pin {pin} in {arguments.source}")
    pin_end = block_end(match.end() - 1)
    groups = timing_groups(text[match.end():pin_end], match.end())
    for kind in ("setup_rising", "hold_rising"):
        checks = [group for group in groups if group["type"] == kind]
        if not checks or [group["related"] for group in checks] == [own_clock]:
            continue
        line_start = text.rfind("\n", 0, checks[0]["start"]) + 1
        indent = text[line_start:checks[0]["start"]]
        edits.append((checks[0]["start"], checks[0]["end"], folded_group(own_clock, kind, checks, indent).lstrip()))
        for group in checks[1:]:
            edits.append((text.rfind("\n", 0, group["start"]), group["end"], ""))
        others = sorted({group["related"] for group in checks} - {own_clock})
        folded.append(f"{pin} {kind.split('_')[0]} from {', '.join(others)}")

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

# AREA
text, count = re.subn(r"(\bcell\s*\(\s*\"?[^\")]+\"?\s*\)\s*\{\s*area\s*:\s*)[\d.]+", rf"\g<1>{area:.3f}", text, count=1)
if count != 1:
    sys.exit(f"no cell area in {arguments.source}")

note = (f"/* Hand-off copy: area {area:.3f} from the abstract's SIZE {size.group(1)} x {size.group(2)} um; "
        f"reset arcs folded onto their own clock: {'; '.join(folded) or 'none'} */\n")
first_line_end = text.index("\n") + 1
text = text[:first_line_end] + note + text[first_line_end:]
with open(arguments.target, "w") as handle:
    handle.write(text)
print(f"{arguments.target}: area {area:.3f} um2, {len(folded)} reset arcs folded")
