#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*(.*?)\s*;", re.MULTILINE)
STITCH = re.compile(r"^scan chain scan_in\[(\d+)\] -> scan_out\[\d+\]: (\d+) flops", re.MULTILINE)


def fail(message):
    print(f"scan-chains: FAIL, {message}")
    sys.exit(1)


def trace(text, chains, first=0):
    flop_of_scd = {}
    q_of_flop = {}
    buffers_on = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        # Hold repair puts delay cells on some links as well
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            buffers_on.setdefault(pins.get("A"), []).append(pins.get("X"))
        if not cell.startswith("sg13g2_sdf"):
            continue
        if "SCD" not in pins or "Q" not in pins:
            fail(f"flop {name} has no SCD or Q connection")
        if pins["SCD"] in flop_of_scd:
            fail(f"net {pins['SCD']} feeds the scan input of two flops")
        flop_of_scd[pins["SCD"]] = name
        q_of_flop[name] = pins["Q"]
    if not flop_of_scd:
        fail("no scan flops in the netlist")

    # Repair after the stitch puts buffers on some links, so every net reached
    # through buffers counts as the same link.
    def reach(net):
        nets = [net]
        for current in nets:
            nets.extend(buffers_on.get(current, []))
        return nets

    out_nets = {port: net.strip() for port, net in ASSIGN.findall(text)}
    members = []
    for chain in range(first, first + chains):
        end = out_nets.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        net = f"scan_in[{chain}]"
        flops = []
        while True:
            nets = reach(net)
            following = [flop_of_scd[each] for each in nets if each in flop_of_scd]
            if end in nets and not following:
                break
            if len(following) != 1 or len(flops) > len(q_of_flop):
                fail(f"chain {chain} has {len(following)} next flops after {len(flops)} flops at net {net}")
            flops.append(following[0])
            net = q_of_flop[following[0]]
        members.append(flops)
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--first", type=int, default=0, help="scan port of the first chain")
    parser.add_argument("--log", help="stitch log whose chain lengths must agree")
    parser.add_argument("--plusargs", help="file for the +length<chain>= lines")
    parser.add_argument("--cut", type=int, help="chain whose middle link is tied low in the copy")
    parser.add_argument("--copy", help="netlist copy with the cut link")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    members = trace(text, args.chains, args.first)
    lengths = [len(flops) for flops in members]
    for chain, length in enumerate(lengths):
        print(f"scan-chains: chain {chain + args.first} has {length} flops")

    if args.log:
        with open(args.log) as handle:
            logged = {int(chain): int(count) for chain, count in STITCH.findall(handle.read())}
        if sorted(logged) != list(range(args.first, args.first + args.chains)):
            fail(f"stitch log {args.log} lists chains {sorted(logged)}")
        for chain, length in enumerate(lengths):
            port = chain + args.first
            if logged[port] != length:
                fail(f"chain {port} has {length} flops in the netlist and {logged[port]} in the stitch log")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain, length in enumerate(lengths):
                handle.write(f"+length{chain}={length}\n")

    # The scan input of the middle flop is tied low, so the chain no longer
    # carries the pattern past that point.
    if args.cut is not None:
        victim = members[args.cut][len(members[args.cut]) // 2]
        start = re.search(rf"^\s*sg13g2_sdf\w+\s+{re.escape(victim)}\s", text, re.MULTILINE).start()
        stop = text.index(");", start)
        statement = text[start:stop]
        cut = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement)
        with open(args.copy, "w") as handle:
            handle.write(text[:start] + cut + text[stop:])
        print(f"scan-chains: chain {args.cut} cut at {victim}, flop {len(members[args.cut]) // 2 + 1}")


if __name__ == "__main__":
    main()
