#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

RECORD_FIELDS = ["file", "level", "kind", "mode", "corner", "stage", "database", "how"]
WORK_FOLDERS = {"logs", "check"}


def fail(text):
    print(f"handoff manifest: {text}", file=sys.stderr)
    sys.exit(1)


def modes(arguments):
    """Print each [[mode]] of a sign-off setting as: NAME SDC..."""
    settings = tomllib.loads(Path(arguments.toml).read_text())
    entries = settings.get("mode", [])
    if not entries:
        fail(f"{arguments.toml} has no [[mode]] entry")
    for entry in entries:
        # Sign-off also takes vars and corners per mode; the hand-off reads neither yet
        unknown = set(entry) - {"name", "sdc"}
        if unknown:
            fail(f"{arguments.toml}: mode {entry.get('name')} sets {', '.join(sorted(unknown))}, which the hand-off does not read")
        if not entry.get("name") or not entry.get("sdc"):
            fail(f"{arguments.toml}: a mode without a name or an sdc list")
        print(entry["name"], *entry["sdc"])


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit(folder):
    """The checkout's commit and whether its tracked files differ from it"""
    # Take no lock: the source checkout may be one to read only
    def git(*words):
        return subprocess.run(["git", "--no-optional-locks", "-C", str(folder), *words], capture_output=True, text=True)
    head = git("rev-parse", "HEAD")
    if head.returncode != 0:
        return {"folder": str(folder), "commit": None}
    changed = git("status", "--porcelain").stdout.split("\n")
    return {"folder": str(folder), "commit": head.stdout.strip(),
            "changed": sorted(line[3:] for line in changed if line.strip())}


def libraries(table):
    """LEVEL, what, corner and paths from the driver's table, as nested lists"""
    found = {}
    for number, line in enumerate(Path(table).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{table}:{number}: {len(fields)} fields, not 4")
        level, what, corner, paths = fields
        found.setdefault(level, {}).setdefault(what, {})[corner] = paths.split()
    return found


def write(arguments):
    out = Path(arguments.out)
    files = []
    for number, line in enumerate(Path(arguments.records).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != len(RECORD_FIELDS):
            fail(f"{arguments.records}:{number}: {len(fields)} fields, not {len(RECORD_FIELDS)}")
        record = dict(zip(RECORD_FIELDS, fields))
        path = out / record["file"]
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{record['file']} was not written")
        record["bytes"] = path.stat().st_size
        record["sha256"] = digest(path)
        files.append({key: value for key, value in record.items() if value != "-"})
    databases = {}
    for entry in arguments.database:
        level, path = entry.split("=", 1)
        databases[level] = {"file": path, "bytes": Path(path).stat().st_size, "sha256": digest(path)}
    manifest = {
        "written": datetime.datetime.now().astimezone().isoformat(timespec="seconds"),
        "build": arguments.build,
        "source": commit(arguments.source),
        "handoff": commit(arguments.project),
        "databases": databases,
        "libraries": libraries(arguments.libraries),
        "files": files,
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff: manifest.json names {len(files)} files, source commit {manifest['source']['commit']}")


def verify(arguments):
    """Check that every file the manifest names is there as written, and nothing else"""
    out = Path(arguments.out)
    manifest_file = out / "manifest.json"
    if not manifest_file.is_file():
        fail(f"no manifest in {out}")
    manifest = json.loads(manifest_file.read_text())
    problems = []
    named = set()
    for record in manifest.get("files", []):
        path = out / record["file"]
        named.add(record["file"])
        if not path.is_file():
            problems.append(f"{record['file']} is missing")
        elif path.stat().st_size != record["bytes"] or digest(path) != record["sha256"]:
            problems.append(f"{record['file']} differs from the manifest")
    for path in sorted(out.rglob("*")):
        relative = path.relative_to(out).as_posix()
        if path.is_file() and relative != "manifest.json" and relative.split("/")[0] not in WORK_FOLDERS \
                and relative not in named:
            problems.append(f"{relative} is not in the manifest")
    if not named:
        problems.append("the manifest names no file")
    for problem in problems:
        print(f"check-handoff: FAIL manifest: {problem}")
    if problems:
        sys.exit(1)
    print(f"check-handoff: manifest names {len(named)} files, each as written")


def views(arguments):
    """Print each timing model as: LEVEL MODE CORNER, LEFs and libraries, tab-separated"""
    manifest_file = Path(arguments.out) / "manifest.json"
    if not manifest_file.is_file():
        fail(f"no manifest in {arguments.out}")
    manifest = json.loads(manifest_file.read_text())
    found = 0
    for record in manifest["files"]:
        if record["kind"] != "liberty":
            continue
        level, corner = record["level"], record["corner"]
        libraries = manifest["libraries"][level]
        print(level, record["mode"], corner, " ".join(libraries["lefs"]["-"]), " ".join(libraries["libs"][corner]), sep="\t")
        found += 1
    if not found:
        fail(f"{manifest_file} names no timing model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("modes", help="list the modes of a sign-off setting")
    command.add_argument("toml")
    command.set_defaults(run=modes)
    command = commands.add_parser("write", help="write manifest.json from the records")
    command.add_argument("--out", required=True)
    command.add_argument("--records", required=True)
    command.add_argument("--libraries", required=True, help="table of the libraries and LEFs each level was read with")
    command.add_argument("--build", required=True)
    command.add_argument("--source", required=True, help="the checkout whose sign-off wrote the build folder")
    command.add_argument("--project", required=True, help="the checkout that wrote the hand-off")
    command.add_argument("--database", action="append", default=[], help="LEVEL=6_final.odb")
    command.set_defaults(run=write)
    command = commands.add_parser("views", help="list the timing models and what to read them with")
    command.add_argument("out")
    command.set_defaults(run=views)
    command = commands.add_parser("verify", help="check the files against manifest.json")
    command.add_argument("out")
    command.set_defaults(run=verify)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
