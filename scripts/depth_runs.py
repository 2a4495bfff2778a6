#!/usr/bin/env python3
"""Run the throughput bench at other bank queue depths, on a copy of the package."""

import argparse
import os
import re
import shlex
import subprocess
import sys

LIMITS = {
    "gather_cycles_per_vector": 1.0,
    "scatter_add_cycles_per_vector": 2.0,
    "same_bin_cycles_per_update": 1.0,
}
RUN = ["+test=throughput", "+seed=1", "+period_ns=0.943"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", required=True, help="the bench's sources and simulator options, a line each")
    args = parser.parse_args()

    simulator = os.environ.get("SIM_CMD")
    if not simulator:
        sys.exit("depth_runs: SIM_CMD is not set")
    sources = [word for line in open(args.files) if not line.startswith("#") for word in shlex.split(line)]
    package = next((path for path in sources if path.endswith("sgu_pkg.sv")), None)
    if package is None:
        sys.exit("depth_runs: the file list has no sgu_pkg.sv")

    failures = []
    for depth in args.depths:
        folder = os.path.join(args.out, f"depth{depth}")
        os.makedirs(folder, exist_ok=True)

        # Package copy with the other depth
        text = open(package).read()
        changed, count = re.subn(r"(localparam int BANK_QUEUE_DEPTH\s*=\s*)\d+", rf"\g<1>{depth}", text)
        if count != 1:
            sys.exit("depth_runs: BANK_QUEUE_DEPTH not found once in the package")
        copy = os.path.join(folder, "sgu_pkg.sv")
        open(copy, "w").write(changed)
        files = [copy if path == package else path for path in sources]

        command = shlex.split(simulator) + files + ["--top", "sgu_tb", "--seed", "1"] + RUN
        log = os.path.join(folder, "throughput.log")
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        output = open(log).read()
        lines = [line for line in output.splitlines() if line.strip()]
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS"
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)", output, re.M)}

        print(f"depth {depth}: {'BENCH PASS' if passed else 'BENCH FAIL'} (exit {status}), log {log}")
        if not passed:
            failures.append(f"depth {depth}: the run did not pass")
        for name, limit in LIMITS.items():
            if name not in figures:
                failures.append(f"depth {depth}: {name} not printed")
                continue
            ok = figures[name] <= limit
            print(f"  {name} {figures[name]:.4f} (at most {limit})")
            if not ok:
                failures.append(f"depth {depth}: {name} {figures[name]} over {limit}")

    if failures:
        print("\n".join("FAIL " + text for text in failures))
        sys.exit(1)
    print("depth runs: all passed")


if __name__ == "__main__":
    main()
