#!/usr/bin/env python3
"""Scan shift bench inputs"""

import argparse
import pathlib
import re
import sys

SCAN_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
CHAIN_LINE = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([\w\s,]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")
BENCH_DUT = "scan_shift_tb.u_dut.u_dut"


class SetupError(Exception):
    pass


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def reference(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


def read_text(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SetupError(f"{what} {path} is missing")
    return path.read_text()


def read_netlist(path):
    text = read_text(path, "netlist")
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise SetupError(f"{path} holds {len(modules)} modules, expected one")
    name = modules[0][0]
    ports = {}
    header_end = text.index(";", text.index("module")) + 1
    body_start = text.find("\n wire ", header_end)
    for direction, width, names in PORT_DECLARATION.findall(text[header_end:body_start]):
        for port in names.replace(" ", "").split(","):
            ports[port] = (direction, width.strip())
    cells = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[unescape(match.group(2))] = match.group(1)
    for port in SCAN_PORTS:
        if port not in ports:
            raise SetupError(f"{path} has no port {port}")
    print(f"netlist: {path}: module {name}, {len(cells)} instances", flush=True)
    return name, ports, cells


# A chain report lists one line per chain, then the chain's elements
# indented by two spaces, from scan_in to scan_out.
def read_chains(path, chain_count):
    text = read_text(path, "chain report")
    chains = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("  "):
            if not chains:
                raise SetupError(f"{path}:{number}: element before the first chain line")
            chains[-1]["elements"].append(line.strip())
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise SetupError(f"{path}:{number}: unparsable line: {line.strip()}")
        index, port_in, port_out, length, inverted = map(int, match.groups())
        if not index == port_in == port_out == len(chains):
            raise SetupError(f"{path}:{number}: chain {index} joins scan_in[{port_in}] to scan_out[{port_out}]")
        chains.append({"index": index, "length": length, "inverted": inverted, "elements": []})
    if len(chains) != chain_count:
        raise SetupError(f"{path} lists {len(chains)} chains, expected {chain_count}")
    return chains


def check_flops(path, chain, elements, cells):
    for element in elements:
        cell = cells.get(unescape(element))
        if cell is None:
            raise SetupError(f"{path}: chain {chain['index']}: {element} is not in the netlist")
        if not cell.startswith("SDFH"):
            raise SetupError(f"{path}: chain {chain['index']}: {element} is a {cell}, not a scan flop")


# The last column marks a chain whose run of flops inverts, which the
# stitching ends in an inverter: the chain as a whole then does not invert.
def slice_chains(path, cells, chain_count):
    chains = read_chains(path, chain_count)
    for chain in chains:
        if len(chain["elements"]) != chain["length"]:
            raise SetupError(f"{path}: chain {chain['index']} lists {len(chain['elements'])} flops "
                             f"for a length of {chain['length']}")
        check_flops(path, chain, chain["elements"], cells)
        chain["order"] = [((unescape(element),), (stage + 1) % 2)
                          for stage, element in enumerate(chain["elements"])]
        chain["flops"] = chain["length"]
        chain["polarity"] = (chain["length"] + chain["inverted"]) % 2
        chain["path"] = f"{chain['flops']} flops"
    return chains


# A top chain names the slices it passes, the spine's flops and the
# inverter that ends an odd run of them. Each flop's polarity counts every
# inversion from scan_in up to its QN, a slice's end inverter included.
def top_chains(path, cells, slice_module, slices, chain_count):
    chains = read_chains(path, chain_count)
    for chain in chains:
        order = []
        parity = 0
        flops = 0
        inversions = 0
        spine_flops = 0
        spine_inverters = 0
        run = 0
        path_parts = []
        for element in chain["elements"]:
            cell = cells.get(unescape(element))
            if cell is None:
                raise SetupError(f"{path}: chain {chain['index']}: {element} is not in the netlist")
            if cell.startswith("SDFH"):
                flops += 1
                spine_flops += 1
                run += 1
                parity ^= 1
                order.append(((unescape(element),), parity))
                continue
            if run:
                path_parts.append(f"{run} spine flops")
                run = 0
            if cell == slice_module:
                segment = slices[chain["index"]]
                flops += segment["flops"]
                inversions += segment["polarity"]
                for parts, _ in segment["order"]:
                    parity ^= 1
                    order.append(((unescape(element), *parts), parity))
                parity ^= segment["inverted"]
                path_parts.append(f"{element} ({segment['flops']})")
            elif cell.startswith("INV"):
                inversions += 1
                spine_inverters += 1
                parity ^= 1
                path_parts.append(element)
            else:
                raise SetupError(f"{path}: chain {chain['index']}: {element} is a {cell}")
        if run:
            path_parts.append(f"{run} spine flops")
        if spine_flops != chain["length"]:
            raise SetupError(f"{path}: chain {chain['index']} lists {spine_flops} spine flops "
                             f"for a spine length of {chain['length']}")
        if spine_inverters != chain["inverted"]:
            raise SetupError(f"{path}: chain {chain['index']} lists {spine_inverters} inverters "
                             f"against an inversion column of {chain['inverted']}")
        chain["flops"] = flops
        chain["polarity"] = (flops + inversions) % 2
        chain["path"] = " -> ".join(path_parts)
        chain["order"] = order
        if len(order) != flops or parity != chain["polarity"]:
            raise SetupError(f"{path}: chain {chain['index']}: {len(order)} flops of polarity {parity} "
                             f"in order against {flops} of polarity {chain['polarity']}")
    return chains


def write_dut(out, module, ports):
    lines = [
        "// Scan shift bench wrapper, written by tests/scan/prepare_shift.py",
        "",
        "module scan_dut (",
        "  input  wire       clk,",
        "  input  wire       rst_n,",
        "  input  wire       scan_en,",
        "  input  wire [3:0] scan_in,",
        "  output wire [3:0] scan_out",
        ");",
        "",
        f"  {module} u_dut (",
    ]
    connections = []
    for port, (direction, width) in ports.items():
        if port in SCAN_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    (out / "scan_dut.sv").write_text("\n".join(lines))


# Read each flop's QN by hierarchical reference. QN is the cell's port, driven
# through a buffer from the model's state, so it is that state inverted with
# no delay under -nospecify. The state itself sits under names that differ
# between the kit's model and a flavour wrapper, which would tie the bench to
# the model's text. The bench calls sample() at each stop, because continuous
# assignments from every QN run on each shift and made the top's simulation
# several times slower.
def write_flop_state(out, chains):
    lines = [
        "// Scan flop state, written by tests/scan/prepare_shift.py",
        "",
        "module scan_flop_state #(",
        "  parameter int Width = 1",
        ");",
        "",
        f"  logic [Width-1:0] state [{len(chains)}];",
        "",
    ]
    listing = []
    for chain in chains:
        index = chain["index"]
        lines += [f"  // Sample chain {index} from scan_in", f"  function automatic void sample_chain{index}();"]
        for stage, (parts, polarity) in enumerate(chain["order"]):
            path = ".".join(reference(part) for part in parts)
            lines.append(f"    state[{index}][{stage}] = {BENCH_DUT}.{path}.QN;")
            listing.append(f"{index} {stage} {polarity} {'/'.join(parts)}")
        lines += ["  endfunction", ""]
    lines.append("  function automatic void sample();")
    lines += [f"    sample_chain{chain['index']}();" for chain in chains]
    lines += ["  endfunction", "", "endmodule", ""]
    (out / "scan_flop_state.sv").write_text("\n".join(lines))
    (out / "scan_flops.txt").write_text("\n".join(listing) + "\n")
    return len(listing)


def kit_modules(cell_files):
    modules = {}
    for path in cell_files:
        text = read_text(path, "cell model")
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            modules[match.group(1)] = (ports, path)
    return modules


# The kit's models name the RVT cells alone. Each other flavour that the
# netlists use gets a wrapper around its RVT twin, which has the same function.
def write_flavours(out, used_cells, modules):
    lines = ["// Cell flavours, written by tests/scan/prepare_shift.py", ""]
    wrapped = 0
    for cell in sorted(used_cells):
        if cell in modules:
            continue
        match = re.match(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$", cell)
        twin = match and match.group(1) + "R"
        if not twin or twin not in modules:
            raise SetupError(f"no model for cell {cell}")
        ports, path = modules[twin]
        text = read_text(path, "cell model")
        body = text[text.index(f"module {twin}"):]
        body = body[:body.index("endmodule")]
        declarations = [" ".join(line.split()) for line in body.splitlines()
                        if re.match(r"^\s*(input|output)\b", line)]
        lines.append(f"module {cell} ({', '.join(ports)});" if ports else f"module {cell};")
        lines += [f"  {declaration}" for declaration in declarations]
        if ports:
            lines.append(f"  {twin} u_cell ({', '.join(f'.{port}({port})' for port in ports)});")
        lines += ["endmodule", ""]
        wrapped += 1
    (out / "cell_flavours.v").write_text("\n".join(lines))
    return wrapped


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench's wrapper, models and expectations")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist", help="slice model for a top netlist")
    parser.add_argument("--slice-chains", help="slice chain report for a top netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--chain-count", type=int, default=4)
    parser.add_argument("--extra", type=int, default=400, help="bits shifted past the chain length")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        module, ports, cells = read_netlist(args.netlist)
        used_cells = set(cells.values())
        sources = [args.netlist]

        # Read the chains, with the slice's as the segments of a top chain
        if args.slice_netlist or args.slice_chains:
            if not (args.slice_netlist and args.slice_chains):
                raise SetupError("a top needs both --slice-netlist and --slice-chains")
            slice_module, _, slice_cells = read_netlist(args.slice_netlist)
            slices = slice_chains(args.slice_chains, slice_cells, args.chain_count)
            used_cells |= set(slice_cells.values())
            used_cells.discard(slice_module)
            used_cells.discard(module)
            chains = top_chains(args.chains, cells, slice_module, slices, args.chain_count)
            sources.append(args.slice_netlist)
        else:
            chains = slice_chains(args.chains, cells, args.chain_count)
        for chain in chains:
            print(f"chain {chain['index']}: scan_in[{chain['index']}] -> {chain['path']} -> "
                  f"scan_out[{chain['index']}], {chain['flops']} flops, "
                  f"{'inverted' if chain['polarity'] else 'not inverted'}", flush=True)

        # Wrap the netlist and every cell flavour the kit does not model
        write_dut(out, module, ports)
        modules = kit_modules(args.cells)
        macros = {"fakeram_256x128", "fakeram_256x64"}
        wrapped = write_flavours(out, used_cells - macros, modules)
        print(f"models: {len(used_cells)} cell types, {wrapped} wrapped from their RVT twin", flush=True)

        # Write the flop state reader and its list of flops in chain order
        flop_total = write_flop_state(out, chains)
        print(f"order: {flop_total} flops read by name, {out / 'scan_flops.txt'}", flush=True)

        # Write the sources and the bench's expectations
        (out / "design.f").write_text("\n".join([*sources, str(out / "cell_flavours.v"),
                                                 str(out / "scan_dut.sv"),
                                                 str(out / "scan_flop_state.sv")]) + "\n")
        longest = max(chain["flops"] for chain in chains)
        expectations = [f"+chain_count={args.chain_count}", f"+extra={args.extra}", f"+module={module}",
                        f"+flop_list={out / 'scan_flops.txt'}"]
        for chain in chains:
            expectations.append(f"+length{chain['index']}={chain['flops']}")
            expectations.append(f"+inverted{chain['index']}={chain['polarity']}")
        (out / "expect.f").write_text("\n".join(expectations) + "\n")
        print(f"bench: {out}, longest chain {longest} flops, {args.extra} extra bits", flush=True)
    except SetupError as error:
        print(f"FAIL setup: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
