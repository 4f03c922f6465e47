#!/usr/bin/env python3
# ============================================================================
# find_selects.py: register read selects in a routed netlist
# ============================================================================

import argparse
import random
import re
import sys

ADDRESS = "\\u_reg_port.hold_addr_q[%d]"
SEEDS = 16
DEPTH = 10

SELECTS = {
    "status_select": lambda word: word == 0x05,
    "id_select": lambda word: word == 0x00,
    "page_zero": lambda word: word >> 4 == 0x0,
    "status_low": lambda word: word & 0xF == 0x5,
}


def read_liberty(path):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in
              re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        sequential = re.search(r'\n\s*(ff|latch)\s*\(', body) is not None
        outputs, inputs = {}, set()
        pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            group = body[pin.end():pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)', group)
            if direction is None:
                continue
            if direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                outputs[pin.group(1)] = function.group(1) if function else None
            else:
                inputs.add(pin.group(1))
        cells[name] = (outputs, inputs, sequential)
    return cells


# Liberty function to a Python expression on integers used as bit vectors
def compile_function(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    expression = re.sub(r"(\w)\s+(?=[\w~(])", r"\1&", expression)
    expression = re.sub(r"\)\s+(?=[\w~(])", ")&", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'pins["\1"]', expression)
    return compile(expression, function, "eval")


def read_netlist(path, cells):
    text = open(path).read()
    instances, drivers, loads = {}, {}, {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master not in cells:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
        outputs = cells[master][0]
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return instances, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist, cells)
    address = [ADDRESS % bit for bit in range(8)]
    missing = [net for net in address if net not in loads]
    if missing:
        sys.exit("find_selects: address nets missing: %s" % " ".join(missing))

    # Gates within reach of the address, flops excluded
    cone, frontier = set(), set(address)
    for _ in range(DEPTH):
        following = set()
        for net in frontier:
            for name in loads.get(net, []):
                master, pins = instances[name]
                if cells[master][2] or name in cone:
                    continue
                cone.add(name)
                following.update(pins[pin] for pin in cells[master][0] if pin in pins)
        frontier = following

    # Every address against random values of every other input
    width = 256 * SEEDS
    full = (1 << width) - 1
    values = {}
    for bit, net in enumerate(address):
        values[net] = sum(1 << (seed * 256 + word) for seed in range(SEEDS)
                          for word in range(256) if (word >> bit) & 1)
    draw = random.Random(1)

    def value(net):
        if net not in values:
            if net == "1'b0":
                values[net] = 0
            elif net == "1'b1":
                values[net] = full
            else:
                values[net] = sum(((1 << 256) - 1) << (seed * 256)
                                  for seed in range(SEEDS) if draw.random() < 0.5)
        return values[net]

    compiled = {}
    pending = set(cone)
    while pending:
        ready = [name for name in pending
                 if all(drivers.get(net) not in pending
                        for pin, net in instances[name][1].items()
                        if pin in cells[instances[name][0]][1])]
        if not ready:
            sys.exit("find_selects: a loop among %d gates" % len(pending))
        for name in sorted(ready):
            master, pins = instances[name]
            outputs, inputs, _ = cells[master]
            env = {pin: value(pins[pin]) if pins.get(pin) else 0 for pin in inputs}
            for pin, function in outputs.items():
                if pin not in pins or not pins[pin] or function is None:
                    continue
                if function not in compiled:
                    compiled[function] = compile_function(function)
                values[pins[pin]] = eval(compiled[function], {}, {"pins": env}) & full
            pending.discard(name)

    lines = ["# role polarity net driver master (generated by eco/find_selects.py)"]
    found = {role: 0 for role in SELECTS}
    for role, decode in SELECTS.items():
        table = sum(1 << (seed * 256 + word) for seed in range(SEEDS)
                    for word in range(256) if decode(word))
        for name in sorted(cone):
            master, pins = instances[name]
            for pin in cells[master][0]:
                net = pins.get(pin)
                if not net or net not in values:
                    continue
                if values[net] == table:
                    polarity = "true"
                elif values[net] == full & ~table:
                    polarity = "inverted"
                else:
                    continue
                lines.append("%s %s %s %s %s" % (role, polarity, net, name, master))
                found[role] += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("find_selects: %d gates within reach of the address, %s" %
          (len(cone), ", ".join("%s %d" % item for item in found.items())))
    if not all(found.values()):
        sys.exit("find_selects: a read select was not found")


if __name__ == "__main__":
    main()
