#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--name", default="level-drop")
parser.add_argument("--database", required=True)
parser.add_argument("--engine-report", required=True)
parser.add_argument("--engine-database", required=True)
parser.add_argument("--engine-power", required=True)
parser.add_argument("--spread", choices=["cells", "area"], default="cells")
parser.add_argument("--quad-power", required=True)
parser.add_argument("--bumps", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", default="2")
parser.add_argument("--step", type=float, default=1.08)
parser.add_argument("--feed-size", type=float, default=1.6)
parser.add_argument("--limit", type=float, default=2.0)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def result(passed, text):
    print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def cannot_run(text):
    result(False, f"cannot run: {text}")


# engine figures at its own sign-off
try:
    with open(arguments.engine_report) as report_file:
        report = json.load(report_file)
except (OSError, ValueError) as error:
    cannot_run(f"no engine report ({error})")
try:
    engine_mw = float(report["checks"]["power"]["figures"]["power_mw"]["value"])
    worst_pct = float(report["figures"]["ir_drop_pct"])
    worst_mv = float(report["figures"]["ir_drop_mv"])
    items = report["checks"]["ir"]["items"]
except (KeyError, TypeError, ValueError) as error:
    cannot_run(f"{arguments.engine_report} lacks the power or ir figures ({error!r})")
engine_pct = {}
for item in items:
    match = re.match(r"drop/(\w+)$", item.get("name", ""))
    if not match:
        continue
    figure = re.match(r"([0-9.]+) %", item.get("text", ""))
    if not figure:
        cannot_run(f"{arguments.engine_report}: unparsed ir item {item.get('name')}: {item.get('text')!r}")
    engine_pct[match.group(1)] = float(figure.group(1))
if set(engine_pct) != {"VDD", "VSS"}:
    cannot_run(f"{arguments.engine_report} gives the drop of {sorted(engine_pct) or 'no rail'}, not of VDD and VSS")
if worst_pct <= 0 or engine_mw <= 0:
    cannot_run(f"{arguments.engine_report} gives {engine_mw} mW and {worst_pct}% drop")
# The report states no supply, so it follows from the worst drop in mV and in percent.
volts = round(worst_mv / worst_pct * 100) / 1000
print(f"engine: {engine_mw:.2f} mW, supply {volts:.3f} V, own drop VDD {engine_pct['VDD']}%, VSS {engine_pct['VSS']}%")

# kit resistances
# The platform's RC settings give M1 to M7 and the cuts V1 to V8, and its extraction rules give the metals above.
metal_ohms = {}
cut_ohms = {}
try:
    with open(os.path.join(arguments.platform, "setRC.tcl")) as settings:
        for line in settings:
            match = re.match(r"set_layer_rc -(layer|via) (\w+) -resistance (\S+)", line)
            if match:
                ohms = float(match.group(3)) * 1000
                (metal_ohms if match.group(1) == "layer" else cut_ohms)[match.group(2)] = ohms
    with open(os.path.join(arguments.platform, "rcx_patterns.rules")) as rules:
        lines = rules.read().splitlines()
except OSError as error:
    cannot_run(f"no platform RC file ({error})")
for index, line in enumerate(lines):
    match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
    if match and f"M{match.group(1)}" not in metal_ohms and index + 2 < len(lines):
        values = lines[index + 2].split()
        if lines[index + 1].startswith("DIST") and len(values) == 4:
            metal_ohms[f"M{match.group(1)}"] = float(values[3]) * 1000
missing = [layer for layer in [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]
           if layer not in metal_ohms and layer not in cut_ohms]
if missing:
    cannot_run(f"the platform gives no resistance for {', '.join(missing)}")
metal_ohms = {layer: ohms for layer, ohms in metal_ohms.items() if layer in [f"M{n}" for n in range(1, 10)]}
print("metals (ohm/um at minimum width): "
      + ", ".join(f"{layer} {ohms:.3f}" for layer, ohms in sorted(metal_ohms.items())))
print("cuts (ohm): " + ", ".join(f"{layer} {ohms:.1f}" for layer, ohms in sorted(cut_ohms.items())))

for path in (arguments.database, arguments.quad_power, arguments.bumps, arguments.engine_database,
             arguments.engine_power):
    if not os.path.isfile(path):
        cannot_run(f"no {path}")
os.makedirs(arguments.work, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "level_drop.tcl")


def openroad(label, **settings):
    for name in settings.get("outputs", []):
        if os.path.exists(os.path.join(arguments.work, name)):
            os.remove(os.path.join(arguments.work, name))
    environment = dict(os.environ, CHECK_WORK=arguments.work,
                       **{key: value for key, value in settings.items() if key != "outputs"})
    log_path = os.path.join(arguments.work, f"{label}.log")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-threads", arguments.threads,
                                  "-exit", script], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        cannot_run(f"{label} ran past {arguments.timeout} s (log {log_path})")
    if run.returncode != 0:
        cannot_run(f"{label} exited {run.returncode} (log {log_path})")
    with open(log_path) as log:
        return log.read(), log_path


