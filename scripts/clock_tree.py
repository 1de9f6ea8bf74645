#!/usr/bin/env python3
"""Clock tree budgets of Newmarket-AGG, flat"""

import argparse
import sys

import flat_setup
from flat_setup import say

TAG = "clock_tree"

# Insertion and skew budgets in ps
CORE_BUDGET = (600.0, 100.0)
LANE_BUDGET = (350.0, 80.0)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and clock-pin slew of both levels, flat")
    flat_setup.add_input_arguments(parser)
    parser.add_argument("--fanout-limit", type=int, default=64,
                        help="most clock pins on one net of a built tree")
    parser.set_defaults(modes="hs,ls")
    arguments = parser.parse_args()
    for mode in arguments.modes.split(","):
        if mode not in ("hs", "ls"):
            raise flat_setup.CheckError(f"mode {mode} has no core source to select; use hs or ls")

    setup = flat_setup.prepare(arguments, TAG)
    parasitics = all(inputs["lane_spef"] for inputs in setup["corners"].values())
    runs = flat_setup.run_all("clock_tree.tcl", setup, arguments.modes.split(","), arguments.corners.split(","),
                              TAG, {}, arguments.jobs, arguments.timeout)

    failures = []
    print(f"{'mode corner':<12} {'tree':<16} {'clock':<9} {'sinks':>6} {'SRAM':>5} "
          f"{'insertion':>10} {'budget':>7} {'skew':>7} {'budget':>7} {'fanout':>7}")
    for run in runs:
        failures += run["problems"]
        where = f"{run['mode']} {run['corner']}"
        fanouts = {}
        trees = 0
        for result in run["results"]:
            kind = result[0]
            if kind == "fanout" and len(result) == 4:
                fanouts[result[1]] = (int(result[2]), result[3])
                if int(result[2]) > arguments.fanout_limit:
                    failures.append(f"{where}: {result[3]} drives {result[2]} clock pins of {result[1]}, "
                                    f"more than {arguments.fanout_limit}: no built tree")
            elif kind == "tree" and len(result) == 10:
                label, clock, sinks, macros, unclocked, insertion, skew, slowest, fastest = result[1:]
                insertion, skew = float(insertion), float(skew)
                budget = CORE_BUDGET if label == "core" else LANE_BUDGET
                fanout = fanouts.get(label, (0, ""))[0]
                print(f"{where:<12} {label:<16} {clock:<9} {sinks:>6} {macros:>5} {insertion:>10.1f} "
                      f"{budget[0]:>7.0f} {skew:>7.1f} {budget[1]:>7.0f} {fanout:>7}")
                trees += 1
                if int(unclocked) > 0:
                    failures.append(f"{where}: {unclocked} sinks of {label} see no {clock} as a propagated clock")
                if insertion > budget[0]:
                    failures.append(f"{where}: {label} insertion {insertion:.1f} ps over {budget[0]:.0f} "
                                    f"(latest sink {slowest})")
                if skew > budget[1]:
                    failures.append(f"{where}: {label} skew {skew:.1f} ps over {budget[1]:.0f} "
                                    f"(latest {slowest}, earliest {fastest})")
                if int(macros) == 0:
                    failures.append(f"{where}: {label} reaches no SRAM clock pin")
            elif kind == "annotation" and len(result) >= 3:
                failures += flat_setup.annotation_problems(result, where)
            elif kind == "slew" and len(result) == 3:
                say(TAG, f"{where}: slowest clock-pin transition {result[1]} ps at {result[2]}")
            elif kind == "slew_limit" and result[1:] == ["none"]:
                say(TAG, f"{where}: the SDC sets no set_max_transition -clock_path, so no clock-pin slew limit "
                         "is checked")
            elif kind == "slew_limit" and len(result) == 5:
                clocks, limit, worst, pin = result[1:]
                say(TAG, f"{where}: clock-pin transition of {clocks} up to {worst} ps at {pin}, limit {limit}")
                if float(worst) > float(limit):
                    failures.append(f"{where}: clock-pin transition {worst} ps at {pin} over the SDC's {limit}")
            elif result != ["done"]:
                failures.append(f"{where}: unread result {' '.join(result)}")
        if trees != 9:
            failures.append(f"{where}: {trees} trees measured, 9 expected (see {run['log']})")

    note = "" if parasitics else " (without parasitics: not a sign-off result)"
    if not parasitics:
        say(TAG, "measured without parasitics, since no SPEF was given")
    return flat_setup.finish(TAG, failures, note)


if __name__ == "__main__":
    sys.exit(flat_setup.main_guard(TAG, main))
