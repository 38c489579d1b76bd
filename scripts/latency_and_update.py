#!/usr/bin/env python3
"""Read latency and sync update"""

import argparse
import os
import re
import subprocess
import sys
import time


def run(label, command, log, timeout, environment=None):
    print(f"{label}: {' '.join(command)}, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
        except subprocess.TimeoutExpired:
            print(f"  over {timeout} s")
            return None
    print(f"  exit {status} after {time.time() - start:.0f} s")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/own")
    parser.add_argument("--limit", type=int, default=250, help="most cycles allowed for the sync update")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--source", default=".", help="folder holding rtl/, formal/ and tb/")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    os.chdir(args.source)
    problems = []

    # Formal read-latency property
    prove_log = os.path.join(args.build, "prove.log")
    status = run("read-latency proof", ["formal/run.sh"], prove_log, args.timeout)
    if status != 0:
        lines = open(prove_log, errors="replace").read().splitlines()
        print("\n".join(f"  {line}" for line in lines[-8:]))
        problems.append("the read-latency proof failed" if status is not None else "the proof timed out")

    # Workload run of the testbench, for its sync-update figure
    bench = os.path.join(args.build, "tb")
    bench_log = os.path.join(args.build, "workload.log")
    environment = dict(os.environ, TB_BUILD=os.path.abspath(bench))
    status = run("workload bench", ["tb/run.sh", "workload"], bench_log, args.timeout, environment)
    run_log = os.path.join(bench, "logs", "workload.log")
    figure = None
    if status != 0:
        print("\n".join(f"  {line}" for line in open(bench_log, errors="replace").read().splitlines()[-6:]))
        problems.append("the workload run failed" if status is not None else "the workload run timed out")
    elif not os.path.isfile(run_log):
        problems.append(f"the workload run left no {run_log}")
    else:
        found = re.findall(r"^FIGURE sync_update_cycles (\d+)\s*$", open(run_log, errors="replace").read(), re.M)
        if len(found) != 1:
            problems.append(f"{len(found)} sync_update_cycles figures in {run_log}")
        else:
            figure = int(found[0])
            print(f"sync_update_cycles {figure} (limit {args.limit})")
            if figure > args.limit:
                problems.append(f"sync_update_cycles {figure} is over {args.limit}")

    shown = "-" if figure is None else str(figure)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL latency and sync update: {'; '.join(problems)}")
        return 1
    print(f"PASS latency and sync update: read latency proved, sync_update_cycles {shown} (limit {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
