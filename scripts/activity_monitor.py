#!/usr/bin/env python3
# ==============================================================================
# activity_monitor.py   Activity monitor and clock gating survey report
# ==============================================================================

import argparse
import re
import sys

KINDS = ("unit", "bank", "port", "gate", "load", "select", "excess")
REFERENCES = ("load", "select")
ROOT = "fold_resolver_tb.dut"
CLOCK = ROOT + ".core_clk"
RESET = ROOT + ".core_reset_n"

# ------------------------------------------------------------------------------
# Estimate figures
# ------------------------------------------------------------------------------

FREQUENCY_HZ = 100e6

# CLK pin rise_power + fall_power at 0.1225 ns slew, tt_025C_1v80 Liberty
# (the CLK tables have no load axis and no when condition), in pJ per cycle.
FLOP_ENERGY_PJ = {
    "sdfrtp_1": 0.0181136 + 0.0292117,
    "sdfxtp_1": 0.0175663 + 0.0222719,
    "sedfxtp_1": 0.0222621 + 0.0270061,
}

# Clock tree power, sinks and their average duty at the release 1.2 sign-off
TREE_POWER_W = 9.96e-3
TREE_SINKS = 6435
TREE_SINK_DUTY = 0.70

# Half the tree energy per sink per cycle is taken to lie below a bank gate.
TREE_ENERGY_PJ = 0.5 * TREE_POWER_W / (TREE_SINKS * TREE_SINK_DUTY * FREQUENCY_HZ) * 1e12

# Macro clock pin energy per edge, by wrapper module. The typical Liberty
# charges it on the rising and on the falling edge of every clock cycle.
MACRO_ENERGY_PJ = {
    "sram_256x32": 9.59,
    "sram_512x32": 13.81,
}
MACRO_MODULE = {
    "u_header_a": "sram_256x32",
    "u_header_b": "sram_256x32",
    "u_snapshot0": "sram_512x32",
    "u_snapshot1": "sram_512x32",
    "u_snapshot2": "sram_512x32",
    "u_snapshot3": "sram_512x32",
}

# Bank rule
RULE_FLOPS = 16
RULE_RELATIVE_DUTY = 0.5
RULE_SAVING_MW = 0.1


class ListError(Exception):
    pass


# ------------------------------------------------------------------------------
# List file
# ------------------------------------------------------------------------------

class Item:
    def __init__(self, kind, name, unit, flops, cells, port_input, expression, line):
        self.kind = kind
        self.name = name
        self.unit = unit
        self.flops = flops
        self.cells = cells
        self.port_input = port_input
        self.expression = expression
        self.line = line

    @property
    def key(self):
        return (self.kind, self.unit, self.name)


def parse_cells(text, flops, where):
    if text == "-":
        return {}
    cells = {}
    for part in text.split(","):
        cell, _, count = part.partition(":")
        if cell not in FLOP_ENERGY_PJ:
            raise ListError(f"{where}: unknown flop type '{cell}'")
        if count and not count.isdigit():
            raise ListError(f"{where}: bad flop count in '{part}'")
        cells[cell] = cells.get(cell, 0) + (int(count) if count else flops)
    if sum(cells.values()) != flops:
        raise ListError(f"{where}: flop types add up to {sum(cells.values())}, not {flops}")
    return cells


def read_list(path):
    items = []
    seen = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")

    for number, text in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 6)
        if len(fields) < 7:
            raise ListError(f"{where}: expected kind, name, unit, flops, cells, input and expression")
        kind, name, unit, flops, cells, port_input, expression = fields

        if kind not in KINDS:
            raise ListError(f"{where}: unknown kind '{kind}'")
        if not re.fullmatch(r"[A-Za-z_][\w\[\].]*", unit) or not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise ListError(f"{where}: bad unit or item name")
        if kind == "bank" or (kind == "gate" and flops != "-"):
            if not flops.isdigit() or int(flops) == 0:
                raise ListError(f"{where}: a {kind} needs a flop count")
            flops = int(flops)
        elif flops != "-":
            raise ListError(f"{where}: a {kind} takes '-' for flops")
        else:
            flops = 0
        if kind == "bank" and cells == "-":
            raise ListError(f"{where}: a bank needs its flop types")
        cells = parse_cells(cells, flops, where)
        if port_input != "-" and not re.fullmatch(r"[A-Za-z_]\w*", port_input):
            raise ListError(f"{where}: bad input name '{port_input}'")
        if expression.count("(") != expression.count(")") or ";" in expression:
            raise ListError(f"{where}: unbalanced or unsafe expression")

        item = Item(kind, name, unit, flops, cells, port_input, expression, number)
        if item.key in seen:
            raise ListError(f"{where}: {kind} {unit} {name} listed twice")
        seen.add(item.key)
        items.append(item)

    units = {item.unit for item in items if item.kind == "unit"}
    for item in items:
        if item.kind == "bank" and item.unit not in units:
            raise ListError(f"{path}:{item.line}: bank {item.name} names unit {item.unit}, which has no unit line")
    if not items:
        raise ListError(f"{path}: no items")
    check_limits(items, units, path)
    return items