# engine current map
# Each cell's power goes to the bins of its box, and each row of bins to the nearest supply pin of the net, so
# that a pin carries the current of the cells on either side of it up to the pins of that net above and below.
text, log_path = openroad("engine", CHECK_PART="engine", CHECK_DATABASE=arguments.engine_database,
                          outputs=["engine_cells.tsv", "engine_pins.tsv"])
if "cells written" not in text:
    cannot_run(f"engine cells not written (log {log_path})")
engine_watts = {}
with open(arguments.engine_power) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        engine_watts[row["instance"]] = float(row["total_w"])
with open(os.path.join(arguments.work, "engine_pins.tsv")) as table:
    engine_pins = [row for row in csv.DictReader(table, delimiter="\t") if row["layer"] == "M6"]
if not engine_pins:
    cannot_run(f"{arguments.engine_database} has no M6 supply pin")
bin_width = 108
row_height = 27
start = min(int(pin["x0"]) for pin in engine_pins)
end = max(int(pin["x1"]) for pin in engine_pins)
columns = -(-(end - start) // bin_width)
density = None
if arguments.spread == "cells":
    with open(os.path.join(arguments.work, "engine_cells.tsv")) as table:
        cells = list(csv.DictReader(table, delimiter="\t"))
    top = max(int(cell["y1"]) for cell in cells)
    density = numpy.zeros((-(-top // row_height) + 1, columns))
    unknown = 0
    for cell in cells:
        watts = engine_watts.get(cell["instance"])
        if watts is None:
            unknown += 1
            continue
        if watts <= 0:
            continue
        column0 = min(columns - 1, max(0, (int(cell["x0"]) - start) // bin_width))
        column1 = max(column0 + 1, min(columns, -(-(int(cell["x1"]) - start) // bin_width)))
        row0 = max(0, int(cell["y0"]) // row_height)
        row1 = max(row0 + 1, -(-int(cell["y1"]) // row_height))
        density[row0:row1, column0:column1] += watts / ((row1 - row0) * (column1 - column0))
    if unknown:
        cannot_run(f"{unknown} engine cells have no power in {arguments.engine_power}")
    print(f"engine cells: {1000 * density.sum():.2f} mW in {arguments.engine_power}")
for net in ("VDD", "VSS"):
    pins = sorted((int(pin["y0"]) + int(pin["y1"])) // 2 for pin in engine_pins if pin["net"] == net)
    if not pins:
        cannot_run(f"the engine has no M6 pin of {net}")
    if density is None:
        rows = [numpy.full(columns, engine_mw / 1000 / len(pins) / columns) for _ in pins]
    else:
        middles = (numpy.arange(density.shape[0]) + 0.5) * row_height
        edges = [(low + high) / 2 for low, high in zip(pins, pins[1:])]
        band = numpy.searchsorted(edges, middles)
        rows = [density[band == index].sum(axis=0) for index in range(len(pins))]
        scale = engine_mw / 1000 / sum(row.sum() for row in rows)
        rows = [row * scale for row in rows]
    with open(os.path.join(arguments.work, f"bands_{net}.tsv"), "w") as bands:
        bands.write(f"bin {bin_width}\n")
        for centre, row in zip(pins, rows):
            bands.write(f"{centre} {start} " + " ".join(f"{watts:.6e}" for watts in row) + "\n")

# one analysis for each rail
drops = {}
copies = {}
for net in ("VDD", "VSS"):
    text, log_path = openroad(net, CHECK_PART="quad", CHECK_NET=net, CHECK_VOLTS=str(volts),
                              CHECK_DATABASE=arguments.database, CHECK_POWER=arguments.quad_power,
                              CHECK_BUMPS=arguments.bumps, CHECK_STEP=str(arguments.step),
                              CHECK_BANDS=os.path.join(arguments.work, f"bands_{net}.tsv"),
                              CHECK_FEED_SIZE=str(arguments.feed_size),
                              CHECK_METAL_OHMS=" ".join(f"{layer} {ohms}" for layer, ohms in metal_ohms.items()),
                              CHECK_CUT_OHMS=" ".join(f"{layer} {ohms}" for layer, ohms in cut_ohms.items()),
                              outputs=[f"voltage_{net}.csv", f"connections_{net}.tsv"])

    # connections of each engine pin
    try:
        with open(os.path.join(arguments.work, f"connections_{net}.tsv")) as table:
            pins = list(csv.DictReader(table, delimiter="\t"))
    except OSError:
        cannot_run(f"{net} analysis wrote no connection table (log {log_path})")
    for pin in pins:
        xs = [float(x) for x in pin["x"].split(",") if x]
        x0, x1 = float(pin["pin_x0"]), float(pin["pin_x1"])
        spans = [b - a for a, b in zip(xs, xs[1:])]
        entry = copies.setdefault((pin["copy"], net), {"orient": pin["orient"], "pins": 0, "reached": 0,
                                                      "connections": set(), "spacing": 0.0, "end": 0.0})
        entry["pins"] += 1
        if xs:
            entry["reached"] += 1
            entry["connections"].add(len(xs))
            entry["spacing"] = max([entry["spacing"]] + spans)
            entry["end"] = max(entry["end"], xs[0] - x0, x1 - xs[-1])
    unreached = [f"{copy} {rail}" for (copy, rail), entry in copies.items()
                 if rail == net and entry["reached"] < entry["pins"]]
    if unreached:
        result(False, f"{net} pins without a V6 stack on {', '.join(unreached)}")
    unpowered = re.search(r"^quad cells without power: (\d+)$", text, re.M)
    if not unpowered or int(unpowered.group(1)):
        count = unpowered.group(1) if unpowered else "some"
        cannot_run(f"{count} quad cells have no power in {arguments.quad_power}")
    if "analysis done" not in text:
        cannot_run(f"{net} analysis ended early (log {log_path})")
    if f"All shapes on net {net} are connected" not in text:
        cannot_run(f"{net} grid has unconnected shapes (log {log_path})")

    # worst node on each copy's pins
    worst = defaultdict(lambda: None)
    cells = None
    try:
        with open(os.path.join(arguments.work, f"voltage_{net}.csv")) as table:
            for row in csv.DictReader(table):
                voltage = float(row["Voltage"])
                drop = volts - voltage if net == "VDD" else voltage
                match = re.match(r"(\S+)_level_\d+$", row["Instance"])
                if match:
                    if worst[match.group(1)] is None or drop > worst[match.group(1)][0]:
                        worst[match.group(1)] = (drop, float(row["X location"]), float(row["Y location"]))
                elif cells is None or drop > cells:
                    cells = drop
    except (OSError, KeyError, ValueError) as error:
        cannot_run(f"{net} voltage file unread ({error!r})")
    engines = sorted(copy for copy, rail in copies if rail == net)
    if sorted(worst) != engines:
        cannot_run(f"{net} voltage file gives the engine pins of {sorted(worst)}, expected {engines}")
    for copy in engines:
        drop, x, y = worst[copy]
        copies[(copy, net)].update(drop=100 * drop / volts, place=f"({x:.2f}, {y:.2f})")
    drops[net] = max(copies[(copy, net)]["drop"] for copy in engines)
    print(f"{net}: worst quad cell {1000 * cells:.2f} mV ({100 * cells / volts:.3f}%)" if cells is not None else
          f"{net}: no quad cell")

# per copy
print("copy       orient rail  pins  reached  stacks per pin  largest spacing  pin end    quad drop on pins")
for (copy, net), entry in sorted(copies.items()):
    print(f"{copy:10} {entry['orient']:6} {net:4} {entry['pins']:5} {entry['reached']:8}  "
          f"{'/'.join(str(n) for n in sorted(entry['connections'])):14}  {entry['spacing']:12.3f} um "
          f"{entry['end']:7.3f} um  {entry['drop']:.3f}% at {entry['place']}")

figures = []
passed = True
for net in ("VDD", "VSS"):
    total = drops[net] + engine_pct[net]
    passed &= total <= arguments.limit
    figures.append(f"{net} {drops[net]:.2f}% + {engine_pct[net]:.2f}% = {total:.2f}%")
reached = sum(entry["reached"] for entry in copies.values())
result(passed, f"{', '.join(figures)} (quad on the engine pins + engine, at most {arguments.limit:g}%); "
               f"{reached} engine M6 pins reached from M7, {engine_mw:.2f} mW per engine spread by {arguments.spread}")
