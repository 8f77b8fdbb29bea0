import re
import sys
from pathlib import Path

USAGE = "usage: controller_netlist.py CELLS SDF LIBERTY ss|ff OUT_DIR [MUTANT]"
CONTROLLERS = {"ch": "u_occ_ch", "sys": "u_occ_sys", "axi": "u_test_mux_axi"}

# Each mutant redraws the D input of controller flops, as the patch of the same
# name does to the RTL. {register} stands for the Q net of that register.
MUTANTS = {
    "axi_select_without_gate": [
        ("axi", "clock_select", "{u_sync_test_mode.stage[1]}"),
    ],
    "select_without_gate": [
        (role, "clock_select", "{u_sync_test_mode.stage[1]} & {u_sync_scan_en.stage[1]}")
        for role in ("ch", "sys")
    ],
    "single_capture_pulse": [
        (role, "gate_enable", "{u_sync_test_mode.stage[1]} ? {pulse_start} : ~{clock_select}")
        for role in ("ch", "sys")
    ],
}


def fail(message):
    print(f"CONTROLLERS FAIL: {message}")
    sys.exit(1)


def identifier(name, prefix, used):
    base = prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    candidate = base
    count = 1
    while candidate in used:
        count += 1
        candidate = f"{base}_{count}"
    used.add(candidate)
    return candidate


# DESCRIPTION
def read_cells(path):
    ports = {}
    cells = {}
    probes = {}
    for line in Path(path).read_text().splitlines():
        # The database escapes brackets in flat names, and the SDF escapes more.
        words = [unescape(word) for word in line.split()]
        if not words:
            continue
        if words[0] == "port" and len(words) == 3:
            ports[words[2]] = words[1]
        elif words[0] == "cell" and len(words) == 3:
            cells[words[1]] = {"master": words[2], "pins": []}
        elif words[0] == "pin" and len(words) == 5 and words[1] in cells:
            cells[words[1]]["pins"].append((words[2], words[3], None if words[4] == "-" else words[4]))
        elif words[0] == "probe" and len(words) >= 4:
            probes[(words[1], words[2])] = words[3:]
        else:
            fail(f"unreadable line in {path}: {line}")
    for role in CONTROLLERS:
        for kind in ("mux", "gate", "leaf", "enable"):
            if (role, kind) not in probes:
                fail(f"no {kind} of {CONTROLLERS[role]} in {path}")
    return ports, cells, probes


