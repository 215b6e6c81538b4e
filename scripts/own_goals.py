import argparse
import csv
import sys


def fail(message):
    print(f"own goals: FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0][:len(columns)] != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    return rows[1:]


parser = argparse.ArgumentParser()
parser.add_argument("--goals", required=True)
parser.add_argument("--figures", required=True)
arguments = parser.parse_args()

# FIGURES
figures = {}
with open(arguments.figures) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            fail(f"{arguments.figures} line {number} has no value")
        figures[fields[0]] = fields[1]

# GOALS
missed = 0
for row in read_table(arguments.goals, ["figure", "bound", "value", "reason"]):
    if len(row) != 4 or row[1] not in ("min", "max"):
        fail(f"{arguments.goals}: unreadable goal {row}")
    name, bound, limit = row[0], row[1], float(row[2])
    if name not in figures:
        fail(f"{name} is not among the figures of {arguments.figures}")
    try:
        value = float(figures[name])
    except ValueError:
        fail(f"{name} has no number: {figures[name]}")
    met = value <= limit if bound == "max" else value >= limit
    print(f"{'pass' if met else 'FAIL'}  {name}  {value:g} ({bound} {limit:g})")
    missed += not met

print(f"own goals: {'PASS' if not missed else f'FAIL ({missed} missed)'}")
sys.exit(1 if missed else 0)
