#!/usr/bin/env python3
# ==============================================================================
# gen_sine_table.py   Quarter sine table of rtl/sine_cosine.v
# ==============================================================================
"""Writes the 257-entry quarter table Q[n] = floor(2047 sin(pi n / 512) + 0.5)
into the generated region of rtl/sine_cosine.v. With --check it only reports
whether the region is up to date."""

import argparse
import math
import pathlib
import sys

ENTRIES = 257
WIDTH = 11
AMPLITUDE = 2047
PER_LINE = 8

BEGIN = "// BEGIN GENERATED TABLE"
END = "// END GENERATED TABLE"

TARGET = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sine_cosine.v"


def quarter_table():
    table = []
    for n in range(ENTRIES):
        exact = AMPLITUDE * math.sin(math.pi * n / 512)
        # A value this close to a half would round by floating-point error alone.
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise SystemExit(f"entry {n} lies too close to a rounding boundary")
        table.append(math.floor(exact + 0.5))
    if table[128] != 1447 or table[256] != AMPLITUDE:
        raise SystemExit("table does not match its check values")
    return table


def region(indent):
    table = quarter_table()
    lines = [
        f"{indent}{BEGIN}",
        f"{indent}// Written by scripts/gen_sine_table.py; edit the script, not these lines.",
        f"{indent}// Entry n sits at bits [{WIDTH}n +: {WIDTH}], so the last entry comes first.",
        f"{indent}localparam [{ENTRIES * WIDTH - 1}:0] QUARTER_TABLE = {{",
    ]
    values = [f"{WIDTH}'d{value:4d}" for value in reversed(table)]
    for start in range(0, ENTRIES, PER_LINE):
        chunk = ", ".join(values[start:start + PER_LINE])
        last = start + PER_LINE >= ENTRIES
        lines.append(f"{indent}  {chunk}{'' if last else ','}")
    lines.append(f"{indent}}};")
    lines.append(f"{indent}{END}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the file is out of date")
    parser.add_argument("--file", type=pathlib.Path, default=TARGET)
    arguments = parser.parse_args()

    old_lines = arguments.file.read_text().splitlines()
    starts = [n for n, line in enumerate(old_lines) if line.strip() == BEGIN]
    ends = [n for n, line in enumerate(old_lines) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SystemExit(f"{arguments.file}: needs exactly one generated region")
    indent = old_lines[starts[0]][: len(old_lines[starts[0]]) - len(old_lines[starts[0]].lstrip())]

    new_lines = old_lines[: starts[0]] + region(indent) + old_lines[ends[0] + 1:]
    if new_lines == old_lines:
        return 0
    if arguments.check:
        print(f"{arguments.file}: generated table is out of date", file=sys.stderr)
        return 1
    arguments.file.write_text("\n".join(new_lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
