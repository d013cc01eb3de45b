import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", default="pins")
parser.add_argument("--partition", required=True, help="pin order of the partition in its own N frame")
parser.add_argument("--pins", required=True, help="pin order of the top level")
parser.add_argument("--copies", required=True, help="pins of the partition copies in top level coordinates")
arguments = parser.parse_args()

# Positions are written to 1 nm, and the closest pins stand 48 nm apart.
TOLERANCE = 0.001
PITCH = 0.144
TRACK = 0.048
ORIENTATIONS = {0: "R0", 1: "MY", 2: "MX", 3: "R180"}
PARTITION_LAYER = "M4"

# partition pin groups along each edge, south to north
PARTITION_EDGES = {
    "west": [["core_*"]],
    "east": [["spine_*"], ["clk"], ["cfg_*", "rst_n", "scan_*"]],
}

# top level pins, first match wins
TOP_RULES = [
    (["core0_*", "core2_*"], "west", "M4", "core"),
    (["core1_*", "core3_*"], "east", "M4", "core"),
    (["mesh_*"], "north", "M5", "spine"),
    (["csr_*", "reg_clk", "reg_rst_n", "clk", "rst_n", "scan_en", "scan_in*", "scan_out*"], "south", "M5", "spine"),
]

# Names that the net of a link of copy K may carry. The quad's own bus takes K and the bit as one flat index (K times
# the port's width plus the bit), and synthesis may keep the name of the spine's register behind the port instead.
LINKS = {
    "spine_tx_valid": ["engine_tx_valid[{copy}]", "u_spine.g_input[{copy}].u_input.rx_valid"],
    "spine_tx_vc": ["engine_tx_vc[{copy}]", "u_spine.g_input[{copy}].u_input.rx_vc"],
    "spine_tx_last": ["engine_tx_last[{copy}]", "u_spine.g_input[{copy}].u_input.rx_last"],
    "spine_tx_flit": ["engine_tx_flit[{flat}]", "engine_tx_flit[{copy}][{bit}]", "u_spine.g_input[{copy}].u_input.rx_flit[{bit}]"],
    "spine_tx_credit": ["engine_tx_credit[{flat}]", "engine_tx_credit[{copy}][{bit}]",
                        "u_spine.g_input[{copy}].u_input.rx_credit[{bit}]", "u_spine.g_input[{copy}].u_input.g_vc[{bit}].credit"],
    "spine_rx_valid": ["engine_rx_valid[{copy}]", "u_spine.g_output[{copy}].u_output.tx_valid"],
    "spine_rx_vc": ["engine_rx_vc[{copy}]", "u_spine.g_output[{copy}].u_output.tx_vc"],
    "spine_rx_last": ["engine_rx_last[{copy}]", "u_spine.g_output[{copy}].u_output.tx_last"],
    "spine_rx_abort": ["engine_rx_abort[{copy}]", "u_spine.g_output[{copy}].u_output.tx_abort"],
    "spine_rx_flit": ["engine_rx_flit[{flat}]", "engine_rx_flit[{copy}][{bit}]", "u_spine.g_output[{copy}].u_output.tx_flit[{bit}]"],
    "spine_rx_credit": ["engine_rx_credit[{flat}]", "engine_rx_credit[{copy}][{bit}]",
                        "u_spine.g_output[{copy}].u_output.credit_return[{bit}]"],
}


