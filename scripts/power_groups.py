#!/usr/bin/env python3
"""Power by group"""

import json
import math
import re
import sys
from pathlib import Path

GROUPS = ["clock network", "registers", "macros", "hold cells", "spare cells", "taps and fillers", "combinational"]


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def read_table(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            fail(f"{path} line {number} is not parsed: {line!r}")
        rows.append((number, fields))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def group_of(name, master, drives_clock):
    """The group of one instance, or None for a cell of no known kind."""
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fillers"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("clkbuf_") or master.startswith("ICG") or drives_clock:
        return "clock network"
    if master.startswith(("SDFH", "DFF")):
        return "registers"
    # Hold repair names its cells hold<N>, mostly HB4xp67 but some plain buffers too.
    if re.match(r"HB[1-4]xp67_", master) or name.startswith("hold"):
        return "hold cells"
    if re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master):
        return "combinational"
    return None


# Read the inputs
# Usage: power_groups.py SIGNOFF_FOLDER CELL_LIST
if len(sys.argv) != 3:
    fail("usage: power_groups.py SIGNOFF_FOLDER CELL_LIST")
folder, cell_list = Path(sys.argv[1]), Path(sys.argv[2])
power_file = folder / "power" / "instances.tsv"
power_rows = read_table(power_file, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
cell_rows = read_table(cell_list, ["instance", "master", "clock_driver"])
report = folder / "report.json"
if not report.is_file():
    fail(f"{report} is missing")
try:
    figures = json.loads(report.read_text())["figures"]
    signoff_total, signoff_macros = float(figures["power_mw"]), float(figures["macro_power_mw"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report} holds no power_mw and macro_power_mw figures ({error!r})")
print(f"power_groups: {len(power_rows)} instances in {power_file}, {len(cell_rows)} in {cell_list}")

cells = {}
for number, (name, master, drives_clock) in cell_rows:
    if drives_clock not in ("0", "1"):
        fail(f"{cell_list} line {number} is not parsed: clock_driver is {drives_clock!r}")
    if name in cells:
        fail(f"{cell_list} lists {name} twice")
    cells[name] = (master, drives_clock == "1")

# Classify each instance
# The timer's power is in watts. Each row's three parts must add up to its total, within the
# rounding of the timer's single-precision sums.
sums = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
counts = dict.fromkeys(GROUPS, 0)
seen = set()
for number, (name, master, *numbers) in power_rows:
    try:
        watts = [float(value) for value in numbers]
    except ValueError:
        fail(f"{power_file} line {number} is not parsed: {numbers}")
    if not all(math.isfinite(value) for value in watts):
        fail(f"{power_file} line {number} holds a power that is not a number: {numbers}")
    if abs(sum(watts[:3]) - watts[3]) > 1e-5 * sum(abs(value) for value in watts) + 1e-15:
        fail(f"{power_file} line {number}: internal, switching and leakage do not add up to the total")
    if name in seen:
        fail(f"{power_file} lists {name} twice")
    seen.add(name)
    if name not in cells:
        fail(f"{name} ({master}) cannot be classified: it is not in {cell_list}")
    if cells[name][0] != master:
        fail(f"{name} cannot be classified: it is {master} in {power_file} and {cells[name][0]} in {cell_list}")
    group = group_of(name, master, cells[name][1])
    if group is None:
        fail(f"{name} ({master}) cannot be classified: its master is of no known kind")
    counts[group] += 1
    sums[group] = [total + value for total, value in zip(sums[group], watts)]
if missing := sorted(cells.keys() - seen):
    fail(f"{len(missing)} instances of {cell_list} are not in {power_file}, among them {missing[0]}")

# Check the totals
file_total = math.fsum(float(fields[5]) for _, fields in power_rows)
group_total = math.fsum(parts[3] for parts in sums.values())
if file_total <= 0:
    fail(f"{power_file} adds up to {file_total} W")
if abs(group_total - file_total) > 1e-3 * file_total:
    fail(f"the groups add up to {group_total * 1e3:.4f} mW and {power_file} to {file_total * 1e3:.4f} mW")
if sums["taps and fillers"][3] != 0:
    fail(f"taps and fillers draw {sums['taps and fillers'][3] * 1e3:.3g} mW, so a cell with power is named as one")

# Print the table
print(f"power_groups: power by group, in mW, from {power_file}")
print(f"{'group':<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
for group in GROUPS + ["all"]:
    parts = [sum(column) for column in zip(*sums.values())] if group == "all" else sums[group]
    count = sum(counts.values()) if group == "all" else counts[group]
    print(f"{group:<18} {count:>7} {parts[0] * 1e3:>9.3f} {parts[1] * 1e3:>9.3f} {parts[2] * 1e3:>9.3f} "
          f"{parts[3] * 1e3:>9.3f} {100 * parts[3] / file_total:>6.1f}%")

# Compare with sign-off's figures
# Sign-off adds each macro's power.macro_mw to the timer's power after writing the table, so its
# power_mw is larger by that. Its power without the macros must equal the table's.
table_rest = (file_total - sums["macros"][3]) * 1e3
signoff_rest = signoff_total - signoff_macros
print(f"power_groups: sign-off's power_mw {signoff_total:.3f} mW, of which macros {signoff_macros:.3f} mW "
      f"({signoff_macros - sums['macros'][3] * 1e3:.3f} mW of them from power.macro_mw)")
if abs(table_rest - signoff_rest) > 1e-3 * signoff_total:
    fail(f"without the macros the table holds {table_rest:.3f} mW and sign-off {signoff_rest:.3f} mW")
print(f"power_groups: PASS {group_total * 1e3:.3f} mW in {len(GROUPS)} groups, "
      f"{table_rest:.3f} mW without the macros as in sign-off")
