# ============================================================================
# gen_spare_kinds.py: spare cell kinds against the synthesized netlist
# ============================================================================

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
TOP_FUNCTIONS = 20

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
DRIVE = re.compile(r"^(.+)_\d+$")

# Scan flops are swapped in at the floorplan, so the netlist holds the flop
# that each one replaces (dfrtp for sdfrtp, edfxtp for sedfxtp).
SCAN_FLOP = re.compile(r"^s(e?df\w*)$")
FLOP = re.compile(r"^s?e?df")
ADDERS = {"fa": "full adder", "fah": "full adder", "fahcin": "full adder", "fahcon": "full adder",
          "ha": "half adder"}
CLOCK_CELLS = re.compile(r"^(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)")


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def function_of(cell, where):
    if not cell.startswith(PREFIX):
        fail(f"{where}: cell {cell} is not a {PREFIX} cell")
    match = DRIVE.match(cell[len(PREFIX):])
    if not match:
        fail(f"{where}: cell {cell} has no drive suffix")
    return match.group(1)


def count_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, not one flat module")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{path}: the netlist ends before endmodule")
    functions = {}
    others = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        if cell.startswith(PREFIX):
            function = function_of(cell, path)
            functions[function] = functions.get(function, 0) + 1
        else:
            others[cell] = others.get(cell, 0) + 1
    if not functions:
        fail(f"{path}: no {PREFIX} cells")
    return modules[0], functions, others


def read_plan(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+spare_contents\s+\{([^{}]*)\}", text, re.M)
    if not match:
        fail(f"{path}: no list spare_contents")
    items = match.group(1).split()
    if not items or len(items) % 3:
        fail(f"{path}: spare_contents holds {len(items)} words, not triples of suffix, cell and kind")
    contents = []
    for index in range(0, len(items), 3):
        suffix, cell, kind = items[index:index + 3]
        if not re.fullmatch(r"[a-z]+[0-9]*", suffix) or not re.fullmatch(r"[a-z0-9_]+", kind):
            fail(f"{path}: unreadable entry '{suffix} {cell} {kind}' in spare_contents")
        contents.append((suffix, cell, function_of(cell, path), kind))
    suffixes = [entry[0] for entry in contents]
    if len(set(suffixes)) != len(suffixes):
        fail(f"{path}: a suffix stands twice in spare_contents")
    return contents


def read_sizes(path, cells):
    with open(path) as handle:
        text = handle.read()
    sizes = {}
    for cell in cells:
        block = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^END\s+" + re.escape(cell) + r"\s*$",
                          text, re.M | re.S)
        if not block:
            fail(f"{path}: no MACRO {cell}")
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
        if not size:
            fail(f"{path}: MACRO {cell} has no SIZE")
        sizes[cell] = (float(size.group(1)), float(size.group(2)))
    heights = {height for _, height in sizes.values()}
    if len(heights) != 1:
        fail(f"{path}: the cluster's cells are of {len(heights)} heights, not one row")
    return sizes, heights.pop()


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def derive(functions, contents, sizes, row_height):
    total = sum(functions.values())
    ranked = sorted(functions.items(), key=lambda item: (-item[1], item[0]))
    rank = {function: index + 1 for index, (function, _) in enumerate(ranked)}
    gates = [function for function, _ in ranked if not not_a_gate(function)]
    gate_rank = {function: index + 1 for index, function in enumerate(gates)}

    kinds = []
    for suffix, cell, function, kind in contents:
        scan = SCAN_FLOP.match(function)
        in_netlist = scan.group(1) if scan else function
        if in_netlist not in functions:
            fail(f"kind {kind} ({cell}) has no function {in_netlist} in the netlist")
        kinds.append((suffix, cell, function, kind, in_netlist))

    per_function = {}
    for suffix, cell, function, kind, in_netlist in kinds:
        entry = per_function.setdefault((cell, in_netlist), {"kinds": [], "count": 0})
        entry["count"] += 1
        if kind not in entry["kinds"]:
            entry["kinds"].append(kind)
    width = sum(sizes[cell][0] for _, cell, *_ in kinds)
    return {"total": total, "ranked": ranked, "rank": rank, "gate_rank": gate_rank,
            "kinds": kinds, "per_function": per_function, "sizes": sizes, "width": width,
            "row_height": row_height, "area": width * row_height}


