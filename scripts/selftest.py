#!/usr/bin/env python3
"""Self-tests of the own sign-off checks"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import flat_setup
from flat_setup import ROOT, CheckError

CASES = ROOT / "tests" / "cases"


def say(name, text):
    flat_setup.say(f"selftest-{name}", text)


def run(name, command, log):
    """Run a step, print its output as it comes and keep it in a log"""
    say(name, "running " + " ".join(str(part) for part in command))
    lines = []
    with subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, cwd=ROOT) as process:
        for line in process.stdout:
            print(f"  | {line}", end="", flush=True)
            lines.append(line)
    Path(log).write_text("".join(lines))
    return process.returncode, "".join(lines)


def first_line_is_bug(path):
    with open(path) as text:
        if "deliberate test bug" not in text.readline():
            raise CheckError(f"{path} does not start as a deliberate test bug")


def break_netlist(name, script, inputs, broken, work):
    """Make the broken input with a script from tests/cases"""
    first_line_is_bug(script)
    for path in inputs:
        flat_setup.require_file(path, "input")
    status, _ = run(name, [sys.executable, script, *inputs, broken], work / "break.log")
    if status != 0 or not Path(broken).is_file():
        raise CheckError(f"{script.name} could not make the broken input")


def main():
    parser = argparse.ArgumentParser(description="Run an own check on a deliberately broken input")
    parser.add_argument("name", choices=("scan", "flat-timing", "clocks", "vt", "wells", "shift-cuts"))
    parser.add_argument("--lane", default=str(flat_setup.default_netlist("agg_lane")))
    parser.add_argument("--top", default=str(flat_setup.default_netlist("newmarket_agg")))
    parser.add_argument("--lane-spef", default=None)
    parser.add_argument("--top-spef", default=None)
    parser.add_argument("--report", default=str(ROOT / "build/flow/agg_lane/reports/asap7/agg_lane/base/scan_chains.rpt"))
    parser.add_argument("--gds", default=str(ROOT / "build/flow/newmarket_agg/results/asap7/newmarket_agg/base/6_final.gds"))
    parser.add_argument("--lef", action="append", default=[], help="a LEF file of the cells, for wells (repeat)")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    name = arguments.name
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Netlists given as databases are written out first
    lane = None if name == "wells" else flat_setup.netlist_of(arguments.lane, work, "agg_lane", f"selftest-{name}")
    spef = []
    for option in ("lane_spef", "top_spef"):
        value = getattr(arguments, option)
        if value is not None:
            spef += [f"--{option.replace('_', '-')}", value]
    scripts = ROOT / "scripts"

    if name == "scan":
        broken = work / "agg_lane_broken.v"
        break_netlist(name, CASES / "scan_shift_break.py", [lane, arguments.report], broken, work)
        command = [sys.executable, scripts / "scan_shift.py", "agg_lane", "--netlist", broken,
                   "--report", arguments.report, "--work", work / "check"]
        wanted = r"FAIL chain 2 did not return its pattern"
    elif name == "flat-timing":
        patch = CASES / "flat_timing_break.patch"
        first_line_is_bug(patch)
        shutil.copytree(ROOT / "constraints", work / "constraints")
        status, _ = run(name, ["patch", "-p1", "-d", work, "-i", patch], work / "patch.log")
        if status != 0:
            raise CheckError(f"{patch.name} does not apply to the constraints")
        command = [sys.executable, scripts / "flat_timing.py", "--lane", lane, "--top", arguments.top, *spef,
                   "--sdc-dir", work / "constraints", "--modes", "hs", "--corners", "slow",
                   "--work", work / "check"]
        wanted = r"hs slow\s+u_lane\d setup\s+-\d+\.\d\s+phy\d_(data|lock)"
    elif name == "clocks":
        broken = work / "agg_lane_broken.v"
        break_netlist(name, CASES / "clock_tree_break.py", [lane], broken, work)
        command = [sys.executable, scripts / "clock_tree.py", "--lane", broken, "--top", arguments.top, *spef,
                   "--modes", "hs", "--corners", "slow", "--work", work / "check"]
        wanted = r"FAIL .*u_lane\d/\S+ drives \d+ clock pins .* no built tree"
    elif name == "shift-cuts":
        broken = work / "agg_lane_broken.v"
        break_netlist(name, CASES / "shift_cuts_break.py", [lane], broken, work)
        command = [sys.executable, scripts / "shift_cuts.py", "--lane", broken, "--top", arguments.top,
                   "--work", work / "check"]
        wanted = r"FAIL \S+stages\[0\]\S* reaches \S+/SI "
    elif name == "wells":
        broken = work / "newmarket_agg_broken.gds"
        break_netlist(name, CASES / "well_taps_break.py", [arguments.gds], broken, work)
        command = [sys.executable, scripts / "well_taps.py", "--gds", broken, "--top", "newmarket_agg",
                   *[part for lef in arguments.lef for part in ("--lef", lef)], "--report", work / "check.rpt"]
        wanted = r"FAIL \d+ of \d+ n-wells under logic cells reach no tap"
    else:
        broken = work / "agg_lane_broken.v"
        break_netlist(name, CASES / "vt_share_break.py", [lane], broken, work)
        command = [sys.executable, scripts / "vt_share.py", "--agg_lane", broken, "--newmarket_agg", arguments.top,
                   "--work", work / "check"]
        wanted = r"FAIL agg_lane: SLVT share"

    # The check must fail, and for the planted fault
    status, output = run(name, command, work / "check.log")
    failed_for_it = [line for line in output.splitlines() if re.search(wanted, line)]
    if status == 0:
        say(name, "FAIL the check passed the broken input")
        return 1
    if not failed_for_it:
        say(name, f"FAIL the check failed, but not with '{wanted}' (see {work / 'check.log'})")
        return 1
    say(name, f"the check reported: {failed_for_it[0].strip()}")
    say(name, "PASS the check rejected the broken input")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"selftest: FAIL {error}", flush=True)
        sys.exit(1)
