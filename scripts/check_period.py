import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"period: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def same_ns(value, period_ns):
    return abs(value - period_ns) < 1e-9


parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--signoff", required=True)
arguments = parser.parse_args()

# LEVEL PERIOD
# The flow settings hold it in ps, as the functional SDC reads it.
found = re.findall(r"^export\s+RAST_CORE_PERIOD\s*:?=\s*(\S+)\s*$", read_text(arguments.settings), re.M)
if len(found) != 1:
    fail(f"{arguments.settings} sets RAST_CORE_PERIOD {len(found)} times, not once")
try:
    period_ps = int(found[0])
except ValueError:
    fail(f"{arguments.settings}: RAST_CORE_PERIOD {found[0]!r} is not a whole number of ps")
period_ns = period_ps / 1000.0
print(f"period: level {period_ps} ps in {arguments.settings}")

places = []
misses = []


def judge(place, value_ns):
    places.append(place)
    if value_ns is None or not same_ns(value_ns, period_ns):
        misses.append(f"{place} gives {value_ns} ns")


def plusarg_periods(runs, where):
    if not runs:
        fail(f"{where} has no bench runs")
    for number, run in enumerate(runs):
        given = re.findall(r"\+period_ns=(\S+)", run)
        if len(given) != 1:
            misses.append(f"{where} run {number} ({run!r}) gives +period_ns {len(given)} times")
            continue
        try:
            judge(f"{where} run {number}", float(given[0]))
        except ValueError:
            misses.append(f"{where} run {number} gives +period_ns={given[0]}")


# DESIGN DESCRIPTION
try:
    design = json.loads(read_text(arguments.design))
except ValueError as error:
    fail(f"{arguments.design}: {error}")
core_clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(core_clocks) != 1:
    fail(f"{arguments.design} names clk {len(core_clocks)} times among its clocks")
for key in ("period_ns", "target_ns"):
    judge(f"{arguments.design} clk {key}", core_clocks[0].get(key))
plusarg_periods(design.get("bench", {}).get("plusargs"), f"{arguments.design} bench")

# SIGN-OFF CONFIGURATION
# Entries of [vars] are expanded as sign-off expands them.
try:
    config = tomllib.loads(read_text(arguments.signoff))
except ValueError as error:
    fail(f"{arguments.signoff}: {error}")
variables = config.get("vars", {})


def expand(text):
    def lookup(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            fail(f"{arguments.signoff}: ${name} is not in [vars]")
        return expand(str(variables[name]))
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", lookup, text)


func_modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
if len(func_modes) != 1:
    fail(f"{arguments.signoff} has {len(func_modes)} func modes")
mode_period = func_modes[0].get("vars", {}).get("RAST_CORE_PERIOD")
if mode_period is None:
    fail(f"{arguments.signoff}: the func mode sets no RAST_CORE_PERIOD")
try:
    judge(f"{arguments.signoff} func RAST_CORE_PERIOD", int(expand(mode_period)) / 1000.0)
except ValueError:
    misses.append(f"{arguments.signoff} func RAST_CORE_PERIOD is {mode_period!r}")
extra_benches = config.get("extra_bench", [])
if not extra_benches:
    fail(f"{arguments.signoff} has no further bench")
for number, bench in enumerate(extra_benches):
    plusarg_periods([expand(run) for run in bench.get("plusargs", [])], f"{arguments.signoff} extra_bench {number}")

# VERDICT
for miss in misses:
    print(f"period: FAIL {miss}, not {period_ns:g}")
if misses:
    sys.exit(1)
print(f"period: PASS {len(places)} places give {period_ns:g} ns")
