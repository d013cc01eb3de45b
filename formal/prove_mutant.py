#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path


def result(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {' '.join(figure.split())}")
    sys.exit(0 if passed else 1)


# the tool runs in a process group of its own, so that a time-out also ends the solvers it started, and sby
# is sent a TERM first because it starts its engines in groups of their own
def run(command, log, environment, seconds):
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise


def mutate(patch, work):
    shutil.copytree("rtl", work / "rtl")
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(work),
                              "-i", str(patch.resolve())], capture_output=True, text=True)
    if applied.returncode != 0:
        raise ValueError(f"{patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    changed = re.findall(r"^\+\+\+ b/(rtl/\S+)", patch.read_text(), re.MULTILINE)
    if not changed:
        raise ValueError(f"{patch} changes no file under rtl/")

    # a renamed copy of each mutated module, for the miters that hold both versions
    (work / "mutated").mkdir()
    for source in changed:
        text = (work / source).read_text()
        text, count = re.subn(r"^module (\w+)", r"module \1_mutated", text, flags=re.MULTILINE)
        if count != 1:
            raise ValueError(f"{source} holds {count} modules, expected 1")
        (work / "mutated" / Path(source).name).write_text(text)
    return changed


def run_cone(proof, work, environment, seconds):
    log = work / "cone.log"
    status = run(["yosys", "-c", str(proof / "cone.tcl")], log, environment, seconds)
    text = log.read_text()
    if status == 0 and "MUTANT cone holds no port" in text:
        nets = [line.split("/", 1)[1] for line in (work / "cone.txt").read_text().split()]
        memory = [net for net in nets if ".u_macro.memory[" in net and not net.startswith("$")]
        named = sorted(net for net in nets if not net.startswith("$") and ".u_macro.memory[" not in net)
        return True, (f"no port in the cone of the inverted bit, {len(nets)} nets: {len(memory)} register file bits"
                      f" and {', '.join(named)}")
    if "Assertion failed: selection is not empty: @cone o:*" in text:
        ports = (work / "ports.txt").read_text().split()
        return False, f"disproved: the inverted bit reaches {len(ports)} ports, first {ports[0].split('/', 1)[1]}"
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    raise ValueError(errors[-1] if errors else f"yosys exit {status} without a verdict (log {log})")


def run_sby(proof, work, environment, seconds):
    config = proof / "proof.sby"
    tasks = subprocess.run(["sby", "--dumptasks", str(config)], capture_output=True, text=True, check=True)
    verdicts = []
    for task in tasks.stdout.split():
        folder = work / task
        run(["sby", "-f", "-d", str(folder), str(config), task], work / f"{task}.log", environment, seconds)
        status_file = folder / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "missing"
        if status == "FAIL":
            traces = sorted(folder.glob("engine_*/trace*.vcd"))
            trace = traces[0] if traces else folder
            return False, f"disproved: task {task} has a counterexample ({trace})"
        if status != "PASS":
            raise ValueError(f"task {task} ended {status} (log {work / task}.log)")
        verdicts.append(f"{task} proved")
    return True, ", ".join(verdicts) + " by k-induction"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--proof", required=True, type=Path)
    parser.add_argument("--patch", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seconds", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    try:
        shutil.rmtree(args.work, ignore_errors=True)
        args.work.mkdir(parents=True)
        changed = mutate(args.patch, args.work)

        design = json.load(open("designs/mte_engine.json"))["files"]
        environment = dict(os.environ, MUTANT_WORK=str(args.work.resolve()),
                           MUTANT_SOURCES=" ".join(str(args.work / source) for source in design))
        if (args.proof / "cone.tcl").exists():
            passed, figure = run_cone(args.proof, args.work, environment, args.seconds)
        elif (args.proof / "proof.sby").exists():
            passed, figure = run_sby(args.proof, args.work, environment, args.seconds)
        else:
            raise ValueError(f"{args.proof} holds neither cone.tcl nor proof.sby")
    except subprocess.TimeoutExpired:
        result(args.name, False, f"cannot run: no verdict within {args.seconds} s")
    except (ValueError, OSError, subprocess.CalledProcessError) as error:
        result(args.name, False, f"cannot run: {error}")
    result(args.name, passed, f"{figure}; {' '.join(changed)} mutated, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
