#!/usr/bin/env python3
# ============================================================================
# scan_chains.py       Scan chains traced from a placed netlist
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

RESETS = {"rst_n", "presetn", "sns_rst_n"}
HOLD_HIGH = {"scan_en", "test_mode"}


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, library):
        self.library = library
        self.connections = {}
        self.chains = {}

    def nets(self, module):
        if module.name not in self.connections:
            self.connections[module.name] = netlist.drivers(module, self.library)
        return self.connections[module.name]

    def reaches_port(self, module, net, port):
        """True where net follows the port through buffers and inverter pairs."""
        driven, _ = self.nets(module)
        inverted = 0
        for _ in range(64):
            if net == port:
                return inverted == 0
            if net not in driven:
                return False
            name, _, _ = driven[net]
            cell, pins = module.instances[name]
            if re.match(r"(INV|CKINV)", cell):
                inverted ^= 1
            elif not re.match(r"(BUF|HB)", cell):
                return False
            net = pins["A"][0]
        return False

    def clock_gates(self, module):
        """Clock gates of a module by the port behind their test enable."""
        sources = {}
        for name, (cell, pins) in module.instances.items():
            if cell.startswith("ICG"):
                source = "other"
                for port in ("scan_en", "test_mode"):
                    if self.reaches_port(module, pins["SE"][0], port):
                        source = port
                sources[source] = sources.get(source, 0) + 1
        return sources

    def trace(self, module, chain):
        """Flops of one chain from scan_in to scan_out, and its inverters."""
        key = (module.name, chain)
        if key in self.chains:
            return self.chains[key]
        driven, _ = self.nets(module)
        net = f"scan_out[{chain}]"
        if "scan_out" not in module.ports:
            raise ChainError(f"{module.name} has no scan_out port")
        flops = []
        inverters = 0
        partitions = []
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{module.name} chain {chain} loops at {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                if int(match.group(1)) != chain:
                    raise ChainError(f"{module.name} chain {chain} starts at {net}")
                break
            if net not in driven:
                raise ChainError(f"{module.name} chain {chain}: net {net} has no driver")
            name, pin, index = driven[net]
            cell, pins = module.instances[name]
            if cell in self.library:
                if pin != "scan_out":
                    raise ChainError(f"{module.name} chain {chain}: reaches {name}.{pin}")
                inner = self.trace(self.library[cell], index)
                flops.extend(reversed([(f"{name}/{flop}", edge) for flop, edge in inner["flops"]]))
                inverters += inner["inverters"]
                partitions.append((name, cell, len(inner["flops"])))
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - index]
                continue
            if re.match(r"SDF[HL]x", cell):
                flops.append((name, cell[3]))
                inverters += 1
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)", cell):
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell):
                inverters += 1
                net = pins["A"][0]
            elif re.match(r"AND2x", cell):
                inputs = [pins["A"][0], pins["B"][0]]
                gates = [n for n in inputs if self.reaches_port(module, n, "test_mode")]
                if len(gates) != 1:
                    raise ChainError(f"{module.name} chain {chain}: AND {name} is not a test_mode gate")
                net = inputs[1 - inputs.index(gates[0])]
            else:
                raise ChainError(f"{module.name} chain {chain}: driven by {cell} {name} ({pin})")
        # Collected from scan_out backwards
        result = {"flops": list(reversed(flops)), "inverters": inverters,
                  "partitions": list(reversed(partitions))}
        self.chains[key] = result
        return result


def latency(edges):
    """Shift cycles from a scan_in drive to the scan_out sample.

    The bench drives and samples a quarter period after the rising edge.
    Times are in quarter periods."""
    time = 1
    for edge in edges:
        phase = 0 if edge == "H" else 2
        time = time + ((phase - time) % 4 or 4)
    cycles = (time - 1) // 4 + 1
    return cycles


