#!/usr/bin/env python3
# ==============================================================================
# eco2_wiring.py: stub removal and branch splicing in DEF
# ==============================================================================

import re
import sys

VIA_LAYERS = {
    "L1M1": ("li1", "met1"),
    "M1M2": ("met1", "met2"),
    "M2M3": ("met2", "met3"),
    "M3M4": ("met3", "met4"),
    "M4M5": ("met4", "met5"),
}
CUTS = {("li1", "met1"): "mcon", ("met1", "met2"): "via1", ("met2", "met3"): "via2",
        ("met3", "met4"): "via3", ("met4", "met5"): "via4"}


def fail(message):
    print(f"eco2_wiring: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF nets
# ------------------------------------------------------------------------------

def net_blocks(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    blocks = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?);", body, re.S):
        blocks[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return blocks


def split_block(block):
    """Connection text and routing statements of one net."""
    if "+ ROUTED" not in block:
        head = block.rstrip().rstrip(";").rstrip()
        return head, []
    head, routed = block.split("+ ROUTED", 1)
    routed = routed.rstrip().rstrip(";")
    statements = [part.strip() for part in re.split(r"\bNEW\b", routed) if part.strip()]
    return head.rstrip(), statements


def join_block(head, statements):
    if not statements:
        return head + " ;"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;"


def parse_statement(statement):
    """Layer, points, via name and patch of one routing statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    via = None
    patch = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            patch = True
            break
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE"):
            fail(f"unsupported routing word {token} in '{statement}'")
        else:
            via = token
            index += 1
    return layer, points, via, patch


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    fail(f"unknown via {name}")


def elements_of(statements):
    """Each statement as a set of nodes (layer, x, y), with its layers."""
    elements = []
    for statement in statements:
        layer, points, via, patch = parse_statement(statement)
        if via:
            bottom, top = via_layers(via)
            nodes = [(bottom, *points[0]), (top, *points[0])]
            layers = [CUTS[(bottom, top)], bottom, top]
        elif patch:
            nodes = [(layer, *points[0])]
            layers = [layer]
        else:
            nodes = [(layer, *point) for point in points]
            layers = [layer]
        elements.append({"text": statement, "nodes": nodes, "layers": layers,
                         "segment": None if via or patch else (layer, points)})
    return elements


def on_segment(node, segment):
    layer, points = segment
    if node[0] != layer or len(points) != 2:
        return False
    (x1, y1), (x2, y2) = points
    x, y = node[1], node[2]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def prune(statements, terminals):
    """Removes the statements that lead to no terminal pin of the net."""
    elements = elements_of(statements)
    nodes = {node for element in elements for node in element["nodes"]}
    for element in elements:
        if element["segment"]:
            extra = [node for node in nodes if node not in element["nodes"] and on_segment(node, element["segment"])]
            element["nodes"] = element["nodes"] + extra
    alive = list(elements)
    changed = True
    while changed:
        changed = False
        degree = {}
        for element in alive:
            for node in set(element["nodes"]):
                degree[node] = degree.get(node, 0) + 1
        kept = []
        for element in alive:
            anchored = sum(1 for node in set(element["nodes"])
                           if degree[node] > 1 or node in terminals)
            single = len(set(element["nodes"])) == 1
            if (single and anchored == 0) or (not single and anchored < 2):
                changed = True
            else:
                kept.append(element)
        alive = kept
    removed = [element for element in elements if element not in alive]
    return [element["text"] for element in alive], removed


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def read_pins(path):
    """Pin boxes by net: net -> {"kept": [...], "lost": [...]} of (x1, y1, x2, y2)."""
    boxes = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            net, pin, kind, x1, y1, x2, y2 = line.split()
            boxes.setdefault(net, {"kept": [], "lost": []})[kind].append((int(x1), int(y1), int(x2), int(y2)))
    return boxes


def inside(node, boxes):
    return any(x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for x1, y1, x2, y2 in boxes)


def command_prune(connect_def, pins_file, out_def, report):
    text = open(connect_def).read()
    blocks = net_blocks(text)
    pins = read_pins(pins_file)
    lines = ["# net  statements_before  removed  removed_by_layer"]
    edits = []
    for net, boxes in sorted(pins.items()):
        if net not in blocks:
            fail(f"net {net} is not in {connect_def}")
        begin, end, block = blocks[net]
        head, statements = split_block(block)
        terminals = {node for element in elements_of(statements) for node in element["nodes"]
                     if node[0] == "li1" and inside(node, boxes["kept"])}
        kept, removed = prune(statements, terminals)
        left = [node for element in elements_of(kept) for node in element["nodes"]
                if node[0] == "li1" and inside(node, boxes["lost"])]
        if left:
            fail(f"{net} still reaches a cut pin at {left[0]}")
        by_layer = {}
        for element in removed:
            for layer in element["layers"]:
                by_layer[layer] = by_layer.get(layer, 0) + 1
        held = [layer for layer in by_layer if layer in ("via3", "met4", "via4", "met5")]
        if held:
            fail(f"removing the stubs of {net} would change {', '.join(held)}")
        summary = " ".join(f"{layer}:{count}" for layer, count in sorted(by_layer.items())) or "-"
        lines.append(f"{net:40s} {len(statements):5d} {len(removed):5d}  {summary}")
        edits.append((begin, end, join_block(head, kept)))
    for begin, end, block in sorted(edits, reverse=True):
        text = text[:begin] + block + text[end:]
    open(out_def, "w").write(text)
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def canonical(statement):
    layer, points, via, patch = parse_statement(statement)
    rect = statement.split("RECT", 1)[1].strip() if patch else None
    return (layer, tuple(points), via, rect)


def covered(element, wiring):
    """Whether a base statement's shape is still drawn by the new wiring."""
    if element in wiring:
        return True
    layer, points, via, rect = element
    if via or rect or len(points) != 2:
        return False
    (x1, y1), (x2, y2) = points
    axis = 0 if y1 == y2 else 1
    fixed = y1 if axis == 0 else x1
    low, high = sorted((points[0][axis], points[1][axis]))
    spans = []
    for other in wiring:
        if other[0] != layer or other[2] or other[3] or len(other[1]) != 2:
            continue
        (u1, v1), (u2, v2) = other[1]
        if axis == 0 and v1 == v2 == fixed:
            spans.append(sorted((u1, u2)))
        elif axis == 1 and u1 == u2 == fixed:
            spans.append(sorted((v1, v2)))
    reach = low
    for start, end in sorted(spans):
        if start <= reach < end or start <= reach <= end and end > reach:
            reach = max(reach, end)
    return reach >= high


def held_layers(element):
    layer, points, via, rect = element
    layers = {layer}
    if via:
        bottom, top = via_layers(via)
        layers.update((CUTS[(bottom, top)], top))
    return layers & {"via3", "met4", "via4", "met5"}


def command_splice(pruned_def, routed_def, nets_file, out_def, report):
    text = open(pruned_def).read()
    blocks = net_blocks(text)
    routed = net_blocks(open(routed_def).read())
    nets = []
    with open(nets_file) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            nets.append((fields[0], fields[1].split(",")))
    lines = ["# net  kinds  base  routed  kept  removed  added  changed_layers"]
    edits = []
    for net, kinds in nets:
        if net not in blocks or net not in routed:
            fail(f"net {net} is missing from the pruned or the routed DEF")
        begin, end, block = blocks[net]
        head, statements = split_block(block)
        routed_head, wiring = split_block(routed[net][2])
        if "gained" in kinds and not wiring:
            fail(f"the router left {net} without wiring")
        base = [canonical(statement) for statement in statements]
        new = [canonical(statement) for statement in wiring]
        removed = [element for element in base if element not in new]
        added = [element for element in new if element not in base]
        if kinds == ["gained"]:
            moved = [element for element in removed if not covered(element, new)]
            if moved:
                fail(f"the base wiring of {net} moved at {moved[0]}")
        held = sorted({layer for element in removed + added for layer in held_layers(element)})
        if held:
            fail(f"the wiring of {net} changes on {', '.join(held)}")
        changed = set()
        for element in removed + added:
            changed.add(element[0])
            if element[2]:
                bottom, top = via_layers(element[2])
                changed.add(CUTS[(bottom, top)])
        lines.append(f"{net:40s} {','.join(kinds):16s} {len(base):4d} {len(new):4d} "
                     f"{len(base) - len(removed):4d} {len(removed):4d} {len(added):4d}  {' '.join(sorted(changed)) or '-'}")
        edits.append((begin, end, join_block(head, wiring)))
    for begin, end, block in sorted(edits, reverse=True):
        text = text[:begin] + block + text[end:]
    open(out_def, "w").write(text)
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "prune":
        command_prune(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        command_splice(*sys.argv[2:])
    else:
        print("usage: eco2_wiring.py prune CONNECT.def PINS.txt OUT.def REPORT\n"
              "       eco2_wiring.py splice PRUNED.def ROUTED.def NETS.txt OUT.def REPORT")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
