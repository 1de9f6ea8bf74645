"""Inputs and sta runs shared by the flat timing and clock tree checks"""

import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("agg_lane", "newmarket_agg")
SIGNOFF_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}
ORFS_CORNER = {"slow": "WC", "typical": "TC", "fast": "BC"}
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)\w*_ASAP7_75t_\w+$")
MACRO_LIBS = ("fakeram7_64x21", "fakeregfile_128x64", "fakeram7_256x32")


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def default_netlist(level):
    return ROOT / "build" / "signoff" / level / "layout" / "final.v"


def default_spef(level):
    return str(ROOT / "build" / "signoff" / level / "parasitics" / "{corner}.spef")


def add_input_arguments(parser):
    parser.add_argument("--lane", default=str(default_netlist("agg_lane")),
                        help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=str(default_netlist("newmarket_agg")),
                        help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-spef", default=default_spef("agg_lane"),
                        help="lane SPEF, {corner} standing for SS, TT or FF; 'none' times without parasitics")
    parser.add_argument("--top-spef", default=default_spef("newmarket_agg"),
                        help="top SPEF, {corner} standing for SS, TT or FF; 'none' times without parasitics")
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints"), help="folder of the mode constraints")
    parser.add_argument("--modes", default="hs,ls,shift")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, 4 at most")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--work", required=True, help="build folder")


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path)


def netlist_of(path, work, name, tag):
    """Return a Verilog netlist, written from the database if given one"""
    path = require_file(path, f"{name} netlist or database")
    if path.suffix != ".odb":
        return path
    netlist = Path(work).resolve() / f"{name}.v"
    netlist.unlink(missing_ok=True)
    script = Path(work) / f"{name}_write_verilog.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist}\n")
    say(tag, f"writing the {name} netlist from {path}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write {netlist}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


def flavours_in(netlists):
    """Threshold flavours of the kit's cells named in the netlists"""
    found = set()
    pattern = re.compile(r"^\s*\w+_ASAP7_75t_(SL|L|R)\s")
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                match = pattern.match(line)
                if match:
                    found.add(FLAVOURS[match.group(1)])
    if not found:
        raise CheckError("no ASAP7 cell found in the netlists")
    return sorted(found)


def liberty_files(corner, flavours, netlists):
    """The platform's Liberty list for the corner, as ORFS names it, and the SRAMs'"""
    variable = f"{ORFS_CORNER[corner]}_NLDM_LIB_FILES"
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    command = ["make", "--no-print-directory", "-s", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/agg_lane/config.mk",
               f"WORK_HOME={ROOT}/build/scripts/orfs_print",
               f"ASAP7_USE_VT={' '.join(flavours)}", f"print-{variable}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=flow_home)
    match = re.search(rf"^{variable}: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise CheckError(f"ORFS did not give {variable}:\n{result.stdout[-1000:]}{result.stderr[-1000:]}")
    files = match.group(1).split()
    used = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        used.update(name for name in MACRO_LIBS if re.search(rf"^\s*{name}\s", text, re.M))
    files += [f"{flow_home}/platforms/asap7/lib/NLDM/{name}.lib" for name in sorted(used)]
    for file in files:
        require_file(file, "Liberty file")
    return files


def spef_for(pattern, corner, what):
    if pattern == "none":
        return ""
    return str(require_file(pattern.replace("{corner}", SIGNOFF_CORNER[corner]), f"{what} SPEF"))


def prepare(arguments, tag):
    """Resolve netlists, SPEFs and Liberty for every corner"""
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lane = netlist_of(arguments.lane, work, "agg_lane", tag)
    top = netlist_of(arguments.top, work, "newmarket_agg", tag)
    say(tag, f"lane netlist {lane}")
    say(tag, f"top netlist {top}")
    flavours = flavours_in([lane, top])
    say(tag, f"cell flavours {' '.join(flavours)}")
    corners = {}
    for corner in arguments.corners.split(","):
        if corner not in ORFS_CORNER:
            raise CheckError(f"unknown corner {corner}")
        libraries = liberty_files(corner, flavours, [lane, top])
        lane_spef = spef_for(arguments.lane_spef, corner, "lane")
        top_spef = spef_for(arguments.top_spef, corner, "top")
        if bool(lane_spef) != bool(top_spef):
            raise CheckError("give SPEF for both levels or for neither")
        corners[corner] = {"libs": libraries, "lane_spef": lane_spef, "top_spef": top_spef}
        say(tag, f"{corner}: {len(libraries)} Liberty files, "
                 + (f"SPEF {lane_spef} and {top_spef}" if lane_spef else "no parasitics"))
    constraints = {}
    for mode in arguments.modes.split(","):
        constraints[mode] = require_file(Path(arguments.sdc_dir).resolve() / f"newmarket_agg_{mode}.sdc",
                                         "mode constraints")
    return {"lane": lane, "top": top, "corners": corners, "constraints": constraints, "work": work}


def check_log(text, run):
    """Problems in an sta log that void its results"""
    problems = []
    strangers = []
    for line in text.splitlines():
        if line.startswith("Error") or "Segmentation fault" in line:
            problems.append(f"{run}: {line}")
        match = re.search(r"module (\S+) not found\. Creating black box", line)
        if match and not PHYSICAL_ONLY.match(match.group(1)):
            problems.append(f"{run}: black box for {match.group(1)}")
        if re.search(r"Warning.*\.spef line \d+, .* not found", line):
            strangers.append(line)
    if strangers:
        problems.append(f"{run}: the SPEF names {len(strangers)} nets or pins that the netlist lacks "
                        f"(first: {strangers[0]})")
    return problems


def run_logged(command, log, environment, timeout, prefix, folder=ROOT):
    """Run a tool into a log, passing on its progress lines; 'timeout' if killed"""
    with open(log, "w") as output, \
            subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             env=environment, cwd=folder) as process:
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            if line.startswith(prefix + ":"):
                print(line, end="", flush=True)
        process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    return "timeout" if expired else process.returncode


def run_sta(script, setup, mode, corner, tag, extra_env, timeout):
    """Run one sta session and return its RESULT lines and log"""
    work = setup["work"]
    log = work / f"{mode}_{corner}.log"
    inputs = setup["corners"][corner]
    environment = dict(os.environ)
    environment.update({
        "FLAT_TAG": f"{tag} {mode} {corner}",
        "FLAT_ROOT": str(ROOT),
        "FLAT_LIBS": " ".join(inputs["libs"]),
        "FLAT_LANE_NETLIST": str(setup["lane"]),
        "FLAT_TOP_NETLIST": str(setup["top"]),
        "FLAT_LANE_SPEF": inputs["lane_spef"],
        "FLAT_TOP_SPEF": inputs["top_spef"],
        "FLAT_SDC": str(setup["constraints"][mode]),
        "FLAT_MODE": mode,
    })
    environment.update(extra_env)
    start = time.time()
    status = run_logged(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / script)],
                        log, environment, timeout, environment["FLAT_TAG"])
    text = log.read_text()
    problems = check_log(text, f"{mode} {corner}")
    if status == "timeout":
        problems.append(f"{mode} {corner}: timed out after {timeout} s")
    elif status != 0:
        problems.append(f"{mode} {corner}: sta exited with {status}")
    results = [line.split()[1:] for line in text.splitlines() if line.startswith("RESULT ")]
    if not any(result == ["done"] for result in results):
        problems.append(f"{mode} {corner}: the run did not finish (see {log})")
    say(tag, f"{mode} {corner}: finished in {time.time() - start:.0f} s, log {log}")
    return {"mode": mode, "corner": corner, "results": results, "problems": problems, "log": log}