def check_limits(items, units, path):
    gates = {(item.unit, item.name) for item in items if item.kind == "gate"}
    references = {}
    for item in items:
        where = f"{path}:{item.line}"
        if item.kind in ("load", "select", "excess") and (item.unit, item.name) not in gates:
            raise ListError(f"{where}: {item.kind} line for {item.unit} {item.name}, which has no gate line")
        if item.kind in REFERENCES:
            if (item.unit, item.name) in references:
                raise ListError(f"{where}: gate {item.unit} {item.name} has a load and a select line")
            references[(item.unit, item.name)] = item
        if item.kind == "load" and item.unit not in units:
            raise ListError(f"{where}: load line for {item.unit} {item.name}, whose unit has no unit line")

    for item in items:
        where = f"{path}:{item.line}"
        if item.kind == "gate" and (item.unit, item.name) not in references:
            raise ListError(f"{where}: gate {item.unit} {item.name} has no load or select line")
        if item.kind == "excess" and references[(item.unit, item.name)].kind != "select":
            raise ListError(f"{where}: an excess is allowed only beside a select line")


# ------------------------------------------------------------------------------
# Monitor
# ------------------------------------------------------------------------------

def write_monitor(items, list_path, out_path):
    unit_index = {item.unit: index for index, item in enumerate(items) if item.kind == "unit"}
    gate_index = {(item.unit, item.name): index for index, item in enumerate(items) if item.kind == "gate"}
    rule = "// " + "=" * 78
    lines = [
        rule,
        f"// activity_monitor.sv   Activity counts for {list_path}",
        rule,
        "",
        "// Generated by scripts/activity_monitor.py from the list above. Do not edit.",
        "",
        "module activity_monitor;",
        "",
        "  // Samples",
    ]
    for index, item in enumerate(items):
        lines.append(f"  wire sample_{index} = {item.expression};")

    lines.append("")

    lines += [
        "  // Counts",
        "  bit              reset_seen = 1'b0;",
        "  longint unsigned total = 0;",
    ]
    for index, item in enumerate(items):
        lines.append(f"  longint unsigned high_{index} = 0;")
        if item.kind not in ("unit", "port"):
            lines.append(f"  longint unsigned open_{index} = 0;")
        if item.kind in REFERENCES:
            lines.append(f"  longint unsigned differ_{index} = 0;")

    lines += [
        "",
        f"  always @(posedge {CLOCK}) begin",
        f"    if ({RESET} !== 1'b1)",
        "      reset_seen <= 1'b1;",
        "    else if (reset_seen) begin",
        "      total <= total + 1;",
    ]
    for index, item in enumerate(items):
        lines.append(f"      if (sample_{index} === 1'b1) high_{index} <= high_{index} + 1;")
        if item.kind in ("unit", "port"):
            continue
        guard = f" && sample_{unit_index[item.unit]} === 1'b1" if item.unit in unit_index else ""
        lines.append(f"      if (sample_{index} === 1'b1{guard}) open_{index} <= open_{index} + 1;")
        if item.kind == "load":
            gate = gate_index[(item.unit, item.name)]
            lines.append(f"      if ((sample_{index} === 1'b1) != (sample_{gate} === 1'b1){guard})"
                         f" differ_{index} <= differ_{index} + 1;")
        elif item.kind == "select":
            gate = gate_index[(item.unit, item.name)]
            lines.append(f"      if (sample_{index} === 1'b1 && sample_{gate} !== 1'b1{guard})"
                         f" differ_{index} <= differ_{index} + 1;")
    lines += ["    end", "  end", ""]

    lines += ["  // Report", "  final begin", '    $display("ACTIVITY total %0d", total);']
    for index, item in enumerate(items):
        head = f"ACTIVITY {item.kind} {item.unit} {item.name}"
        if item.kind in ("bank", "gate"):
            lines.append(f'    $display("{head} {item.flops or "-"} %0d %0d", high_{index}, open_{index});')
        elif item.kind in REFERENCES:
            lines.append(f'    $display("{head} %0d %0d %0d", high_{index}, open_{index}, differ_{index});')
        elif item.kind == "excess":
            lines.append(f'    $display("{head} %0d %0d", high_{index}, open_{index});')
        else:
            lines.append(f'    $display("{head} %0d", high_{index});')
    lines += [f'    $display("ACTIVITY end {len(items)}");', "  end", "", "endmodule", ""]

    with open(out_path, "w") as out:
        out.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Run log
