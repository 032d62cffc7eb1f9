#!/usr/bin/env python3
# ==============================================================================
# handoff.py
# Hand-off views of every level and their manifest
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "arq_link"
PARTITIONS = ("lane_decoder", "tx_engine")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Flat timing sessions of mk/checks.mk and the files each one leaves
FLAT_SESSIONS = [f"{TOP}/{mode}_{corner}" for mode in MODES for corner in ("slow", "fast")] + \
                [f"{part}/func_{corner}" for part in PARTITIONS for corner in ("slow", "fast")]
FLAT_FILES = ("summary.txt", "setup.rpt", "hold.rpt", "ports.csv")
FLAT_TABLES = ("budget_table.rst", "budget_table.csv")

# The kit has one set of extraction rules, which every timing corner reads.
EXTRACTION = "rcx_patterns.rules, one corner read at SS, TT and FF"


class Stale(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def timestamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%dT%H:%M:%SZ")


def checkout():
    def git(*arguments):
        return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()
    try:
        commit = git("rev-parse", "--short", "HEAD")
        changed = bool(git("status", "--porcelain", "--untracked-files=no"))
    except (OSError, subprocess.CalledProcessError):
        return {"commit": None, "changed": None}
    return {"commit": commit, "changed": changed}


# ------------------------------------------------------------------------------
# Provenance of the flow's files
# ------------------------------------------------------------------------------

def flow_stage(folder, stage, hash_name, log_name):
    """The stage, the hash of its inputs that make keeps, and when its log ended."""
    record = {"stage": stage}
    hash_file = folder / f".{hash_name}.sha"
    if hash_file.exists():
        record["inputs_sha256"] = hash_file.read_text().split()[0]
    log = folder / "logs" / log_name
    if log.exists():
        record["log"] = str(log)
        record["log_time"] = timestamp(log)
    return record


def require(path):
    if not path.is_file():
        raise Stale(f"missing {path}")
    return path


def not_older(path, source, action):
    if path.stat().st_mtime < source.stat().st_mtime:
        raise Stale(f"{path} is older than {source}; {action}")


# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

def sources(build, level, stages):
    """The flow's files of a level, each with the stage that made it."""
    folder = build / level
    stage = stages[level]
    final = flow_stage(folder, stage, stage, f"{stage}.log")
    stream = flow_stage(folder, f"{stage}.gds", stage, f"{stage}_gds.log")
    database = require(folder / f"{stage}.odb")
    gds = require(folder / f"{stage}.gds")
    not_older(gds, require(folder / f"{stage}.def"), f"stream {gds.name} again")
    if level == TOP:
        for part in PARTITIONS:
            not_older(gds, require(build / part / f"{stages[part]}.gds"), f"merge {gds.name} again")
    files = [
        (gds, f"{level}.gds", "gds", stream),
        (require(folder / f"{stage}.v"), f"{level}.v", "netlist", final),
        (require(folder / f"{stage}.spef"), f"{level}.spef", "spef", dict(final, extraction=EXTRACTION)),
    ]
    views = flow_stage(folder, "6_2_handoff", "handoff", "6_2_handoff_slow.log")
    if level in PARTITIONS:
        lef = require(folder / "handoff" / f"{level}.lef")
        not_older(lef, database, f"make handoff-{level}")
        files.append((lef, f"{level}.lef", "lef", views))
    for corner in CORNERS:
        lib = require(folder / "handoff" / f"{level}_{corner}.lib")
        not_older(lib, database, f"make handoff-{level}")
        files.append((lib, f"{level}_{corner}.lib", f"liberty_{corner}", views))
    return database, files


def run(command, environment, log):
    with open(log, "w") as file:
        result = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} failed, see {log}")
    return text


