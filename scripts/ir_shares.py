import argparse
import hashlib
import json
import os
import re
import sys

PARTITION = "txs_stream"
TOPS = ("txs_top", "txs_top_eco")

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="*", metavar="LEVEL=REPORT",
                    help=f"the sign-off report of {PARTITION} and of one revision of the top ({', '.join(TOPS)})")
parser.add_argument("--build", action="append", default=[], metavar="LEVEL=FOLDER",
                    help="a folder whose final.odb the level's report must have judged as it is now")
options = parser.parse_args()


def fail(text):
    print(f"FAIL  {'read':<20} {text}")
    sys.exit(1)


def pairs(arguments, what):
    result = {}
    for argument in arguments:
        level, _, path = argument.partition("=")
        if level not in (PARTITION,) + TOPS or not path:
            fail(f"unknown {what} {argument}, expected LEVEL={what.upper()} with LEVEL one of {PARTITION}, {', '.join(TOPS)}")
        result[level] = path
    return result


levels = pairs(options.reports, "report") or {PARTITION: "build/signoff/txs_stream/report.json",
                                               "txs_top": "build/signoff/txs_top/report.json"}
builds = pairs(options.build, "folder")
tops = [level for level in levels if level in TOPS]
if PARTITION not in levels or len(tops) != 1:
    fail(f"the reports are of {', '.join(levels)}; {PARTITION} and one revision of the top are needed")
for level in builds:
    if level not in levels:
        fail(f"a folder is given for {level}, which has no report")

# the chip's limit per rail; a test may tighten it, never loosen it
limit = min(3.0, float(os.environ.get("IR_LIMIT", 3.0)))


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hashed.update(block)
    return hashed.hexdigest()


# each rail's static drop in percent of the supply, as the full sign-off run of the level gives it
drops = {}
for level, path in levels.items():
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')!r}, not of {level}")
    if "ir" in report.get("not_run", []):
        fail(f"{path}: the run left out ir")

    # the report must have judged the database that the folder holds now
    judged = ""
    if level in builds:
        database = os.path.normpath(os.path.join(builds[level], "final.odb"))
        inputs = {os.path.normpath(name): value for name, value in report.get("inputs", {}).items()}
        if database not in inputs:
            fail(f"{path} judged no {database}; its databases: "
                 f"{', '.join(name for name in inputs if name.endswith('.odb')) or 'none'}")
        try:
            now = digest(database)
        except OSError as error:
            fail(f"{database}: {error}")
        if inputs[database] != now:
            fail(f"{path} judged another {database} than the one there now")
        judged = f", judged {database} as it is now"
    print(f"INFO  {'read ' + level:<20} {path} ({report.get('verdict')}){judged}")

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not figure:
            fail(f"{path}: no figure in {item.get('name')}: {item.get('text')!r}")
        rails[match.group(1)] = float(figure.group(1))
    if not rails:
        fail(f"{path}: no drop/RAIL items under checks.ir")
    drops[level] = rails

rails = sorted(set().union(*(rails.keys() for rails in drops.values())))
misses = 0
for rail in rails:
    missing = [level for level in drops if rail not in drops[level]]
    if missing:
        print(f"FAIL  {'ir ' + rail:<20} no figure for {' and '.join(missing)}")
        misses += 1
        continue
    total = sum(drops[level][rail] for level in drops)
    shares = ", ".join(f"{level} {drops[level][rail]:.3f}%" for level in drops)
    passed = total <= limit
    print(f"{'PASS' if passed else 'FAIL':<5} {'ir ' + rail:<20} {total:.3f}% ({shares}), at most {limit:g}%")
    misses += not passed

sys.exit(1 if misses else 0)