def unchained(module, traced):
    """Scan flops of a module that no chain reaches."""
    missing = []
    for name, (cell, _) in module.instances.items():
        if re.match(r"SDF[HL]x", cell) and name not in traced:
            missing.append(name)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--link", type=pathlib.Path, nargs="*", default=[],
                        help="netlists of the blocks that the top instantiates")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--package", type=pathlib.Path, required=True)
    args = parser.parse_args()

    library = {}
    try:
        for path in args.link:
            library.update(netlist.read(path))
        modules = netlist.read(args.netlist)
    except (OSError, netlist.ParseError) as error:
        sys.exit(f"scan_chains: {error}")
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"scan_chains: {args.top} has no scan ports")
    count = len(top.port_bits("scan_out"))

    tracer = Tracer(library)
    lines = []
    latencies = []
    parities = []
    failures = []
    traced = {}
    for chain in range(count):
        try:
            result = tracer.trace(top, chain)
        except ChainError as error:
            failures.append(str(error))
            latencies.append(0)
            parities.append(0)
            continue
        for name, _ in result["flops"]:
            traced.setdefault(name, []).append(chain)
        if not result["flops"]:
            failures.append(f"chain {chain} holds no flop")
        edges = [edge for _, edge in result["flops"]]
        cycles = latency(edges)
        latencies.append(cycles)
        parities.append(result["inverters"] % 2)
        falling = edges.count("L")
        path = " ".join(f"{name}({cell}, {size})" for name, cell, size in result["partitions"])
        lines.append(f"chain {chain:2d}  flops {len(edges):5d}  falling {falling:3d}  "
                     f"inversions {result['inverters']:5d}  parity {result['inverters'] % 2}  "
                     f"latency {cycles:5d}" + (f"  through {path}" if path else ""))

    # Every scan flop on exactly one chain, in the level and in each block
    for name, chains in traced.items():
        if len(chains) > 1:
            failures.append(f"{name} is on chains {chains}")
    flat_own = {name for name in traced if "/" not in name}
    missing = unchained(top, flat_own)
    for instance, (cell, _) in top.instances.items():
        if cell in library:
            inside = {name.split("/", 1)[1] for name in traced if name.startswith(instance + "/")}
            missing += [f"{instance}/{name}" for name in unchained(library[cell], inside)]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    boxes = sorted({cell for cell, _ in top.instances.values()
                    if cell not in library and not cell.endswith(("_R", "_L", "_SL", "_S"))})

    report = [f"level {args.top}", f"netlist {args.netlist}"]
    report += [f"linked {path}" for path in args.link]
    report.append(f"chains {count}")
    report += lines
    report.append(f"scan flops {len(traced)}")
    for name, module in [(args.top, top)] + sorted(library.items()):
        gates = tracer.clock_gates(module)
        if gates:
            sources = ", ".join(f"{number} from {port}" for port, number in sorted(gates.items()))
            report.append(f"clock gates of {name}: {sources}")
    report.append(f"blocks simulated from models {' '.join(boxes) if boxes else 'none'}")
    report += [f"error {failure}" for failure in failures]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        sys.exit(1)

    # Package and wrapper for the bench
    longest = max(latencies)
    package = [
        "package scan_chains;",
        f"  localparam int CHAINS  = {count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int LATENCY [CHAINS] = '{{{', '.join(str(value) for value in latencies)}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(value) for value in parities)}}};",
        f"  localparam string LEVEL = \"{args.top}\";",
        "endpackage",
        "",
        "module scan_dut (",
        "  input  logic shift_clock,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        "",
        f"  {args.top} dut (",
    ]
    connections = []
    for port in top.port_order:
        direction, msb, lsb = top.ports[port]
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in args.clocks:
            value = "shift_clock"
        elif port in RESETS or port in HOLD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    package.append(",\n".join(connections))
    package += ["  );", "", "endmodule", ""]
    args.package.parent.mkdir(parents=True, exist_ok=True)
    args.package.write_text("\n".join(package))


if __name__ == "__main__":
    main()