def derived(out, level, database, libraries, logs, commit):
    """Physical netlist, the top's abstract and the SDC of each mode."""
    environment = dict(os.environ)
    environment["HANDOFF_DB"] = str(database)
    environment["HANDOFF_PHYSICAL"] = str(out / f"{level}_physical.v")
    if level == TOP:
        environment["HANDOFF_LEF"] = str(out / f"{level}.lef")
    run(["openroad", "-no_init", "-exit", "scripts/handoff_netlist.tcl"], environment, logs / f"{level}_netlist.log")
    made = [(f"{level}_physical.v", "netlist_physical",
             {"stage": "handoff", "commit": commit, "tool": "openroad write_verilog -include_pwr_gnd",
              "from": str(database)})]
    if level == TOP:
        made.append((f"{level}.lef", "lef",
                     {"stage": "handoff", "commit": commit,
                      "tool": "openroad write_abstract_lef -bloat_occupied_layers", "from": str(database)}))

    for mode in MODES:
        environment = dict(os.environ)
        environment.update({
            "SIGNOFF_MODE": mode,
            "HANDOFF_LEVEL": level,
            "HANDOFF_NETLIST": str(out / f"{level}.v"),
            "HANDOFF_LIBS": " ".join(str(lib) for lib in libraries),
            "HANDOFF_SDC": str(out / f"{level}_{mode}.sdc"),
        })
        text = run(["sta", "-no_init", "-exit", "scripts/handoff_sdc.tcl"], environment, logs / f"{level}_{mode}_sdc.log")
        unmatched = [line for line in text.splitlines() if "not found" in line]
        if unmatched:
            raise RuntimeError(f"{level} {mode}: a constraint matches nothing ({unmatched[0]})")
        made.append((f"{level}_{mode}.sdc", f"sdc_{mode}",
                     {"stage": "handoff", "commit": commit, "tool": "sta write_sdc", "mode": mode,
                      "from": f"constraints/{level}.sdc"}))
    return made


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def entry(folder, name, kind, made_by):
    path = folder / name
    return {"file": name, "kind": kind, "sha256": sha256(path), "bytes": path.stat().st_size, "made_by": made_by}


def collect_flat(flat, out, commit):
    """Flat timing reports and the budget table, copied beside the views."""
    sources = []
    for session in FLAT_SESSIONS:
        level, run = session.split("/")
        for name in FLAT_FILES:
            sources.append((require(flat / level / run / name), f"{level}_{run}_{name}"))
    for name in FLAT_TABLES:
        sources.append((require(flat / name), name))
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    files = []
    for source, name in sources:
        shutil.copyfile(source, out / name)
        files.append(entry(out, name, "flat_timing", {"stage": "flat timing", "source": str(source),
                                                      "time": timestamp(source), "commit": commit}))
    return files


def write_manifest(out, levels, collected, flat=None):
    manifest = {"collected": collected, "levels": levels}
    if flat is not None:
        manifest["flat_timing"] = flat
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    return manifest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE", required=True)
    parser.add_argument("--flat", type=Path, required=True, help="output folder of make check-flat-timing")
    args = parser.parse_args()
    stages = dict(item.split("=", 1) for item in args.stage)

    collected = dict(checkout(), build=str(args.build))
    logs = args.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    levels = {}
    order = [level for level in (*PARTITIONS, TOP) if level in stages]
    try:
        for level in order:
            stage = stages[level]
            print(f"handoff {level} from {stage}")
            database, files = sources(args.build, level, stages)
            folder = args.out / level
            shutil.rmtree(folder, ignore_errors=True)
            folder.mkdir(parents=True)
            entries = []
            for source, name, kind, made_by in files:
                shutil.copyfile(source, folder / name)
                entries.append((name, kind, dict(made_by, source=str(source))))
            shutil.copyfile(f"constraints/{level}.sdc", folder / f"{level}.sdc")
            entries.append((f"{level}.sdc", "sdc_source",
                            {"stage": "source", "commit": collected["commit"], "source": f"constraints/{level}.sdc"}))
            # A partition's source SDC reads its port budgets from the file beside it.
            budgets = Path(f"constraints/{level}_budgets.tcl")
            if budgets.exists():
                shutil.copyfile(budgets, folder / budgets.name)
                entries.append((budgets.name, "sdc_source",
                                {"stage": "source", "commit": collected["commit"], "source": str(budgets)}))

            # The top's constraints are linked against the partitions' views as handed off.
            libraries = [args.out / part / f"{part}_slow.lib" for part in PARTITIONS] if level == TOP else []
            entries.extend(derived(folder, level, database, libraries, logs, collected["commit"]))
            levels[level] = {"stage": stage,
                             "files": [entry(folder, name, kind, made_by) for name, kind, made_by in entries]}
        flat = collect_flat(args.flat, args.out / "flat", collected["commit"])
    except (Stale, RuntimeError) as error:
        print(f"handoff: {error}")
        return 1

    collected["time"] = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    write_manifest(args.out, levels, collected, flat)
    count = sum(len(level["files"]) for level in levels.values())
    print(f"handoff: {count} files of {len(levels)} levels in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
