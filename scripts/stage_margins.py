"""Margin table: routed setup slack on the worst endpoints against the placement and clock-tree estimates."""

import argparse
import os
import subprocess
import sys
import textwrap
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "stage_margins.tcl"

# Margins in fractions of the endpoint's clock period
MARGINS = {"place": 0.08, "cts": 0.04, "groute": 0.04}
STAGES = {
    "place": ("placement", "placement estimate", "ideal"),
    "cts": ("clock tree", "placement estimate", "propagated"),
    "groute": ("global route", "global-route estimate", "propagated"),
}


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
parser.add_argument("--groute", required=True, help="database after global routing")
parser.add_argument("--final", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="parasitics extracted from the routed database")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--endpoints", type=int, default=500)
parser.add_argument("--out", required=True, help="folder for the table and the logs")
parser.add_argument("--run", default="", help="name of the run, for the committed form")
parser.add_argument("--form", help="reStructuredText form of the result, default OUT/stage_margins.rst")
arguments = parser.parse_args()
databases = {"place": arguments.place, "cts": arguments.cts, "groute": arguments.groute}
for needed in (*databases.values(), arguments.final, arguments.spef, arguments.sdc):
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
for stage, database in databases.items():
    stage_file = output / f"slack_{stage}.tsv"
    slack_session(stage, database, {"SDC": arguments.sdc, "SLACK_OUT": str(stage_file),
                                    "ENDPOINT_LIST": str(endpoint_list)}, output / f"{stage}.log")
    estimates[stage] = {name: number(slack) for name, _, slack in
                        (line.split("\t") for line in stage_file.read_text().splitlines())}

# Table
# An endpoint without a clock (a path that only a max delay bounds) takes the shortest period for its margins.
periods = [number(period) for _, _, _, period in routed if number(period)]
shortest = min(periods) if periods else None
rows, unknown = [], []
misses = {stage: [] for stage in MARGINS}
differences = {stage: [] for stage in MARGINS}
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
        differences[stage].append(slack - estimate)
        shortfall = estimate - fraction * period - slack
        if shortfall > 0:
            misses[stage].append(shortfall)
        row += [f"{estimate:.3f}", f"{estimate - fraction * period:.3f}", "miss" if shortfall > 0 else "held"]
    rows.append(row)

table = output / "margin_table.tsv"
with open(table, "w") as out:
    out.write("endpoint\tperiod_ns\trouted_slack_ns"
              + "".join(f"\t{stage}_estimate_ns\t{stage}_bound_ns\t{stage}" for stage in MARGINS) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule])


# Committed form
clock_periods = {"clk_core": 7.5, "clk_mem": 10.0}
margin_rows = []
for stage, fraction in MARGINS.items():
    name, parasitics, clocks = STAGES[stage]
    margin_rows.append([name.capitalize(), Path(databases[stage]).name, parasitics, clocks, f"{100 * fraction:.0f}%"]
                       + [f"{fraction * period:.3f}" for period in clock_periods.values()])
result_rows = []
for stage, fraction in MARGINS.items():
    values = differences[stage]
    missed = len(misses[stage])
    result_rows.append([STAGES[stage][0].capitalize(), f"{100 * fraction:.0f}%", str(len(values)),
                        f"{sum(values) / len(values):+.3f}" if values else "-",
                        f"{min(values):+.3f}" if values else "-", str(len(values) - missed), str(missed),
                        "held" if values and not missed and len(values) == len(rows) else "missed"])
worst_rows = [[f"``{row[0]}``", row[2]] + [row[3 + 3 * index] for index in range(len(MARGINS))] for row in rows[:10]]

form = Path(arguments.form) if arguments.form else output / "stage_margins.rst"
form.parent.mkdir(parents=True, exist_ok=True)
run = arguments.run or "not named"
provenance = (f"Generated by scripts/stage_margins.py (make stage-margins) from run {run}, databases "
              f"{', '.join(str(path) for path in databases.values())} and {arguments.final}, with the parasitics "
              f"extracted from the last ({arguments.spef}, the kit's nominal rules) and the constraints "
              f"{arguments.sdc}, at the slow corner. Sign-off's slow corner takes 1.12 times the extracted "
              f"capacitance, so its routed slack is lower than the one here, which compares with the nominal "
              f"layer RC table of the estimates. Regenerate it with make reports RUN=NAME rather than edit it.")
derivation = ("Every stage times the design on its own estimate, and the flow works on that figure until "
              "routing gives the real one, so a stage's estimate is trusted only with a margin kept below it. "
              "At placement the clocks are ideal and the wires are placement estimates, so the margin must "
              "also cover the skew and latency that the clock tree will add, and it is 8% of the endpoint's "
              "clock period. After the clock tree the clock arrivals are real and only the wire estimate is "
              "left, so the margin is 4%, and global routing keeps that 4%. The margin in ns is the share "
              "times the period of the endpoint's clock (for example 0.08 x 7.5 ns = 0.600 ns at "
              "``clk_core``), and an endpoint that only a maximum delay bounds takes the shorter period.")
comparison = (f"The {len(rows)} endpoints with the worst routed setup slack are timed again on each stage's "
              "database. The difference is the routed slack less the stage's estimate, so a negative value "
              "means that the stage was optimistic. A stage holds when no endpoint's difference is below "
              "minus its margin.")
form.write_text("\n\n".join([
    "Stage margins\n=============",
    textwrap.fill(provenance, 88, break_on_hyphens=False),
    textwrap.fill(derivation, 88, break_on_hyphens=False),
    rst_table(["Stage", "Database", "Parasitics", "Clocks", "Margin", "clk_core (ns)", "clk_mem (ns)"],
              margin_rows),
    textwrap.fill(comparison, 88, break_on_hyphens=False),
    rst_table(["Stage", "Margin", "Endpoints", "Mean difference (ns)", "Worst difference (ns)", "Held", "Missed",
               "Result"], result_rows),
    "The ten worst routed endpoints, setup slack in ns:",
    rst_table(["Endpoint", "Routed"] + [STAGES[stage][0].capitalize() for stage in MARGINS], worst_rows),
    f"Result: {'FAIL' if unknown or any(misses.values()) else 'PASS'}.",
]) + "\n")


summary = ", ".join(
    f"{stage} margin {int(100 * fraction)}%: {len(misses[stage])} misses"
    + (f" (worst {max(misses[stage]) * 1000:.0f} ps beyond)" if misses[stage] else "")
    for stage, fraction in MARGINS.items())
worst = min(number(slack) for _, _, slack, _ in routed)
figures = f"{len(rows)} worst endpoints (routed slack from {worst:.3f} ns), {summary}, table {table}"
if unknown:
    fail(f"no estimate for {len(unknown)} endpoints, for example {unknown[0]}, {figures}")
if any(misses.values()):
    fail(figures)
print(f"stage_margins: PASS {figures}")
