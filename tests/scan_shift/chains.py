import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__(?:sdf|sedf)\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
PORT = re.compile(r"^scan_(in|out)\[(\d)\]$")
UNKNOWN = 0xFFFFFFFF


def netlist_flops(netlist):
    names = []
    with open(netlist) as handle:
        for match in SCAN_FLOP.finditer(handle.read()):
            name = match.group(1)
            names.append(name[1:] if name.startswith("\\") else name)
    return names


def write_probes(args):
    names = netlist_flops(args.netlist)
    if not names:
        sys.exit(f"no scan flops in {args.netlist}")
    with open(args.probes, "w") as probes:
        probes.write(f"localparam int FLOPS = {len(names)};\n\n")
        probes.write("wire [FLOPS-1:0] flop_q;\n\n")
        for index, name in enumerate(names):
            probes.write(f"assign flop_q[{index}] = dut.\\{name} .Q;\n")
    with open(args.names, "w") as listing:
        listing.write("\n".join(names) + "\n")
    print(f"{len(names)} scan flops in the netlist")


def write_definition(args):
    names = open(args.names).read().split()
    index_of = {name: index for index, name in enumerate(names)}
    definition = json.load(open(args.chains))

    # Header fields that the testbench relies on
    problems = []
    expected = {"enable": "scan_en", "active": 1, "clock": "scan_clk"}
    for key, value in expected.items():
        if definition.get(key) != value:
            problems.append(f"{key} is {definition.get(key)!r}, the testbench drives {value!r}")

    words = [len(definition["chains"]), 0]
    for number, chain in enumerate(definition["chains"]):
        ports = []
        for key in ("scan_in", "scan_out"):
            match = PORT.match(chain.get(key, ""))
            if not match or match.group(1) != key[5:]:
                problems.append(f"chain {number}: {key} {chain.get(key)!r} is not a port of the block")
                ports.append(0)
            else:
                ports.append(int(match.group(2)))
        missing = [name for name in chain["cells"] if name not in index_of]
        for name in missing[:5]:
            print(f"chain {number}: {name} is not a scan flop of the netlist")
        if len(missing) > 5:
            print(f"chain {number}: {len(missing) - 5} more flops are not in the netlist")
        words += ports + [len(chain["cells"])]
        words += [index_of.get(name, UNKNOWN) for name in chain["cells"]]
        print(f"chain {number}: {chain['scan_in']} to {chain['scan_out']}, {chain.get('domain', '?')}, "
              f"{len(chain['cells'])} flops")

    for problem in problems:
        print(f"definition: {problem}")
    words[1] = len(problems)
    with open(args.hex, "w") as output:
        output.write("\n".join(f"{word:08x}" for word in words) + "\n")


def write_shortened(args):
    definition = json.load(open(args.chains))
    chain = definition["chains"][args.chain]
    dropped = chain["cells"].pop()
    json.dump(definition, open(args.output, "w"), indent=1)
    print(f"chain {args.chain} shortened to {len(chain['cells'])} flops, {dropped} left out")


def write_swapped(args):
    definition = json.load(open(args.chains))
    cells = definition["chains"][args.chain]["cells"]
    position = len(cells) // 2
    cells[position], cells[position + 1] = cells[position + 1], cells[position]
    json.dump(definition, open(args.output, "w"), indent=1)
    print(f"chain {args.chain}: positions {position} and {position + 1} swapped")


def name_positions(args):
    names = open(args.names).read().split()
    pattern = re.compile(r"flop (\d+)\b")
    for line in open(args.log):
        line = line.rstrip("\n")
        match = pattern.search(line)
        if match and int(match.group(1)) < len(names):
            line += f" ({names[int(match.group(1))]})"
        print(line)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

probes = commands.add_parser("probes")
probes.add_argument("netlist")
probes.add_argument("probes")
probes.add_argument("names")
probes.set_defaults(run=write_probes)

hexfile = commands.add_parser("definition")
hexfile.add_argument("chains")
hexfile.add_argument("names")
hexfile.add_argument("hex")
hexfile.set_defaults(run=write_definition)

shortened = commands.add_parser("shorten")
shortened.add_argument("chains")
shortened.add_argument("chain", type=int)
shortened.add_argument("output")
shortened.set_defaults(run=write_shortened)

swapped = commands.add_parser("swap")
swapped.add_argument("chains")
swapped.add_argument("chain", type=int)
swapped.add_argument("output")
swapped.set_defaults(run=write_swapped)

annotate = commands.add_parser("annotate")
annotate.add_argument("log")
annotate.add_argument("names")
annotate.set_defaults(run=name_positions)

arguments = parser.parse_args()
arguments.run(arguments)
