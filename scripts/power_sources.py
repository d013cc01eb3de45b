import argparse
import csv
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--name", default="power-sources")
parser.add_argument("--bumps", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--write", action="store_true")
arguments = parser.parse_args()


def result(passed, text):
    print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# feed points of the power stage
sources = {}
with open(arguments.bumps) as bumps:
    for row in csv.DictReader(bumps, delimiter="\t"):
        sources.setdefault(row["net"], []).append([row["layer"], round(float(row["x"]), 3), round(float(row["y"]), 3)])
if not sources:
    result(False, f"cannot run: {arguments.bumps} holds no feed point")

# The [power] table ends the configuration, so it is rewritten from its header to the end of the file.
with open(arguments.config) as config:
    text = config.read()
header = "\n[power]\n"
if header not in text:
    result(False, f"cannot run: {arguments.config} has no [power] table")

if arguments.write:
    lines = []
    for net in sorted(sources):
        lines.append(f"sources.{net} = [")
        points = sources[net]
        for start in range(0, len(points), 3):
            lines.append("  " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[start:start + 3]) + ",")
        lines.append("]")
    with open(arguments.config, "w") as config:
        config.write(text[:text.index(header)] + header + "\n".join(lines) + "\n")
    print(f"power sources: {sum(len(points) for points in sources.values())} feed points written")
    sys.exit(0)

with open(arguments.config, "rb") as config:
    listed = tomllib.load(config).get("power", {}).get("sources", {})
listed = {net: [[layer, round(x, 3), round(y, 3)] for layer, x, y in points] for net, points in listed.items()}
if listed != sources:
    missing = sorted(set(sources) ^ set(listed)) or [net for net in sources if sources[net] != listed.get(net)]
    result(False, f"{arguments.config} differs from {arguments.bumps} on {', '.join(missing)}")
result(True, f"{sum(len(points) for points in sources.values())} feed points match {arguments.bumps}")
