"""Margin table: routed setup slack on the worst endpoints against the placement and clock-tree estimates."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "stage_margins.tcl"

# Margins in fractions of the endpoint's clock period
MARGINS = {"place": 0.08, "cts": 0.04}


def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(1)


def slack_session(stage, database, settings, log):
    environment = dict(os.environ, STAGE=stage, ODB_IN=str(database), **settings)
    command = ["openroad", "-no_init", "-exit", "-threads", os.environ.get("THREADS", "2"), "-log", str(log), str(SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"the {stage} session ran over an hour, see {log}")
    if result.returncode != 0:
        fail(f"the {stage} session stopped with exit code {result.returncode}, see {log}")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


parser = argparse.ArgumentParser()
parser.add_argument("--place", required=True, help="placed database")
parser.add_argument("--cts", required=True, help="database after the clock tree")
parser.add_argument("--final", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="parasitics extracted from the routed database")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--endpoints", type=int, default=500)
parser.add_argument("--out", required=True, help="folder for the table and the logs")
arguments = parser.parse_args()
for needed in (arguments.place, arguments.cts, arguments.final, arguments.spef, arguments.sdc):
    if not Path(needed).is_file():
        fail(f"{needed} is missing")
output = Path(arguments.out)
output.mkdir(parents=True, exist_ok=True)

# Routed slack first, since it picks the endpoints
routed_file = output / "slack_route.tsv"
slack_session("route", arguments.final, {"SPEF": arguments.spef, "SDC": arguments.sdc, "SLACK_OUT": str(routed_file),
                                         "ENDPOINTS": str(arguments.endpoints)}, output / "route.log")
routed = [line.split("\t") for line in routed_file.read_text().splitlines()]
if len(routed) < arguments.endpoints:
    fail(f"the routed database has {len(routed)} timed endpoints, fewer than {arguments.endpoints}")
endpoint_list = output / "endpoints.tsv"
endpoint_list.write_text("".join(f"{name}\t{kind}\n" for name, kind, _, _ in routed))

estimates = {}
for stage, database in (("place", arguments.place), ("cts", arguments.cts)):
    stage_file = output / f"slack_{stage}.tsv"
    slack_session(stage, database, {"SDC": arguments.sdc, "SLACK_OUT": str(stage_file),
                                    "ENDPOINT_LIST": str(endpoint_list)}, output / f"{stage}.log")
    estimates[stage] = {name: number(slack) for name, _, slack in
                        (line.split("\t") for line in stage_file.read_text().splitlines())}

# Table
# An endpoint without a clock (a path that only a max delay bounds) takes the shortest period for its margins.
periods = [number(period) for _, _, _, period in routed if number(period)]
shortest = min(periods) if periods else None
rows, misses, unknown = [], {"place": [], "cts": []}, []
for name, kind, slack, period in routed:
    slack = number(slack)
    period = number(period) or shortest
    row = [name, f"{period:.3f}", f"{slack:.3f}"]
    for stage, fraction in MARGINS.items():
        estimate = estimates[stage].get(name)
        if estimate is None or slack is None:
            unknown.append(f"{name} ({stage})")
            row += ["-", "-", "no estimate"]
            continue
        shortfall = estimate - fraction * period - slack
        if shortfall > 0:
            misses[stage].append(shortfall)
        row += [f"{estimate:.3f}", f"{estimate - fraction * period:.3f}", "miss" if shortfall > 0 else "held"]
    rows.append(row)

table = output / "margin_table.tsv"
with open(table, "w") as out:
    out.write("endpoint\tperiod_ns\trouted_slack_ns\tplace_estimate_ns\tplace_bound_ns\tplace\t"
              "cts_estimate_ns\tcts_bound_ns\tcts\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

summary = ", ".join(
    f"{stage} margin {int(100 * fraction)}%: {len(misses[stage])} misses"
    + (f" (worst {max(misses[stage]) * 1000:.0f} ps beyond)" if misses[stage] else "")
    for stage, fraction in MARGINS.items())
worst = min(number(slack) for _, _, slack, _ in routed)
figures = f"{len(rows)} worst endpoints (routed slack from {worst:.3f} ns), {summary}, table {table}"
if unknown:
    fail(f"no estimate for {len(unknown)} endpoints, for example {unknown[0]}, {figures}")
if misses["place"] or misses["cts"]:
    fail(figures)
print(f"stage_margins: PASS {figures}")
