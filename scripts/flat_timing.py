#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of both levels, with clock limits
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROLES = {"slow": r"ss|slow|wc", "fast": r"ff|fast|bc"}

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
TAP_SPREAD_LIMIT_PS = 20.0


def spef_for(out, role):
    found = [p for p in sorted((out / "parasitics").glob("*.spef"))
             if re.search(ROLES[role], p.stem, re.I)]
    if len(found) != 1:
        raise SystemExit(f"flat_timing: FAIL, {len(found)} {role} SPEF files in {out / 'parasitics'}")
    return found[0]


def run(args, mode, role, libs):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ,
               FLAT_CORNER=role, FLAT_MODE=mode, FLAT_LIBS=libs,
               FLAT_SLICE_NETLIST=str(Path(args.slice_out) / "layout" / "final.v"),
               FLAT_TOP_NETLIST=str(Path(args.top_out) / "layout" / "final.v"),
               FLAT_SLICE_SPEF=str(spef_for(Path(args.slice_out), role)),
               FLAT_TOP_SPEF=str(spef_for(Path(args.top_out), role)),
               FLAT_SDC=args.sdc)
    for name in ("FLAT_SLICE_NETLIST", "FLAT_TOP_NETLIST", "FLAT_SDC"):
        if not Path(env[name]).is_file():
            raise SystemExit(f"flat_timing: FAIL, {env[name]} not found")
    log = work / f"{mode}_{role}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     str(Path(__file__).with_name("flat_timing.tcl"))],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stages = re.findall(r"^stage: (\S+) at", log.read_text(), re.M)
        raise SystemExit(f"flat_timing: FAIL, {mode} {role} timed out after {args.timeout} s "
                         f"in stage {stages[-1] if stages else 'none'} ({log})")
    elapsed = time.monotonic() - started
    text = log.read_text()
    figures = dict(re.findall(r"^flat: (\S+) (.*)$", text, re.M))
    figures["elapsed"] = f"{elapsed:.0f} s"
    if result.returncode != 0 or "clock_sinks" not in figures or "arrival_spread" not in figures:
        raise SystemExit(f"flat_timing: FAIL, {mode} {role} did not finish (exit {result.returncode}, {log})")
    for line in re.findall(r"^(?:Error|\[ERROR).*$", text, re.M):
        raise SystemExit(f"flat_timing: FAIL, {mode} {role}: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-out", required=True, help="sign-off folder of flc_slice")
    parser.add_argument("--top-out", required=True, help="sign-off folder of flc_top")
    parser.add_argument("--sdc", default="flow/sdc/flc_top.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--work", default="build/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one mode and corner")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--tap-limit", type=float, default=TAP_SPREAD_LIMIT_PS,
                        help="arrival spread across the eight taps at SS, ps")
    args = parser.parse_args()

    failures = []
    for mode in args.modes.split():
        for role, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
            figures = run(args, mode, role, libs)
            for name, value in figures.items():
                print(f"flat_timing: {mode} {role} {name} {value}")
            for name in ("setup_wns", "hold_wns"):
                value = figures.get(name)
                if value is None or value == "none":
                    failures.append(f"{mode} {role} {name} not reported")
                elif float(value) < 0.0:
                    failures.append(f"{mode} {role} {name} {value} ps")
            if figures["clock_sinks"] != figures["clock_timed"]:
                failures.append(f"{mode} {role} {figures['clock_timed']} of {figures['clock_sinks']} clock pins timed")
            if mode == "func" and role == "slow":
                insertion = float(figures["insertion_max"].split()[0])
                spread = float(figures["arrival_spread"])
                if insertion > INSERTION_LIMIT_PS:
                    failures.append(f"insertion {figures['insertion_max']} over {INSERTION_LIMIT_PS} ps")
                if spread > SKEW_LIMIT_PS:
                    failures.append(f"clock arrival spread {spread} ps over {SKEW_LIMIT_PS} ps")
                if figures.get("taps_timed") != "8" or "tap_spread" not in figures:
                    failures.append(f"{figures.get('taps_timed', 'no')} of 8 taps timed")
                elif float(figures["tap_spread"]) > args.tap_limit:
                    failures.append(f"tap arrival spread {figures['tap_spread']} ps over {args.tap_limit:g} ps")

    for failure in failures:
        print(f"flat_timing: FAIL, {failure}")
    if failures:
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
