import json
import os
import re
import sys

levels = {"txs_stream": "build/signoff/txs_stream/report.json", "txs_top": "build/signoff/txs_top/report.json"}
for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    if level not in levels or not path:
        sys.exit(f"unknown argument {argument}, expected LEVEL=REPORT with LEVEL one of {', '.join(levels)}")
    levels[level] = path

# the chip's limit per rail; a test may tighten it, never loosen it
limit = min(3.0, float(os.environ.get("IR_LIMIT", 3.0)))


def fail(text):
    print(f"FAIL  {'read':<20} {text}")
    sys.exit(1)


# each rail's static drop in percent of the supply, as the full sign-off run of the level gives it
drops = {}
for level, path in levels.items():
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if "ir" in report.get("not_run", []):
        fail(f"{path}: the run left out ir")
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
