#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "H", "L") and net:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for match in ASSIGN.finditer(text):
        port, net = (net_name(item) for item in match.groups())
        aliases.setdefault(net, []).append(port)
    return text, cells, loads, aliases


def next_stages(net, parity, cells, loads, aliases, chain):
    # Buffers and inverters between two stages are walked through.
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in [net] + aliases.get(net, []):
            if name == f"scan_out[{chain}]":
                found.append(("port", name, parity))
        for inst, pin in loads.get(net, []):
            master, pins, _, _ = cells[inst]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, parity))
            elif master.startswith(("DLL", "DHL")) and pin == "D":
                found.append(("latch", inst, parity))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                pending.append((pins["Y"], parity))
            elif master.startswith("INV") and pin == "A":
                pending.append((pins["Y"], parity ^ 1))
    return found


def trace(chain, cells, loads, aliases):
    flops = []
    latches = []
    net = f"scan_in[{chain}]"
    parity = 0
    while True:
        found = next_stages(net, parity, cells, loads, aliases, chain)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            problem = "ends" if not found else f"forks into {len(found)} stages"
            return flops, latches, parity, f"trace {problem} after {len(flops)} flops, at {where}"
        kind, name, parity = found[0]
        if kind == "port":
            return flops, latches, parity, ""
        if kind == "latch":
            latches.append((len(flops), name))
            net = cells[name][1]["Q"]
        else:
            if name in flops:
                return flops, latches, parity, f"trace loops at {name}"
            flops.append(name)
            parity ^= 1
            net = cells[name][1]["QN"]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a quad_agent netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's expected lengths and inversions")
    parser.add_argument("--break-chain", type=int, help="chain whose middle flop gets its SI tied low")
    parser.add_argument("--broken", help="netlist copy written with the broken chain")
    args = parser.parse_args()

    text, cells, loads, aliases = read_netlist(args.netlist)
    scan_flops = sum(1 for master, _, _, _ in cells.values() if master.startswith("SDF"))
    if scan_flops == 0:
        sys.exit(f"{args.netlist}: no scan flops")

    # EXPECTED LENGTHS
    # The stitch splits the scan flops into chains that differ by one flop at
    # most, the longer ones first.
    balanced = [scan_flops // CHAINS + (1 if chain < scan_flops % CHAINS else 0) for chain in range(CHAINS)]

    plusargs = []
    traced = []
    print(f"{args.netlist}: {scan_flops} scan flops")
    print("chain  expected  traced  inverted  lockup latches")
    for chain in range(CHAINS):
        flops, latches, parity, problem = trace(chain, cells, loads, aliases)
        traced.append(flops)
        lockups = ", ".join(f"after flop {position}" for position, _ in latches) or "none"
        status = problem or ("yes" if parity else "no")
        print(f"{chain:5}  {balanced[chain]:8}  {len(flops):6}  {status:8}  {lockups}")
        # An unfinished trace gives no parity, so the one of the flops alone is expected.
        expected_parity = parity if not problem else balanced[chain] % 2
        plusargs += [f"+length{chain}={balanced[chain]}", f"+invert{chain}={expected_parity}"]

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(plusargs) + "\n")

    # BROKEN COPY
    if args.break_chain is not None:
        flops = traced[args.break_chain]
        if not flops:
            sys.exit(f"chain {args.break_chain} has no traced flop to break")
        victim = flops[len(flops) // 2]
        _, _, start, end = cells[victim]
        body, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SI(1'b0)", text[start:end])
        if count != 1:
            sys.exit(f"{victim}: expected one SI pin, found {count}")
        with open(args.broken, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        print(f"chain {args.break_chain}: SI of flop {len(flops) // 2} ({victim.strip()}) tied low in {args.broken}")


if __name__ == "__main__":
    main()