def result(passed, text):
    print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def read_table(path, columns, numbers):
    try:
        with open(path, newline="") as file:
            lines = list(csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        result(False, f"cannot run: {error}")
    if not lines or lines[0] != columns:
        result(False, f"cannot run: {path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(columns):
            result(False, f"cannot run: {path} line {number} has {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        try:
            for column in numbers:
                row[column] = float(row[column])
        except ValueError:
            result(False, f"cannot run: {path} line {number} has a field that is not a number")
        rows.append(row)
    if not rows:
        result(False, f"cannot run: {path} holds no pin")
    return rows


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def dictionary_key(name):
    # the order of Tcl's lsort -dictionary, by which the floorplan places the pins
    key = []
    for text, digits in re.findall(r"(\D)|(\d+)", name):
        key.append((ord("0"), int(digits)) if digits else (ord(text.lower()),))
    return key


def near(a, b, tolerance=TOLERANCE):
    return abs(a - b) <= tolerance


EDGE_COLUMNS = ["edge", "order", "pin", "direction", "layer", "offset", "x", "y"]
COPY_COLUMNS = ["instance", "orientation", "x0", "y0", "x1", "y1", "pin", "direction", "layer", "x", "y", "net", "path", "ends"]
partition = read_table(arguments.partition, EDGE_COLUMNS, ["offset", "x", "y"])
top = read_table(arguments.pins, EDGE_COLUMNS, ["offset", "x", "y"])
copies = read_table(arguments.copies, COPY_COLUMNS, ["x0", "y0", "x1", "y1", "x", "y"])
misses = []
checked = 0

# partition pins in the N frame
# Within each group the floorplan places the pins by name, so every copy presents the same order.
by_pin = {}
for row in partition:
    if row["pin"] in by_pin:
        misses.append(f"{row['pin']} listed twice in the partition")
    by_pin[row["pin"]] = row
for edge in ("west", "east", "south", "north", "inside"):
    placed = sorted((row for row in partition if row["edge"] == edge), key=lambda row: row["offset"])
    groups = PARTITION_EDGES.get(edge, [])
    expected = []
    for group in groups:
        expected += sorted((row["pin"] for row in partition if matches(row["pin"], group)), key=dictionary_key)
    for row in placed:
        checked += 1
        if row["layer"] != PARTITION_LAYER:
            misses.append(f"partition pin {row['pin']} on {row['layer']}, not {PARTITION_LAYER}")
        if not any(matches(row["pin"], group) for group in groups):
            misses.append(f"partition pin {row['pin']} on the {edge} edge")
    for index, row in enumerate(placed):
        if index < len(expected) and row["pin"] != expected[index]:
            misses.append(f"partition {edge} edge has {row['pin']} at {row['offset']:.3f}, where {expected[index]} belongs")
    if len(expected) > len(placed):
        missing = sorted(set(expected) - {row["pin"] for row in placed}, key=dictionary_key)
        misses.append(f"partition {edge} edge lacks {len(missing)} pins, first {missing[0]}")

# copies and their orientations
instances = {}
for row in copies:
    instances.setdefault(row["instance"], row)
numbered = {}
for name, row in instances.items():
    found = re.fullmatch(r"u_engine(\d+)", name)
    if not found or int(found.group(1)) not in ORIENTATIONS:
        misses.append(f"copy {name} is not one of u_engine0 to u_engine3")
        continue
    numbered[int(found.group(1))] = row
    if row["orientation"] != ORIENTATIONS[int(found.group(1))]:
        misses.append(f"{name} in {row['orientation']}, not {ORIENTATIONS[int(found.group(1))]}")
if sorted(numbered) != sorted(ORIENTATIONS):
    result(False, f"cannot run: copies {', '.join(sorted(instances))} in {arguments.copies}, not u_engine0 to u_engine3")

# mirror lines
# The spine's vertical centre line lies midway between the west and the east copies, and the quad's horizontal
# centre midway between the south and the north row.
spine_west = max(numbered[0]["x1"], numbered[2]["x1"])
spine_east = min(numbered[1]["x0"], numbered[3]["x0"])
spine_middle = (spine_west + spine_east) / 2
rows_middle = (max(numbered[2]["y1"], numbered[3]["y1"]) + min(numbered[0]["y0"], numbered[1]["y0"])) / 2


def expected_position(copy, pin):
    x = numbered[0]["x0"] + pin["x"]
    y = numbered[0]["y0"] + pin["y"]
    if copy in (1, 3):
        x = 2 * spine_middle - x
    if copy in (2, 3):
        y = 2 * rows_middle - y
    return x, y


# link net names of each copy, port and bit
# The width of a port is taken from the partition's own pins.
widths = {}
for pin in by_pin:
    base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
    widths[base] = max(widths.get(base, 1), int(bit or 0) + 1)
link_names = {}
for pin in by_pin:
    base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
    for copy in ORIENTATIONS:
        for template in LINKS.get(base, []):
            flat = copy * widths[base] + int(bit or 0)
            name = template.format(copy=copy, bit=bit, flat=flat)
            if link_names.setdefault(name, (copy, pin)) != (copy, pin):
                result(False, f"cannot run: {name} names two links")

# copy pins against the N frame
links = 0
seen = set()
for row in copies:
    found = re.fullmatch(r"u_engine(\d+)", row["instance"])
    if not found:
        continue
    copy = int(found.group(1))
    label = f"{row['instance']}/{row['pin']}"
    if (copy, row["pin"]) in seen:
        misses.append(f"{label} listed twice")
    seen.add((copy, row["pin"]))
    pin = by_pin.get(row["pin"])
    if pin is None:
        misses.append(f"{label} has no pin in the partition")
        continue
    checked += 1
    x, y = expected_position(copy, pin)
    if not (near(row["x"], x) and near(row["y"], y)):
        misses.append(f"{label} at ({row['x']:.3f}, {row['y']:.3f}), not ({x:.3f}, {y:.3f})")
    if row["layer"] != pin["layer"]:
        misses.append(f"{label} on {row['layer']}, not {pin['layer']}")
    base = row["pin"].split("[")[0]
    if base not in LINKS:
        continue
    links += 1
    names = [name.replace("\\", "") for name in row["path"].split(",")] if row["path"] != "-" else []
    keys = [link_names[name] for name in names if name in link_names]
    if row["net"] == "-" or not names:
        misses.append(f"{label} meets no net")
    elif names[0] != row["net"].replace("\\", ""):
        misses.append(f"{label} meets {row['net']}, but its path starts at {names[0]}")
    elif not keys:
        misses.append(f"{label} reaches no spine net through {row['path']}")
    elif any(key != (copy, row["pin"]) for key in keys):
        wrong = next(key for key in keys if key != (copy, row["pin"]))
        misses.append(f"{label} reaches the spine net of u_engine{wrong[0]}/{wrong[1]}")
    ends = row["ends"].split(",") if row["ends"] != "-" else []
    if not ends:
        misses.append(f"{label} meets nothing at the spine side")
    elif any(end.split("/")[0].startswith("u_engine") or "/" not in end for end in ends):
        misses.append(f"{label} meets {row['ends']} at the spine side")
for copy in ORIENTATIONS:
    missing = sorted(set(by_pin) - {pin for number, pin in seen if number == copy}, key=dictionary_key)
    if missing:
        misses.append(f"u_engine{copy} lacks {len(missing)} partition pins, first {missing[0]}")
if not links:
    result(False, f"cannot run: no spine link in {arguments.copies}")

# top level pins
# A core port stands at the height of its copy's pin. The spine's rows lie within the spine, three tracks apart.
copy_pins = {(int(row["instance"][8:]), row["pin"]): row for row in copies if re.fullmatch(r"u_engine\d+", row["instance"])}
rows = {}
for row in top:
    checked += 1
    rule = next((rule for rule in TOP_RULES if matches(row["pin"], rule[0])), None)
    if rule is None:
        misses.append(f"quad pin {row['pin']} has no side in the floorplan")
        continue
    patterns, edge, layer, place = rule
    if row["edge"] != edge:
        misses.append(f"quad pin {row['pin']} on the {row['edge']} edge, not {edge}")
    if row["layer"] != layer:
        misses.append(f"quad pin {row['pin']} on {row['layer']}, not {layer}")
    if place == "core":
        copy, port = re.fullmatch(r"core(\d)_(.*)", row["pin"]).groups()
        partner = copy_pins.get((int(copy), f"core_{port}"))
        if partner is None:
            misses.append(f"quad pin {row['pin']} has no u_engine{copy}/core_{port}")
        elif not near(row["y"], partner["y"]):
            misses.append(f"quad pin {row['pin']} at {row['y']:.3f}, u_engine{copy}/core_{port} at {partner['y']:.3f}")
    else:
        rows.setdefault(edge, []).append(row)
        if not spine_west <= row["x"] <= spine_east:
            misses.append(f"quad pin {row['pin']} at {row['x']:.3f}, outside the spine from {spine_west:.3f} to {spine_east:.3f}")
top_names = {row["pin"] for row in top}
for copy, pin in sorted(copy_pins):
    if pin.startswith("core_") and f"core{copy}_{pin[5:]}" not in top_names:
        misses.append(f"u_engine{copy}/{pin} has no quad pin core{copy}_{pin[5:]}")
for edge, placed in rows.items():
    placed.sort(key=lambda row: row["x"])
    for before, after in zip(placed, placed[1:]):
        if not near(after["x"] - before["x"], PITCH):
            misses.append(f"quad pins {before['pin']} and {after['pin']} {after['x'] - before['x']:.3f} apart, not {PITCH}")
clock = next((row for row in top if row["pin"] == "clk"), None)
if clock is None:
    misses.append("quad has no clk pin")
elif not near(clock["x"], spine_middle, TRACK):
    misses.append(f"quad pin clk at {clock['x']:.3f}, not within a track of the spine's centre line at {spine_middle:.3f}")

summary = (f"{checked} pins: {len(partition)} of the partition, {checked - len(partition) - len(top)} in "
           f"{len(numbered)} copies with {links} spine links, {len(top)} of the quad")
if misses:
    shown = "; ".join(misses[:4]) + ("; ..." if len(misses) > 4 else "")
    for miss in misses:
        print(f"miss: {miss}")
    result(False, f"{len(misses)} misses in {summary}: {shown}")
result(True, summary)