# ------------------------------------------------------------------------------

def read_log(items, log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        raise ListError(f"cannot read {log_path}: {error.strerror}")
    problems = []

    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdicts or verdicts[-1] != "PASS":
        problems.append("the bench did not end in BENCH PASS")
    figure = re.findall(r"^FIGURE pair_cycles (\d+)$", text, re.M)
    if len(figure) != 1:
        problems.append("no single FIGURE pair_cycles line")
    total = re.findall(r"^ACTIVITY total (\d+)$", text, re.M)
    if len(total) != 1 or int(total[0]) == 0:
        problems.append("no ACTIVITY total line, or no cycle counted")
    end = re.findall(r"^ACTIVITY end (\d+)$", text, re.M)
    if end != [str(len(items))]:
        problems.append(f"ACTIVITY end line missing or not {len(items)}")

    counts = {}
    for item in items:
        head = re.escape(f"ACTIVITY {item.kind} {item.unit} {item.name}")
        if item.kind in ("bank", "gate"):
            pattern = head + f" {item.flops or '-'}" + r" (\d+) (\d+)$"
        elif item.kind in REFERENCES:
            pattern = head + r" (\d+) (\d+) (\d+)$"
        elif item.kind == "excess":
            pattern = head + r" (\d+) (\d+)$"
        else:
            pattern = head + r" (\d+)$"
        found = re.findall("^" + pattern, text, re.M)
        if len(found) != 1:
            problems.append(f"{len(found)} lines for {item.kind} {item.unit} {item.name}")
            continue
        values = found[0] if isinstance(found[0], tuple) else (found[0],)
        counts[item.key] = [int(value) for value in values]

    if problems:
        raise ListError(f"{log_path}: " + "; ".join(problems))
    return int(total[0]), int(figure[0]), counts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(rows, right):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    out = []
    for row in rows:
        cells = [str(value).rjust(widths[i]) if i in right else str(value).ljust(widths[i])
                 for i, value in enumerate(row)]
        out.append("  " + "  ".join(cells).rstrip())
    return out


class Sections:
    def __init__(self, rule):
        self.rule = rule
        self.number = 0

    def title(self, text, numbered=True):
        if numbered:
            self.number += 1
            text = f"{self.number}. {text}"
        return [self.rule, text, self.rule, ""]


def bank_sections(items, counts, total, sections):
    out = sections.title("Units and banks")
    header = ["unit / bank", "flops", "raw", "e", "e/c", "input", "saving mW", "rule"]
    meeting = []
    outside = []
    saving_all = 0.0
    for unit in [item for item in items if item.kind == "unit"]:
        open_cycles = counts[unit.key][0]
        duty = open_cycles / total
        rows = [header, [unit.unit, "", "", f"c {duty:.3f}", "", "", "", ""]]
        for bank in [item for item in items if item.kind == "bank" and item.unit == unit.unit]:
            enabled, loaded = counts[bank.key]
            if enabled != loaded and bank.expression != "1'b1":
                outside.append((bank, enabled - loaded))
            raw = enabled / total
            load = loaded / total
            relative = loaded / open_cycles if open_cycles else 0.0
            energy = sum(count * FLOP_ENERGY_PJ[cell] for cell, count in bank.cells.items())
            energy += bank.flops * TREE_ENERGY_PJ
            saving = energy * 1e-12 * FREQUENCY_HZ * (duty - load) * 1e3
            saving_all += saving
            reasons = []
            if bank.flops < RULE_FLOPS:
                reasons.append("small")
            if relative >= RULE_RELATIVE_DUTY:
                reasons.append("busy")
            if saving < RULE_SAVING_MW:
                reasons.append("low")
            if bank.port_input != "-":
                reasons.append("input")
            verdict = "meets" if not reasons else "no: " + ",".join(reasons)
            if not reasons:
                meeting.append((bank, duty, load, relative, saving))
            rows.append([f"  {bank.name}", bank.flops, f"{raw:.3f}", f"{load:.3f}", f"{relative:.3f}",
                         bank.port_input, f"{saving:.3f}", verdict])
        out += table(rows, {1, 2, 3, 4, 6})
        out.append("")
    if outside:
        out.append("Banks whose enable is high while their unit gate is closed (enable 1 aside):")
        out += [f"  {bank.unit} {bank.name}: {cycles} cycles" for bank, cycles in outside]
    else:
        out.append("No bank with a load enable other than 1 has it high while its unit gate is closed.")
    out += [
        "",
        "Rule codes: small (under 16 flops), busy (e/c >= 0.5), low (saving under 0.1 mW),",
        "input (load enable follows a block input).",
        "",
    ]

    # Banks that meet the rule
    out += sections.title("Banks that meet the rule")
    if meeting:
        out.append("The banks below meet every part of the rule, largest saving first.")
        out.append("")
        rows = [["unit", "bank", "flops", "c", "e", "e/c", "saving mW"]]
        for bank, duty, load, relative, saving in sorted(meeting, key=lambda entry: -entry[4]):
            rows.append([bank.unit, bank.name, bank.flops, f"{duty:.3f}", f"{load:.3f}", f"{relative:.3f}",
                         f"{saving:.3f}"])
        out += table(rows, {2, 3, 4, 5, 6})
    else:
        out.append("No bank meets the rule.")
    meeting_total = sum(entry[4] for entry in meeting)
    out += [
        "",
        f"Banks meeting the rule: {len(meeting)}, {sum(entry[0].flops for entry in meeting)} flops,"
        f" saving {meeting_total:.3f} mW",
        f"All listed banks together: saving {saving_all:.3f} mW",
        "",
    ]
    return out, meeting_total


def unit_section(items, counts, total, sections):
    out = sections.title("Unit gates")
    out.append("Cycles in which each unit gate is open.")
    out.append("")
    rows = [["unit", "open", "c"]]
    for unit in [item for item in items if item.kind == "unit"]:
        open_cycles = counts[unit.key][0]
        rows.append([unit.unit, open_cycles, f"{open_cycles / total:.3f}"])
    out += table(rows, {1, 2})
    out.append("")
    return out


def port_section(items, counts, total, list_path, sections):
    macro_now = macro_gated = 0.0
    out = sections.title("Macro ports")
    out.append("Clock pin power of each port if its clock were gated by its select, P = 2 x E x f x duty (one charge per edge).")
    out.append("")
    rows = [["macro", "port", "module", "E pJ", "selected", "duty", "now mW", "gated mW", "saving mW"]]
    for port in [item for item in items if item.kind == "port"]:
        module = MACRO_MODULE.get(port.unit)
        if module is None:
            raise ListError(f"{list_path}:{port.line}: no macro size for {port.unit}")
        selected = counts[port.key][0]
        duty = selected / total
        energy = MACRO_ENERGY_PJ[module]
        now = 2 * energy * 1e-12 * FREQUENCY_HZ * 1e3
        gated = now * duty
        macro_now += now
        macro_gated += gated
        rows.append([port.unit, port.name, module, f"{energy:.2f}", selected, f"{duty:.3f}", f"{now:.3f}",
                     f"{gated:.3f}", f"{now - gated:.3f}"])
    rows.append(["total", "", "", "", "", "", f"{macro_now:.3f}", f"{macro_gated:.3f}",
                 f"{macro_now - macro_gated:.3f}"])
    out += table(rows, {3, 4, 5, 6, 7, 8})
    out.append("")
    return out, macro_now - macro_gated


def gate_limits(items, counts):
    results = []
    for gate in [item for item in items if item.kind == "gate"]:
        reference = next(item for item in items if item.kind in REFERENCES
                         and (item.unit, item.name) == (gate.unit, gate.name))
        open_cycles = counts[gate.key][1]
        _, counted, differ = counts[reference.key]
        excess = sum(counts[item.key][1] for item in items
                     if item.kind == "excess" and (item.unit, item.name) == (gate.unit, gate.name))
        problems = []
        if reference.kind == "load":
            basis = "loads"
            if open_cycles != counted:
                problems.append(f"open in {open_cycles} cycles against {counted} loads")
            if differ:
                problems.append(f"open and load disagree in {differ} cycles")
        else:
            basis = "selects"
            if open_cycles < counted:
                problems.append(f"open in {open_cycles} cycles, fewer than its {counted} selects")
            elif open_cycles > counted + excess:
                problems.append(f"open in {open_cycles} cycles, {open_cycles - counted - excess} over"
                                f" its {counted} selects and {excess} excess")
            if differ:
                problems.append(f"selected behind the closed gate in {differ} cycles")
        results.append((gate, basis, open_cycles, counted, excess, differ, "; ".join(problems)))
    return results


def gate_section(results, sections):
    out = sections.title("Clock gates and their limits")
    out += [
        "A gate under a unit gate is counted only while the unit gate is open, and so is its reference.",
        "A bank gate must be open in exactly the cycles in which its bank loads. A port gate must be",
        "open in every cycle in which its port is selected, and in at most its allowed excess of other",
        "cycles. Differ counts the cycles that break this cycle by cycle (a bank gate against its load,",
        "or a port selected behind its closed gate).",
        "",
    ]
    rows = [["unit", "gate", "flops", "open", "reference", "basis", "excess", "differ", "verdict"]]
    for gate, basis, open_cycles, counted, excess, differ, problem in results:
        rows.append([gate.unit, gate.name, gate.flops or "-", open_cycles, counted, basis, excess, differ,
                     "FAIL" if problem else "pass"])
    out += table(rows, {2, 3, 4, 6, 7})
    out.append("")
    broken = [entry for entry in results if entry[6]]
    if broken:
        out.append(f"Gate limits: {len(broken)} of {len(results)} gates broken")
        out += [f"  {gate.unit} {gate.name}: {problem}" for gate, *_, problem in broken]
    else:
        out.append(f"Gate limits: all {len(results)} gates within")
    out.append("")
    return out, broken


def write_report(items, log_path, list_path, target, out_path):
    total, pair_cycles, counts = read_log(items, log_path)
    rule = "=" * 100
    sections = Sections(rule)
    has_banks = any(item.kind == "bank" for item in items)
    has_ports = any(item.kind == "port" for item in items)
    out = [
        f"Generated by 'make {target}' with scripts/activity_monitor.py report. Do not edit.",
        f"List {list_path}, run log {log_path}.",
        "",
    ]
    out += sections.title("Clock activity of the workload (+test=workload +period_ns=10)", numbered=False)
    out += [
        f"Counted cycles (core_clk, after core reset): {total}",
        f"FIGURE pair_cycles {pair_cycles}, BENCH PASS",
        "",
    ]
    if has_banks:
        out += [
            "Estimate per bank: saving = N x (E_flop + E_tree) x f x (c - e), with",
            f"  f = {FREQUENCY_HZ / 1e6:.0f} MHz, c = unit gate duty, e = bank load duty (enable high while the unit gate",
            "  is open), both over all counted cycles.",
            "  E_flop, CLK pin rise + fall internal energy at 0.1225 ns slew (tt_025C_1v80):",
        ]
        for cell, energy in FLOP_ENERGY_PJ.items():
            out.append(f"    sky130_fd_sc_hd__{cell:<10} {energy * 1e3:7.2f} fJ")
        out += [
            f"  E_tree = 0.5 x {TREE_POWER_W * 1e3:.2f} mW / ({TREE_SINKS} sinks x {TREE_SINK_DUTY:.2f} x f)"
            f" = {TREE_ENERGY_PJ * 1e3:.2f} fJ",
            f"Rule: at least {RULE_FLOPS} flops, e/c < {RULE_RELATIVE_DUTY}, saving >= {RULE_SAVING_MW} mW,"
            " and no load enable that follows a block input.",
            "Raw is the enable duty over all cycles, including cycles with the unit gate closed.",
            "",
        ]

    meeting_total = macro_saving = 0.0
    if has_banks:
        lines, meeting_total = bank_sections(items, counts, total, sections)
        out += lines
    else:
        out += unit_section(items, counts, total, sections)
    if has_ports:
        lines, macro_saving = port_section(items, counts, total, list_path, sections)
        out += lines

    broken = []
    results = gate_limits(items, counts)
    if results:
        lines, broken = gate_section(results, sections)
        out += lines

    if has_banks or has_ports:
        out += sections.title("Totals", numbered=False)
        rows = [
            ["Banks meeting the rule", f"{meeting_total:.3f} mW"],
            ["Macro ports gated by their selects", f"{macro_saving:.3f} mW"],
            ["Sum", f"{meeting_total + macro_saving:.3f} mW"],
        ]
        out += table(rows, {1})
        out.append("")

    with open(out_path, "w") as report:
        report.write("\n".join(out))
    return broken


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor")
    monitor.add_argument("list")
    monitor.add_argument("output")
    report = commands.add_parser("report")
    report.add_argument("list")
    report.add_argument("log")
    report.add_argument("output")
    report.add_argument("--target", required=True)
    arguments = parser.parse_args()

    try:
        items = read_list(arguments.list)
        if arguments.command == "monitor":
            write_monitor(items, arguments.list, arguments.output)
        else:
            broken = write_report(items, arguments.log, arguments.list, arguments.target, arguments.output)
            for gate, *_, problem in broken:
                print(f"activity: limit broken at {gate.unit} {gate.name}: {problem}", file=sys.stderr)
            if broken:
                return 1
    except ListError as error:
        print(f"activity: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
