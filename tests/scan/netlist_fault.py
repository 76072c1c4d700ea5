#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py     Netlist copy with one scan or reset fault
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    """Text with one pin of one instance moved to another net."""
    start = text.find(f" {written(instance)} (")
    if start < 0:
        sys.exit(f"netlist_fault: no instance {instance}")
    end = text.index(");", start)
    block = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", block)
    if count != 1:
        sys.exit(f"netlist_fault: {instance} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def written(name):
    """A net as the netlist writes it."""
    return name + " " if name.startswith("\\") else name


def flop_behind(module, driven, port):
    """Flop that drives an output port through buffers and inverters."""
    net = port
    for _ in range(16):
        name, _, _ = driven[net]
        cell, pins = module.instances[name]
        if re.match(r"(SDF|DFF)", cell):
            return name
        if not re.match(r"(BUF|HB|INV)", cell):
            sys.exit(f"netlist_fault: {port} comes from {cell} {name}, not from a flop")
        net = pins["A"][0]
    sys.exit(f"netlist_fault: no flop behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=["link", "scan-enable", "clock-gate", "unreset"])
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port", default="h_ready")
    args = parser.parse_args()

    text = args.netlist.read_text()
    module = netlist.read(args.netlist)[args.top]
    tracer = scan_chains.Tracer({})
    driven, _ = tracer.nets(module)

    if args.fault in ("link", "scan-enable"):
        flops = tracer.trace(module, args.chain)["flops"]
        middle = len(flops) // 2
        flop = flops[middle][0]
        if args.fault == "link":
            # The flop before it drops out of the chain
            before = flops[middle - 1][0]
            net = module.instances[before][1]["SI"][0]
            text = reconnect(text, flop, "SI", written(net))
            note = f"SI of {flop} taken from the SI net of {before}, chain {args.chain}"
        else:
            text = reconnect(text, flop, "SE", "1'b0")
            note = f"SE of {flop} tied to 0, chain {args.chain}, flop {middle} of {len(flops)}"
    elif args.fault == "clock-gate":
        gates = sorted(name for name, (cell, _) in module.instances.items() if cell.startswith("ICG"))
        if not gates:
            sys.exit("netlist_fault: no clock gate")
        text = reconnect(text, gates[0], "SE", "1'b0")
        note = f"SE of clock gate {gates[0]} tied to 0"
    else:
        flop = flop_behind(module, driven, args.port)
        own = module.instances[flop][1]["QN"][0]
        text = reconnect(text, flop, "D", written(own))
        note = f"D of {flop}, behind {args.port}, taken from its own QN, so no reset reaches it"

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"netlist_fault: {note}")


if __name__ == "__main__":
    main()
