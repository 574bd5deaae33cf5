#!/usr/bin/env python3
"""Hand-off views read in fresh sessions"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = {"slow": ["max"], "typical": ["max", "min"], "fast": ["min"]}
KINDS = ["timing", "abstract", "database", "gds"]
TIME_LIMIT = 900


def cell_liberty(corner):
    files = os.environ.get(f"HANDOFF_LIBERTY_{corner}", "").split()
    if not files:
        sys.exit(f"HANDOFF_LIBERTY_{corner} names no cell Liberty")
    return files


def run_session(session, logs):
    label = session["label"]
    log = logs / (label.replace(" ", "_") + ".log")
    environment = dict(os.environ, **session["environment"])
    try:
        result = subprocess.run(session["command"], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace"), "time-out"
    except OSError as error:
        output, status = f"FAIL: {error}", "not started"
    log.write_text(output)
    return session, output, status, log


def judge(session, output, status, kit):
    # Every warning and error counts, except the kit's own Liberty warnings
    faults = []
    for line in output.splitlines():
        kit_warning = line.startswith("Warning") and kit in line
        if re.match(r"(Warning|Error)\b|\[(WARNING|ERROR)|FAIL", line) and not kit_warning:
            faults.append(line.strip())
    results = [line for line in output.splitlines() if line.startswith(session["result"])]
    if status != 0:
        faults.append(f"exit status {status}")
    if len(results) != session["results"]:
        faults.append(f"{len(results)} of {session['results']} result lines")
    if session.get("budget"):
        for line in results:
            slack = re.search(r"ports (-?[\d.]+) ps", line)
            if slack and float(slack.group(1)) < 0:
                faults.append(f"port budget missed: {line}")
    return faults, results


def timing_session(label, liberty, netlist, top, spef, sdc, bounds):
    return {
        "label": label,
        "command": ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "handoff_read.tcl")],
        "environment": {"READ_LABEL": label, "READ_LIBERTY": " ".join(map(str, liberty)),
                        "READ_NETLIST": str(netlist), "READ_TOP": top, "READ_SPEF": str(spef),
                        "READ_SDC": str(sdc), "READ_BOUNDS": " ".join(bounds)},
        "result": f"Timing {label} ",
        "results": len(bounds),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--partitions", nargs="+", default=[])
    parser.add_argument("--top", default="")
    parser.add_argument("--macro-liberty", nargs="*", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--kit", required=True, help="kit folder, whose Liberty warnings are its own")
    parser.add_argument("--budget", help="time this partition's budget SDC against --database")
    parser.add_argument("--database", type=Path, help="build folder with final.v and final.spef")
    parser.add_argument("--kinds", nargs="+", choices=KINDS, default=KINDS, help="sessions to run for each level")
    parser.add_argument("--router", help="program that reads the databases")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    macros = {}
    for entry in arguments.macro_liberty:
        level, path = entry.split("=", 1)
        macros.setdefault(level, []).append(path)
    folder = arguments.folder

    def liberty(level, corner):
        files = cell_liberty(corner) + macros.get(level, [])
        if level == arguments.top:
            files += [folder / part / f"{part}_{corner}.lib" for part in arguments.partitions]
        return files

    sessions = []
    if arguments.budget:
        # A partition's budget against the netlist and parasitics of one build folder
        level = arguments.budget
        if arguments.database is None:
            sys.exit("--budget needs --database")
        for corner in ("slow", "fast"):
            session = timing_session(f"{level} budget {corner}", liberty(level, corner),
                                     arguments.database / "final.v", level, arguments.database / "final.spef",
                                     folder / level / f"{level}_budget.sdc", CORNERS[corner])
            session["budget"] = True
            sessions.append(session)
    if "database" in arguments.kinds and arguments.levels and not arguments.router:
        sys.exit("--router is needed to read the databases")
    for level in arguments.levels:
        # Every SDC of the level at every corner, on the level's own netlist and parasitics
        files = list(arguments.modes) + (["budget"] if level in arguments.partitions else [])
        for name in files if "timing" in arguments.kinds else []:
            for corner, bounds in CORNERS.items():
                sessions.append(timing_session(f"{level} {name} {corner}", liberty(level, corner),
                                               folder / level / f"{level}.v", level, folder / level / f"{level}.spef",
                                               folder / level / f"{level}_{name}.sdc", bounds))

        # The abstract against the pins of each Liberty view
        if "abstract" in arguments.kinds:
            sessions.append({
                "label": f"{level} abstract",
                "command": ["openroad", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "handoff_lef.tcl")],
                "environment": {"READ_LEVEL": level, "READ_TECH_LEF": str(arguments.tech_lef),
                                "READ_LEF": str(folder / level / f"{level}.lef"),
                                "READ_LIBERTY": " ".join(str(folder / level / f"{level}_{corner}.lib")
                                                         for corner in CORNERS)},
                "result": f"Abstract {level}:",
                "results": 1,
            })

        # The database, whose schema only the router reads, against the outline of the abstract
        if "database" in arguments.kinds:
            sessions.append({
                "label": f"{level} database",
                "command": [arguments.router, "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "handoff_db.tcl")],
                "environment": {"READ_LEVEL": level, "READ_DB": str(folder / level / f"{level}.odb"),
                                "READ_LEF": str(folder / level / f"{level}.lef")},
                "result": f"Database {level}:",
                "results": 1,
            })

        # The GDS against the outline, and the top's partition cells against the partitions' own GDS
        if "gds" in arguments.kinds:
            partitions = arguments.partitions if level == arguments.top else []
            sessions.append({
                "label": f"{level} gds",
                "command": ["klayout", "-b", "-r", str(SCRIPTS / "handoff_gds.py")],
                "environment": {"READ_LEVEL": level, "READ_GDS": str(folder / level / f"{level}.gds"),
                                "READ_LEF": str(folder / level / f"{level}.lef"),
                                "READ_PARTITIONS": " ".join(f"{part}={folder / part / f'{part}.gds'}"
                                                            for part in partitions)},
                "result": f"GDS {level}:",
                "results": 1,
            })
    if not sessions:
        sys.exit("no session to run: give --levels or --budget")

    arguments.logs.mkdir(parents=True, exist_ok=True)
    print(f"Reading {folder} in {len(sessions)} sessions, {arguments.jobs} at a time")
    failed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for session, output, status, log in pool.map(lambda session: run_session(session, arguments.logs), sessions):
            faults, results = judge(session, output, status, arguments.kit)
            if faults:
                failed += 1
                print(f"FAIL {session['label']} ({log})")
                # Count a message repeated on many lines of a file once
                counts = {}
                for fault in faults:
                    message = re.sub(r" line \d+,", ",", fault)
                    counts[message] = counts.get(message, 0) + 1
                for message, count in list(counts.items())[:10]:
                    print(f"  {message}" + (f" ({count} lines)" if count > 1 else ""))
                if len(counts) > 10:
                    print(f"  and {len(counts) - 10} more")
            else:
                print(f"PASS {session['label']}: " + "; ".join(line[len(session["result"]):] for line in results))
    print(f"Sessions passed: {len(sessions) - failed} of {len(sessions)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
