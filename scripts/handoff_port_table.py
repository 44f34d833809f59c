#!/usr/bin/env python3
# ==========================================================================
# handoff_port_table.py: hand-off port slacks beside sign-off's
# ==========================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_port_table.py SIGNOFF_RUN_DIR HANDOFF_CHECKS_DIR")
signoff_dir, checks_dir = sys.argv[1:]


def interface(port):
    for prefix in ("s_det", "m_res", "cfg"):
        if port.startswith(prefix + "_"):
            return prefix
    match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
    if match:
        return "scan_reg" if match.group(2) == "8" else "scan_core"
    return None


# Worst sign-off slack of each interface, direction and check
def signoff_slacks(mode, corner):
    slacks = {}
    with open(f"{signoff_dir}/timing/{mode}/{corner}/sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            side, value, end = fields[1], float(fields[4]), fields[5]
            start = fields[6] if len(fields) > 6 else ""
            if "/" not in start and interface(start):
                key = (interface(start), "input", side)
            elif "/" not in end and interface(end):
                key = (interface(end), "output", side)
            else:
                continue
            slacks[key] = min(slacks.get(key, float("inf")), value)
    return slacks


largest = 0.0
missing = 0
for mode in ("func", "shift"):
    for corner, role in (("ss_100C_1v60", "slow"), ("ff_n40C_1v95", "fast")):
        slacks = signoff_slacks(mode, corner)
        with open(f"{checks_dir}/ports_{mode}_{role}.txt") as table:
            for line in table:
                name, direction, side, value = line.split()
                value = float(value)
                reference = slacks.get((name, direction, side))
                if reference is None:
                    print(f"{mode:5} {corner:13} {name:9} {direction:6} {side:3} hand-off {value:8.3f} sign-off     none")
                    missing += 1
                    continue
                largest = max(largest, abs(value - reference))
                print(f"{mode:5} {corner:13} {name:9} {direction:6} {side:3} hand-off {value:8.3f} "
                      f"sign-off {reference:8.3f} difference {value - reference:+.3f}")
print(f"largest difference {largest:.3f} ns, {missing} rows without a sign-off figure")
sys.exit(1 if missing else 0)