def find_flop(cells, controller, register):
    name = f"{controller}.{register}"
    found = [cell for cell in cells if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        fail(f"{len(found)} cells for {name}, expected one")
    return found[0]


def pin_net(cells, cell, pin):
    for name, _, net in cells[cell]["pins"]:
        if name == pin:
            return net
    fail(f"{cell} has no pin {pin}")


# NETLIST
def write_netlist(ports, cells, probes, mutant, path):
    used = set(ports.values())
    net_names = dict((net, port) for net, port in ports.items())
    cell_names = {}
    for cell in sorted(cells):
        cell_names[cell] = identifier(cell, "cell_", used)
    for cell in sorted(cells):
        for _, _, net in cells[cell]["pins"]:
            if net is not None and net not in net_names:
                net_names[net] = identifier(net, "net_", used)

    # A net is kept only where a kept cell or a port drives it, so that the
    # leaf flop's data and reset inputs stay open.
    driven = set(ports)
    for cell in cells.values():
        for _, direction, net in cell["pins"]:
            if direction == "output" and net is not None:
                driven.add(net)

    redrawn = {}
    assigns = []
    for role, register, expression in MUTANTS.get(mutant, []):
        controller = CONTROLLERS[role]
        flop = find_flop(cells, controller, register)
        source = re.sub(r"\{([^}]+)\}",
                        lambda match: net_names[pin_net(cells, find_flop(cells, controller, match.group(1)), "Q")],
                        expression)
        wire = identifier(f"{controller}_{register}_mutant", "net_", used)
        redrawn[(flop, "D")] = wire
        assigns.append(f"  assign {wire} = {source};")
    if mutant and not assigns:
        fail(f"no mutant {mutant}")

    outputs = []
    for role in CONTROLLERS:
        outputs += [f"{role}_{kind}" for kind in ("tree", "select", "gated", "scan", "leaf", "enable")]
    lines = ["module controllers_netlist (", "  " + ",\n  ".join(sorted(ports.values()) + outputs), ");", ""]
    lines += [f"  input {port};" for port in sorted(ports.values())]
    lines += [f"  output {port};" for port in outputs]
    lines.append("")
    for net, name in sorted(net_names.items(), key=lambda item: item[1]):
        if net not in ports:
            lines.append(f"  wire {name};")
    lines += [f"  wire {wire};" for wire in sorted(redrawn.values())]
    lines.append("")
    for cell in sorted(cells, key=lambda item: cell_names[item]):
        connections = []
        for pin, _, net in cells[cell]["pins"]:
            if (cell, pin) in redrawn:
                connections.append(f".{pin}({redrawn[(cell, pin)]})")
            elif net is None or net not in driven:
                connections.append(f".{pin}()")
            else:
                connections.append(f".{pin}({net_names[net]})")
        lines.append(f"  {cells[cell]['master']} {cell_names[cell]} ({', '.join(connections)});")
    lines.append("")
    lines += assigns

    # Probes sit on the mux pins and the leaf's clock pin, behind their wires.
    for role in CONTROLLERS:
        mux = cell_names[probes[(role, "mux")][0]]
        leaf = cell_names[probes[(role, "leaf")][0]]
        lines.append(f"  assign {role}_tree = {mux}.X;")
        lines.append(f"  assign {role}_select = {mux}.S;")
        lines.append(f"  assign {role}_gated = {mux}.A0;")
        lines.append(f"  assign {role}_scan = {mux}.A1;")
        lines.append(f"  assign {role}_leaf = {leaf}.{probes[(role, 'leaf')][1]};")
        lines.append(f"  assign {role}_enable = {leaf}.{probes[(role, 'enable')][1]};")
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return cell_names, {f"{cell_names[cell]}/{pin}" for cell, pin in redrawn}


# DELAYS
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_sdf(source, ports, cells, cell_names, redrawn, corner, path, checked):
    """Keeps the delays of the simulated cells and of the wires between them.

    Returns the setup and hold times of each pin in checked, a cell to pin map,
    against the cell's clock.
    """
    pick = 1 if corner == "ss" else 0

    # Delays come as (min::max) of the corner, and the simulator takes the
    # middle value, so each triple becomes the corner's own.
    def triple(match):
        values = [value for value in match.group(1).split(":") if value]
        if len(values) != 2:
            fail(f"unexpected delay ({match.group(1)}) in {source}")
        return f"({values[pick]}:{values[pick]}:{values[pick]})"

    def endpoint(text):
        divider = [index for index, char in enumerate(text) if char == "/" and text[index - 1] != "\\"]
        if not divider:
            return text if text in port_names else None
        cell = unescape(text[:divider[-1]])
        return f"{cell_names[cell]}/{text[divider[-1] + 1:]}" if cell in cell_names else None

    port_names = set(ports.values())
    out = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "controllers_netlist")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
    interconnects = []
    annotated = set()
    windows = {}
    for chunk in Path(source).read_text().split("\n (CELL\n")[1:]:
        lines = chunk.splitlines()
        instance = unescape(re.match(r"\s*\(INSTANCE\s*(.*)\)$", lines[1]).group(1))
        if instance == "":
            for line in lines:
                match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$", line)
                if match and endpoint(match.group(1)) and endpoint(match.group(2)) not in redrawn | {None}:
                    interconnects.append(
                        f"    (INTERCONNECT {endpoint(match.group(1))} {endpoint(match.group(2))} {match.group(3)})")
        elif instance in cell_names and "  (DELAY" in lines:
            start = lines.index("  (DELAY")
            end = lines.index("  )", start)
            out += [" (CELL", lines[0], f"  (INSTANCE {cell_names[instance]})"] + lines[start:end + 1] + [" )"]
            annotated.add(instance)
        if instance in checked:
            times = {"SETUP": 0.0, "HOLD": 0.0}
            for line in lines:
                match = re.match(r"\s*\((SETUP|HOLD) \((?:pos|neg)edge " + checked[instance] +
                                 r"\) \(posedge \w+\) \(([-0-9.:]+)\)\)$", line)
                if match:
                    values = [float(value) for value in match.group(2).split(":") if value]
                    times[match.group(1)] = max([times[match.group(1)]] + values)
            windows[instance] = (times["SETUP"], times["HOLD"])
    out += [" (CELL", '  (CELLTYPE "controllers_netlist")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    out += interconnects + ["   )", "  )", " )", ")"]
    Path(path).write_text(re.sub(r"\(([-0-9.]*:[-0-9.]*:[-0-9.]*)\)", triple, "\n".join(out) + "\n"))

    # Every cell with an input and an output needs its delays.
    missing = [cell for cell, data in cells.items() if cell not in annotated
               and {direction for _, direction, _ in data["pins"]} == {"input", "output"}]
    if missing or not interconnects:
        fail(f"{len(missing)} cells without delays ({' '.join(missing[:3])}) and {len(interconnects)} wires in {source}")
    return len(annotated), len(interconnects), windows


def gated(cells, controller, leaf):
    """Whether the controller's clock_select reaches the leaf's scan enable."""
    drivers = {}
    for cell, data in cells.items():
        for _, direction, net in data["pins"]:
            if direction == "output" and net is not None:
                drivers[net] = cell
    select = pin_net(cells, find_flop(cells, controller, "clock_select"), "Q")
    todo = [pin_net(cells, leaf, "SCE")]
    seen = set()
    while todo:
        net = todo.pop()
        if net == select:
            return True
        if net in seen or net not in drivers or drivers[net] == leaf:
            continue
        seen.add(net)
        todo += [source for _, direction, source in cells[drivers[net]]["pins"] if direction == "input" and source]
    return False


# PULSE WIDTH LIMITS
def pulse_widths(text, cell, pin, slew):
    """Minimum high and low widths at a clock pin, from the min_pulse_width tables at the given slew."""
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"no cell {cell} in the Liberty file")
    end = text.find("\n    cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    start = body.find(f'pin ("{pin}")')
    if start < 0:
        fail(f"no pin {pin} of {cell} in the Liberty file")
    body = body[start:]
    body = body[:body.find('\n        pin (', 1) if body.find('\n        pin (', 1) > 0 else len(body)]
    widths = {"rise": 0.0, "fall": 0.0}
    for group in re.split(r"timing \(\)", body)[1:]:
        if not re.search(r'timing_type : "?min_pulse_width"?', group):
            continue
        for edge in widths:
            match = re.search(edge + r'_constraint \([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', group)
            if match:
                index = [float(value) for value in match.group(1).split(",")]
                values = [float(value) for value in match.group(2).split(",")]
                widths[edge] = max(widths[edge], interpolate(index, values, slew))
    return widths["rise"], widths["fall"]


def interpolate(index, values, x):
    x = min(max(x, index[0]), index[-1])
    for left in range(len(index) - 1):
        if x <= index[left + 1]:
            fraction = (x - index[left]) / (index[left + 1] - index[left])
            return values[left] + fraction * (values[left + 1] - values[left])
    return values[-1]


def main():
    if len(sys.argv) not in (6, 7):
        fail(USAGE)
    cells_path, sdf_path, liberty_path, corner, out = sys.argv[1:6]
    mutant = sys.argv[6] if len(sys.argv) == 7 else ""
    out = Path(out)
    ports, cells, probes = read_cells(cells_path)
    cell_names, redrawn = write_netlist(ports, cells, probes, mutant, out / "controllers_netlist.v")
    checked = {probes[(role, "enable")][0]: probes[(role, "enable")][1] for role in CONTROLLERS}
    instances, interconnects, windows = write_sdf(sdf_path, ports, cells, cell_names, redrawn, corner,
                                                  out / "controllers.sdf", checked)

    # The leaf flop and the clock gate set the limits at both probes.
    liberty = Path(liberty_path).read_text()
    plusargs = []
    for role in CONTROLLERS:
        gate, gate_slew = probes[(role, "gate")]
        leaf, leaf_pin, leaf_slew = probes[(role, "leaf")]
        gate_high, gate_low = pulse_widths(liberty, cells[gate]["master"], "CLK", float(gate_slew))
        leaf_high, leaf_low = pulse_widths(liberty, cells[leaf]["master"], leaf_pin, float(leaf_slew))
        high = max(gate_high, leaf_high)
        low = max(gate_low, leaf_low)
        if high <= 0.0 or low <= 0.0:
            fail(f"no min_pulse_width for {CONTROLLERS[role]}")
        plusargs += [f"+min_high_{role}={high:.4f}", f"+min_low_{role}={low:.4f}"]

        # The scan enable must hold still over the leaf's setup and hold.
        window = windows.get(leaf, (0.0, 0.0))
        if window[0] <= 0.0:
            fail(f"no setup time of {leaf}/{probes[(role, 'enable')][1]} in {sdf_path}")
        plusargs += [f"+enable_setup_{role}={window[0]:.4f}", f"+enable_hold_{role}={window[1]:.4f}"]
        source = "scan_en and " + CONTROLLERS[role] if gated(cells, CONTROLLERS[role], leaf) else "scan_en alone"
        print(f"{CONTROLLERS[role]}: scan enable at the leaf from {source}, "
              f"setup {window[0]:.3f} ns, hold {window[1]:.3f} ns")
        print(f"{CONTROLLERS[role]}: leaf {leaf} ({cells[leaf]['master']}), minimum high {high:.3f} ns, "
              f"low {low:.3f} ns ({cells[gate]['master']} {gate_high:.3f}/{gate_low:.3f} at {float(gate_slew):.3f} ns, "
              f"{cells[leaf]['master']} {leaf_high:.3f}/{leaf_low:.3f} at {float(leaf_slew):.3f} ns)")
    (out / "limits.args").write_text("\n".join(plusargs) + "\n")
    print(f"{len(cells)} cells, {instances} with delays, {interconnects} wires")


if __name__ == "__main__":
    main()