def annotation_problems(result, where):
    """Loaded nets without parasitics, in full or in part"""
    unannotated, partial = int(result[1]), int(result[2])
    problems = []
    if unannotated:
        problems.append(f"{where}: {unannotated} drivers of loaded nets have no parasitics "
                        f"(first {' '.join(result[3:])})")
    if partial:
        problems.append(f"{where}: {partial} drivers have parasitics for part of their net only")
    return problems


def run_all(script, setup, modes, corners, tag, extra_env, jobs, timeout):
    runs = [(mode, corner) for mode in modes for corner in corners]
    jobs = max(1, min(jobs, 4))
    say(tag, f"running {len(runs)} sta sessions, {jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_sta, script, setup, mode, corner, tag, extra_env, timeout)
                   for mode, corner in runs]
        return [future.result() for future in futures]


def finish(tag, failures, note=""):
    if failures:
        for failure in failures[:40]:
            say(tag, f"FAIL {failure}")
        if len(failures) > 40:
            say(tag, f"FAIL and {len(failures) - 40} more problems")
        say(tag, f"FAIL ({len(failures)} problems){note}")
        return 1
    say(tag, f"PASS{note}")
    return 0


def main_guard(tag, body):
    try:
        return body()
    except CheckError as error:
        return finish(tag, [str(error)])
    except subprocess.TimeoutExpired as error:
        return finish(tag, [f"timed out: {error}"])
    except Exception as error:  # a crash is a failure, never a pass
        return finish(tag, [f"crashed: {type(error).__name__}: {error}"])


if __name__ == "__main__":
    sys.exit("flat_setup.py is a module of flat_timing.py and clock_tree.py")
