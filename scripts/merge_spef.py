#!/usr/bin/env python3
# OpenSTA keeps one set of parasitics per corner, and a second read_spef for the same corner replaces the first.
# The flat run therefore reads the quad's SPEF and a copy of the engine's for each engine instance as one file,
# with the engine's names under the instance and its ports as pins of the instance.
import re
import sys


def read_sections(path):
    header, name_map, ports, nets = [], [], [], []
    section = header
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = name_map
                continue
            if line.startswith("*PORTS"):
                section = ports
                continue
            if line.startswith("*D_NET"):
                section = nets
            section.append(line)
    return header, name_map, ports, nets


def main():
    output, quad_path, engine_path, *instances = sys.argv[1:]
    if not instances:
        sys.exit("merge_spef: no engine instance named")

    quad_header, quad_map, quad_ports, quad_nets = read_sections(quad_path)
    _, engine_map, engine_ports, engine_nets = read_sections(engine_path)
    if not quad_map or not engine_map or not quad_nets or not engine_nets:
        sys.exit("merge_spef: a SPEF without a name map or nets")

    indices = [int(line.split()[0][1:]) for line in quad_map if line.strip()]
    offset = max(indices) + 1

    port_names = set()
    for line in engine_ports:
        fields = line.split()
        if fields:
            port_names.add(fields[0])

    reference = re.compile(r"\*(\d+)")
    with open(output, "w") as out:
        out.writelines(quad_header)
        out.write("*NAME_MAP\n")
        out.writelines(quad_map)
        engine_size = max(int(line.split()[0][1:]) for line in engine_map if line.strip()) + 1
        for copy, instance in enumerate(instances):
            shift = offset + copy * engine_size
            for line in engine_map:
                fields = line.split(None, 1)
                if len(fields) == 2:
                    out.write(f"*{int(fields[0][1:]) + shift} {instance}/{fields[1]}")
        out.write("\n*PORTS\n")
        out.writelines(quad_ports)
        out.writelines(quad_nets)
        for copy, instance in enumerate(instances):
            shift = offset + copy * engine_size

            def renumber(match):
                return f"*{int(match.group(1)) + shift}"

            for line in engine_nets:
                fields = line.split()
                if not fields:
                    out.write(line)
                    continue
                # port connections and port nodes
                if fields[0] == "*P":
                    line = line.replace(f"*P {fields[1]}", f"*I {instance}:{fields[1]}", 1)
                elif fields[0].isdigit() and len(fields) >= 3:
                    fields = [f"{instance}:{field}" if field in port_names else field for field in fields]
                    line = " ".join(fields) + "\n"
                out.write(reference.sub(renumber, line))


if __name__ == "__main__":
    main()