def not_a_gate(function):
    if FLOP.match(function):
        return "flop"
    if function in ADDERS:
        return ADDERS[function]
    if CLOCK_CELLS.match(function):
        return "clock cell"
    return ""


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def grid(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > 84:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def share(count, total):
    return f"{100.0 * count / total:.2f}%"


def document(figures, module, others, netlist_path, plan_path, lef_path, command, also):
    total = figures["total"]
    rank = figures["rank"]
    gate_rank = figures["gate_rank"]
    chosen = {}
    for (cell, in_netlist), entry in figures["per_function"].items():
        chosen.setdefault(in_netlist, []).append(f"{entry['count']} ``{cell[len(PREFIX):]}``")

    out = ["..", "   " + "=" * 75, "   spare_kinds.rst: spare cell kinds against the synthesized netlist",
           "   " + "=" * 75, ""]
    macros = " and ".join(f"{count} ``{cell}``" for cell, count in sorted(others.items()))
    out += paragraph(f"The tables below are generated by ``{command}``, which runs "
                     f"``doc/gen_spare_kinds.py`` on the synthesized netlist ``{netlist_path}`` "
                     f"(module ``{module}``), on the cluster contents ``spare_contents`` of "
                     f"``{plan_path}`` and on the cell LEF ``{os.path.basename(lef_path)}``. A cell's "
                     f"function is its name without the prefix ``{PREFIX}`` and without its drive "
                     f"suffix. The netlist holds {total:,} cells of {len(figures['ranked'])} functions"
                     + (f", beside the macros ({macros}), which are not counted." if macros else "."))

    out += paragraph(f"The {TOP_FUNCTIONS} most common functions are given in the table below. The gate "
                     f"rank leaves out flops, adders and clock cells, which are not chosen as spare gates. "
                     f"The netlist holds no scan flops, because these are swapped in at the floorplan, so a "
                     f"spare scan flop counts under the function of the flop that it replaces.")
    rows = []
    for function, count in figures["ranked"][:TOP_FUNCTIONS]:
        kind = not_a_gate(function)
        note = f"{kind}, not chosen as a gate" if kind else ""
        if function in chosen:
            note = (note + "; " if note else "") + "cluster holds " + " and ".join(chosen[function])
        rows.append([str(rank[function]), f"``{function}``", f"{count:,}", share(count, total),
                     str(gate_rank[function]) if function in gate_rank else "--", note])
    out += grid(["Rank", "Function", "Cells", "Share", "Gate rank", "Note"], rows)

    if also:
        out += paragraph("The functions below are named in the specification beside the cluster's kinds.")
        rows = []
        for function in also:
            count = dict(figures["ranked"]).get(function, 0)
            rows.append([f"``{function}``", f"{count:,}", share(count, figures["total"]),
                         str(rank[function]) if count else "--",
                         str(gate_rank[function]) if function in gate_rank else "--"])
        out += grid(["Function", "Cells", "Share", "Rank", "Gate rank"], rows)

    out += paragraph(f"A cluster holds the cells below, in the order of the plan. Each cell is counted "
                     f"against its function in the netlist, and the width is the LEF's width of the cells "
                     f"of that row in one cluster.")
    rows = []
    seen = set()
    for suffix, cell, function, kind, in_netlist in figures["kinds"]:
        key = (cell, in_netlist)
        if key in seen:
            continue
        seen.add(key)
        entry = figures["per_function"][key]
        count = figures["ranked"][rank[in_netlist] - 1][1]
        rows.append([f"``{cell[len(PREFIX):]}``", ", ".join(entry["kinds"]), str(entry["count"]),
                     f"``{in_netlist}``", f"{count:,}", share(count, total), str(rank[in_netlist]),
                     str(gate_rank[in_netlist]) if in_netlist in gate_rank else "--",
                     f"{entry['count'] * figures['sizes'][cell][0]:.2f}"])
    out += grid(["Cell", "Kind", "In a cluster", "Function in the netlist", "Cells", "Share", "Rank", "Gate rank",
                 "Width (um)"], rows)

    cells = len(figures["kinds"])
    flops = sum(1 for entry in figures["kinds"] if FLOP.match(entry[2]))
    out += paragraph(f"A cluster holds {cells} cells, {flops} of them flops, {figures['width']:.2f} um wide "
                     f"in all. At the row height of {figures['row_height']:.2f} um that is "
                     f"{figures['area']:.2f} um2.")
    return "\n".join(out[:-1]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--plan", required=True, help="spare plan with the list spare_contents")
    parser.add_argument("--lef", required=True, help="standard cell LEF, for the widths")
    parser.add_argument("--also", action="append", default=[], help="a further function to count by name")
    parser.add_argument("--command", default="make spare-kinds", help="command to name in the output")
    parser.add_argument("--out", help="reStructuredText file to write, else standard output")
    args = parser.parse_args()
    try:
        module, functions, others = count_netlist(args.netlist)
        contents = read_plan(args.plan)
        sizes, row_height = read_sizes(args.lef, sorted({entry[1] for entry in contents}))
        figures = derive(functions, contents, sizes, row_height)
        text = document(figures, module, others, args.netlist, args.plan, args.lef, args.command, args.also)
    except (Unreadable, OSError, ValueError) as error:
        print(f"gen_spare_kinds: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
