#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from prove_mutant import result, run

PROOF = Path("formal/epoch/proof.sby")

FAILURES = {
    "step_owed": "the epoch changed with no release of rst_n left to settle",
    "step_due": "a release was not settled by its second clk edge with every reset released",
}


def run_task(task, work, environment, seconds):
    folder = work / task
    log = work / f"{task}.log"
    run(["sby", "-f", "-d", str(folder), str(PROOF), task], log, environment, seconds)
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "missing"
    return status, (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else ""


def leaves(work):
    design = work / "prove" / "model" / "design.log"
    found = re.findall(r"^EPOCH reset leaf \d+ drives \S+/u_cfg\.(\S+)", design.read_text(), re.MULTILINE)
    if not found:
        return "no asynchronously reset flop under the epoch"
    return f"{len(found)} reset {'leaf' if len(found) == 1 else 'leaves'} skewed ({', '.join(found)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seconds", type=int, default=120)
    args = parser.parse_args()

    start = time.time()
    try:
        shutil.rmtree(args.work, ignore_errors=True)
        args.work.mkdir(parents=True)
        if not args.source.is_file():
            raise ValueError(f"{args.source} is missing")
        environment = dict(os.environ, EPOCH_SOURCE=str(args.source.resolve()))

        status, log = run_task("prove", args.work, environment, args.seconds)
        if status == "FAIL":
            failed = re.search(r"failed assertion epoch_harness\.(\w+) at \S+ step (\d+)", log)
            if not failed:
                raise ValueError(f"task prove failed without a named assertion (log {args.work}/prove.log)")
            traces = sorted((args.work / "prove").glob("engine_*/trace*.vcd"))
            trace = traces[0] if traces else args.work / "prove"
            what = FAILURES.get(failed.group(1), failed.group(1))
            result(args.name, False, f"disproved: {failed.group(1)} at step {failed.group(2)}, {what} ({trace});"
                                     f" {leaves(args.work)}; {args.source}, {time.time() - start:.0f} s")
        if status != "PASS":
            raise ValueError(f"task prove ended {status} (log {args.work}/prove.log)")

        # a proof under assumptions that exclude the skewed assertion would hold vacuously
        status, log = run_task("cover", args.work, environment, args.seconds)
        reached = re.search(r"reached cover statement epoch_harness\.settled_twice at \S+ step (\d+)", log)
        if status != "PASS" or not reached:
            raise ValueError(f"task cover ended {status} (log {args.work}/cover.log)")
        figure = (f"proved by PDR, {leaves(args.work)}, two releases around a skewed assertion covered at step"
                  f" {reached.group(1)}")
    except subprocess.TimeoutExpired:
        result(args.name, False, f"cannot run: no verdict within {args.seconds} s")
    except (ValueError, OSError, subprocess.CalledProcessError) as error:
        result(args.name, False, f"cannot run: {error}")
    result(args.name, True, f"{figure}; {args.source}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
