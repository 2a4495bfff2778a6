#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, cell_models  # noqa: E402

BENCH = "sgu_counter_tb"
FIRST_FLOP = re.compile(r"\\u_csr\.g_counter\[0\]\.count_q\[0\]\$_DFF_P_\s")
INNER_NETS = ("int_fwire_d", "delayed_CLK")


def rtl_sources(rtl_dir):
    """The package first, since every other file imports it."""
    folder = rtl_dir / "rtl"
    package = folder / "sgu_pkg.sv"
    if not package.is_file():
        raise SystemExit(f"no RTL in {folder}")
    return [package] + sorted(path for path in folder.glob("*.sv") if path != package)


def counter_cell(netlist, models):
    """The cell of the counters' flip-flops, which must keep the inner nets that the preload drives."""
    text = Path(netlist).read_text()
    match = re.search(r"(\w+)\s+" + FIRST_FLOP.pattern, text)
    if not match:
        raise SystemExit(f"{netlist}: no flip-flop named u_csr.g_counter[0].count_q[0]$_DFF_P_, "
                         "so the counters cannot be preloaded")
    cell = match.group(1)
    for path in models:
        body = re.search(r"^module\s+" + cell + r"\b.*?^endmodule", Path(path).read_text(), re.S | re.M)
        if body:
            missing = [net for net in INNER_NETS if net not in body.group(0)]
            if missing:
                raise SystemExit(f"the model of {cell} has no net {missing[0]}, so the counters cannot be preloaded")
            return cell
    raise SystemExit(f"no model of {cell} among the cell models")


def run(command, out, timeout):
    """Passes only on exit 0 with BENCH PASS as the last line of the log."""
    log = out / "sim.log"
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    shown = [line for line in lines if re.match(r"(counter|ERROR|BENCH)", line) or re.search(r"error", line, re.I)]
    print("\n".join(shown[:60]))
    elapsed = time.time() - start
    if status is None:
        print(f"simulation: stopped after {timeout} s, log {log}")
        return False
    print(f"simulation: exit {status}, {elapsed:.1f} s, log {log}")
    return status == 0 and bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", type=Path, default=ROOT,
                        help="folder holding rtl/ and tb/; gate mode takes the bench and SRAM models from it")
    parser.add_argument("--netlist", nargs="+", help="gate mode: the top's netlist, then the partition's")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    rtl_dir = args.rtl_dir.resolve()

    command = shlex.split(os.environ.get("SIM_CMD", ""))
    if not command:
        raise SystemExit("SIM_CMD is not set")
    bench = rtl_dir / "tb" / f"{BENCH}.sv"
    if not bench.is_file():
        raise SystemExit(f"no bench at {bench}: the folder must hold rtl/ and tb/")
    macros = rtl_dir / "rtl/macros"
    if not macros.is_dir():
        macros = ROOT / "rtl/macros"
    models = cell_models(args.out / "cells")
    libraries = models + sorted(macros.glob("*.sv"))

    # Sources
    if args.netlist:
        netlists = [Path(path).resolve() for path in args.netlist]
        for path in netlists:
            if not path.is_file():
                raise SystemExit(f"no netlist {path}")
        cell = counter_cell(netlists[0], models)
        print(f"gate netlist {netlists[0]}: counters in {cell}")
        options = ["-nospecify", "+define+GATE_NETLIST"]
        libraries += list(reversed(netlists))
        sources = [bench]
        mode = "gate"
    else:
        options = []
        sources = rtl_sources(rtl_dir) + [bench]
        mode = "rtl"
        print(f"RTL {rtl_dir / 'rtl'}")

    listing = args.out / "files.f"
    listing.write_text("\n".join(options + [f"-v {path}" for path in libraries] + [str(path) for path in sources]) + "\n")
    command += ["-f", str(listing), "--top", BENCH, "--seed", str(args.seed), f"+seed={args.seed}"]
    passed = run(command, args.out, args.timeout)
    print(f"counter saturation {mode}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
