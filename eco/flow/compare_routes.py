#!/usr/bin/env python3
import re
import sys
from collections import Counter


def read_def(path):
    cells = {}
    nets = {}
    section = None
    record = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            record.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(record)
            record = []
            name = text.split()[1]
            if section == "COMPONENTS":
                cells[name] = text
            else:
                nets[name] = text
    return cells, nets


def wiring(text):
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", text, maxsplit=1)
    if len(body) < 2:
        return "", set()
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+)", text))
    return body[1], layers


def main():
    before_cells, before_nets = read_def(sys.argv[1])
    after_cells, after_nets = read_def(sys.argv[2])

    # CELLS
    fill = re.compile(r"^(FILLER_|TAP_|PHY_)")
    added = [n for n in after_cells if n not in before_cells]
    removed = [n for n in before_cells if n not in after_cells]
    changed = [n for n in after_cells if n in before_cells and after_cells[n] != before_cells[n]]
    for label, names in (("added", added), ("removed", removed), ("changed", changed)):
        logic = [n for n in names if not fill.match(n)]
        print(f"cells {label}: {len(logic)} logic, {len(names) - len(logic)} fill")
        for name in logic:
            print(f"  {name}: {after_cells.get(name, before_cells.get(name))}")

    # NETS
    layer_count = Counter()
    rerouted = []
    for name in sorted(set(before_nets) | set(after_nets)):
        before, before_layers = wiring(before_nets.get(name, ""))
        after, after_layers = wiring(after_nets.get(name, ""))
        if before != after:
            rerouted.append(name)
            layer_count.update(before_layers | after_layers)
    print(f"nets with other wiring: {len(rerouted)}")
    for name in rerouted:
        print(f"  {name}")
    print("layers of those nets: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))


if __name__ == "__main__":
    main()
