#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys


def result(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def read_chains(argument):
    # FILE, or FILE*N for a partition placed N times whose copies take the lowest indices in turn
    path, _, copies = argument.partition("*")
    copies = int(copies) if copies else 1
    chains = {}
    current = None
    resets = 0
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            header = re.match(r"chain (\d+) (\S+) (\d+)$", line.rstrip())
            if header:
                current = int(header.group(1))
                chains[current] = [int(header.group(3)), 0]
            elif re.match(r"  \S+$", line.rstrip()) and current is not None:
                chains[current][1] += 1
                resets += "reset_sync" in line
            else:
                raise ValueError(f"{path}:{number} unparsed line")
    if not chains:
        raise ValueError(f"{path} lists no chain")
    lengths = {}
    for index, (stated, counted) in chains.items():
        if stated != counted:
            raise ValueError(f"{path}: chain {index} states {stated} flops and lists {counted}")
        for copy in range(copies):
            lengths[index + copy * len(chains)] = counted
    return lengths, resets * copies


def read_ports(netlists, top):
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        match = re.search(rf"^module {top} \((.*?)^endmodule", text, re.M | re.S)
        if match:
            ports = {}
            for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", match.group(1), re.M):
                width = int(msb) - int(lsb) + 1 if msb else 1
                ports[name] = (direction, width)
            return ports
    raise ValueError(f"no module {top} in the netlists")


def bench(top, ports, clocks, held, width, cycles):
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name == "scan_in":
            connections.append(".scan_in(scan_data)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_result)")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in held:
            connections.append(f".{name}({size}'d{held[name]})")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    connections = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_bench;
  reg clock = 1'b0;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] scan_data = {width}'d0;
  wire [{width - 1}:0] scan_result;
  integer cycle;
  integer trace;

  always #5 clock = ~clock;

  {top} dut (
    {connections}
  );

  // the response is sampled at each falling edge before the next bit is applied
  initial begin
    $readmemb("stimulus.mem", stimulus);
    trace = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_result);
      scan_data = stimulus[cycle];
    end
    @(negedge clock);
    $fdisplay(trace, "%b", scan_result);
    $fclose(trace);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--database", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # A database older than the chain order beside it predates the last stitch.
    for database in args.database:
        for argument in args.chains:
            chains = argument.partition("*")[0]
            if os.path.dirname(os.path.abspath(chains)) == os.path.dirname(os.path.abspath(database)) \
                    and os.path.exists(chains) and os.path.exists(database) \
                    and os.path.getmtime(database) < os.path.getmtime(chains):
                result(args.name, False, f"cannot run: {database} is older than {chains}")

    # netlists and cell models
    os.makedirs(args.work, exist_ok=True)
    scripts = os.path.dirname(os.path.abspath(__file__))
    netlists = list(args.netlist)
    try:
        for database in args.database:
            if not os.path.exists(database):
                result(args.name, False, f"cannot run: no database {database}")
            netlist = os.path.join(args.work, os.path.basename(os.path.dirname(os.path.abspath(database))) + ".v")
            written = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", os.path.join(scripts, "write_netlist.tcl")],
                                     env=dict(os.environ, CHECK_DATABASE=database, CHECK_NETLIST=netlist),
                                     capture_output=True, text=True, timeout=args.timeout)
            if written.returncode or not os.path.exists(netlist):
                result(args.name, False, f"cannot run: no netlist from {database}")
            netlists.append(netlist)
        models = os.path.join(args.work, "cells.v")
        generated = subprocess.run([sys.executable, os.path.join(scripts, "cell_models.py"), models] + netlists,
                                   capture_output=True, text=True, timeout=args.timeout)
        if generated.returncode:
            result(args.name, False, "cannot run: " + (generated.stderr.strip().splitlines() or ["no cell models"])[-1])
    except subprocess.TimeoutExpired:
        result(args.name, False, f"cannot run: netlist or models passed the time-out of {args.timeout} s")
    if not netlists:
        result(args.name, False, "cannot run: no netlist")

    try:
        lengths = {}
        resets = 0
        for argument in args.chains:
            found, stages = read_chains(argument)
            for index in sorted(set(found) & set(lengths)):
                raise ValueError(f"chain {index} is listed twice")
            lengths.update(found)
            resets += stages
        ports = read_ports(netlists, args.top)
    except (OSError, ValueError) as error:
        result(args.name, False, f"cannot run: {error}")
    if "scan_in" not in ports or "scan_out" not in ports:
        result(args.name, False, f"cannot run: {args.top} has no scan_in and scan_out")
    width = ports["scan_in"][1]
    if sorted(lengths) != list(range(width)):
        result(args.name, False, f"chain order covers {len(lengths)} chains, scan_in has {width} bits")
    held = dict(entry.split("=") for entry in args.hold)

    # Each chain gets its own random stream. After the longest chain is full, 256 more bits pass every flop and
    # leave a window that tells the length.
    longest = max(lengths.values())
    cycles = longest + 256
    generator = random.Random(width * 7919 + longest)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(args.work, "stimulus.mem"), "w") as output:
        for bits in stimulus:
            output.write("".join(str(bits[index]) for index in reversed(range(width))) + "\n")
    with open(os.path.join(args.work, "scan_bench.v"), "w") as output:
        output.write(bench(args.top, ports, set(args.clock), held, width, cycles))

    # simulation
    if os.path.exists(os.path.join(args.work, "response.txt")):
        os.remove(os.path.join(args.work, "response.txt"))
    sources = [os.path.abspath(path) for path in [models] + args.models + netlists]
    command = ["iverilog", "-g2012", "-o", "scan_bench.vvp", "-s", "scan_bench", "scan_bench.v"] + sources
    try:
        compiled = subprocess.run(command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
        if compiled.returncode:
            result(args.name, False, "cannot run: iverilog failed: " + " | ".join(compiled.stderr.splitlines()[:3]))
        simulated = subprocess.run(["vvp", "-n", "scan_bench.vvp"], cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
        if simulated.returncode:
            result(args.name, False, "cannot run: vvp failed: " + " | ".join(simulated.stderr.splitlines()[:3]))
    except subprocess.TimeoutExpired:
        result(args.name, False, f"cannot run: simulation passed its time-out of {args.timeout} s")
    with open(os.path.join(args.work, "response.txt")) as trace:
        response = [line.strip()[::-1] for line in trace]
    if len(response) != cycles + 1 or any(len(line) != width for line in response):
        result(args.name, False, f"cannot run: {len(response)} response lines of {cycles + 1}")

    # Every stage inverts, so a bit leaves a chain of L flops L cycles later, inverted when L is odd.
    def mismatches(chain, delay):
        inverted = delay % 2
        return sum(1 for cycle in range(delay, cycles + 1)
                   if response[cycle][chain] != str(stimulus[cycle - delay][chain] ^ inverted))

    def matches(chain, delay):
        inverted = delay % 2
        return all(response[cycle][chain] == str(stimulus[cycle - delay][chain] ^ inverted) for cycle in range(delay, cycles + 1))

    failures = []
    for chain in range(width):
        expected = lengths[chain]
        wrong = mismatches(chain, expected)
        if wrong:
            measured = next((delay for delay in range(1, cycles - 63) if matches(chain, delay)), None)
            seen = f"shifts as {measured} stages" if measured else "passes no pattern"
            failures.append(f"chain {chain} {seen}, {expected} ordered, {wrong} bits wrong")
    with open(os.path.join(args.work, "scan.rpt"), "w") as report:
        for chain in range(width):
            report.write(f"chain {chain} {lengths[chain]}\n")
        for failure in failures:
            report.write(failure + "\n")
    if failures:
        result(args.name, False, "; ".join(failures[:4]) + (f"; {len(failures)} chains in all" if len(failures) > 4 else ""))
    result(args.name, True, f"{width} chains, {sum(lengths.values())} flops, {min(lengths.values())} to {longest} long, "
                            f"{cycles} shifts, {resets} reset synchronizer stages passed")


if __name__ == "__main__":
    main()
