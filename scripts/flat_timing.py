#!/usr/bin/env python3
"""Flat timing of Newmarket-AGG"""

import argparse
import sys

import flat_setup
from flat_setup import say

TAG = "flat_timing"


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of both levels linked flat, in sta")
    flat_setup.add_input_arguments(parser)
    parser.add_argument("--paths", type=int, default=3, help="crossing paths listed per partition and check")
    arguments = parser.parse_args()

    setup = flat_setup.prepare(arguments, TAG)
    parasitics = all(inputs["lane_spef"] for inputs in setup["corners"].values())
    runs = flat_setup.run_all("flat_timing.tcl", setup, arguments.modes.split(","), arguments.corners.split(","),
                              TAG, {"FLAT_PATH_COUNT": str(arguments.paths)}, arguments.jobs, arguments.timeout)

    failures = []
    rows = []
    crossings = []
    worst_paths = []
    phy_paths = []
    pairs = []
    for run in runs:
        failures += run["problems"]
        where = f"{run['mode']} {run['corner']}"
        summary = {}
        for result in run["results"]:
            if result[0] == "summary" and len(result) == 5:
                summary[result[1]] = [float(result[2]), float(result[3]), int(result[4])]
            elif result[0] == "crossing" and len(result) == 8:
                crossings.append([where] + result[1:])
            elif result[0] == "worst" and len(result) == 7:
                worst_paths.append([where] + result[1:])
            elif result[0] == "phy" and len(result) == 8:
                phy_paths.append([where] + result[1:])
            elif result[0] == "phy" and result[3:] == ["none"]:
                phy_paths.append([where] + result[1:3] + ["none", "-", "-", "-", "-"])
            elif result[0] == "pair" and len(result) == 6:
                pairs.append([where] + result[1:])
            elif result[0] == "annotation" and len(result) >= 3:
                failures += flat_setup.annotation_problems(result, where)
            elif result[0] == "crossing" and result[3:] == ["none"] or result == ["done"]:
                pass
            else:
                failures.append(f"{where}: unread result {' '.join(result)}")
        if set(summary) != {"setup", "hold"}:
            failures.append(f"{where}: no setup and hold summary (see {run['log']})")
            continue
        found = {(path[1], path[2]) for path in phy_paths if path[0] == where}
        if found != {(kind, check) for kind in ("data", "lock") for check in ("setup", "hold")}:
            failures.append(f"{where}: no setup and hold result from the PHY inputs (see {run['log']})")
        for path in phy_paths:
            if path[0] == where and path[2] == "setup" and path[3] == "none":
                failures.append(f"{where}: no setup path from the PHY {path[1]} ports")
        rows.append((where, summary["setup"], summary["hold"]))
        for check in ("setup", "hold"):
            if summary[check][0] < 0:
                failures.append(f"{where}: {check} slack {summary[check][0]:.1f} ps, "
                                f"{summary[check][2]} endpoints failing")

    # Summary table
    print(f"{'mode corner':<12} {'setup WNS':>10} {'setup TNS':>12} {'fail':>6} {'hold WNS':>10} {'hold TNS':>12} {'fail':>6}")
    for where, setup_figures, hold_figures in rows:
        print(f"{where:<12} {setup_figures[0]:>10.1f} {setup_figures[1]:>12.1f} {setup_figures[2]:>6} "
              f"{hold_figures[0]:>10.1f} {hold_figures[1]:>12.1f} {hold_figures[2]:>6}")

    # Failing endpoints by clock pair
    if pairs:
        print("Failing endpoints by launching and capturing clock:")
        for where, check, start_clock, end_clock, count, slack in pairs:
            print(f"  {where:<12} {check:<5} {start_clock:>9} -> {end_clock:<9} {count:>6} endpoints, worst {slack} ps")

    # Worst path of each check and run
    print("Worst paths (ps):")
    for where, check, slack, start_clock, end_clock, start, end in worst_paths:
        print(f"  {where:<12} {check:<5} {float(slack):>9.1f}  {start} ({start_clock}) -> {end} ({end_clock})")

    # Worst path from the PHY inputs of each check and run
    print("Worst paths from the PHY inputs (ps):")
    for where, kind, check, slack, start_clock, end_clock, start, end in phy_paths:
        if slack == "none":
            print(f"  {where:<12} {kind:<4} {check:<5}      none  untimed")
        else:
            print(f"  {where:<12} {kind:<4} {check:<5} {float(slack):>9.1f}  {start} ({start_clock}) -> {end} ({end_clock})")

    # Worst crossing of each partition, check and run
    print("Worst paths across a partition boundary (ps):")
    worst = {}
    for where, lane, check, slack, start_clock, end_clock, start, end in crossings:
        key = (where, lane, check)
        if key not in worst or float(slack) < float(worst[key][0]):
            worst[key] = (slack, start_clock, end_clock, start, end)
    for (where, lane, check), (slack, start_clock, end_clock, start, end) in sorted(worst.items()):
        print(f"  {where:<12} {lane} {check:<5} {float(slack):>9.1f}  {start} ({start_clock}) -> {end} ({end_clock})")

    note = "" if parasitics else " (without parasitics: not a sign-off result)"
    if not parasitics:
        say(TAG, "timed without parasitics, since no SPEF was given")
    return flat_setup.finish(TAG, failures, note)


if __name__ == "__main__":
    sys.exit(flat_setup.main_guard(TAG, main))
