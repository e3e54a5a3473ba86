import argparse
import os
import sys

from handoff_verilog import Netlist, ParseError


def write_wrapper(netlist_path, out):
    """A module with the lane's ports that holds one mud_lane, for timing the lane's Liberty view."""
    netlist = Netlist(netlist_path)
    names = []
    lines = []
    seen = set()
    for bit, kind in netlist.ports.items():
        base = bit.split("[")[0]
        if base in seen:
            continue
        seen.add(base)
        names.append(base)
        if base in netlist.buses:
            bits = netlist.buses[base]
            lines.append(f" {kind} [{bits[0]}:{bits[-1]}] {base};")
        else:
            lines.append(f" {kind} {base};")
    with open(out, "w") as handle:
        handle.write(f"module {netlist.name}_wrapper ({', '.join(names)});\n")
        handle.write("\n".join(lines) + "\n\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f" {netlist.name} u_lane ({connections});\n")
        handle.write("endmodule\n")
    print(f"wrapper: {len(names)} ports of {netlist.name} in {out}")
    return 0


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output") or words[2] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            slacks[(words[0], words[2])] = (words[1], None if words[3] == "none" else float(words[3]))
    if not slacks:
        raise ValueError(f"{path} holds no slacks")
    return slacks


def compare(args):
    for path in (args.view, args.netlist):
        if not os.path.isfile(path):
            print(f"FAIL lane view {args.corner}: {path} not found")
            return 1
    try:
        view = read_slacks(args.view)
        netlist = read_slacks(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL lane view {args.corner}: {error}")
        return 1

    passed = True
    if set(view) != set(netlist):
        print(f"FAIL lane view {args.corner}: ports differ, {sorted(set(view) ^ set(netlist))[:5]}")
        return 1
    worst = {}
    failed = []
    for key in sorted(view):
        port, delay = key
        kind, view_slack = view[key]
        netlist_slack = netlist[key][1]
        if view_slack is None and netlist_slack is None:
            continue
        if view_slack is None or netlist_slack is None:
            failed.append(f"{port} {delay}: view {view_slack}, netlist {netlist_slack}")
            continue
        error = view_slack - netlist_slack
        group = (kind, delay)
        if group not in worst or abs(error) > abs(worst[group][1]):
            worst[group] = (port, error)
        if abs(error) > args.tolerance:
            failed.append(f"{port} {delay}: view {view_slack:.3f}, netlist {netlist_slack:.3f} ns ({error:+.3f})")

    # Clock-to-output shows in the outputs' slack, setup and hold in the
    # inputs'. The named ports must be among the timed ones.
    for port in args.port:
        if (port, "max") not in view or view[(port, "max")][1] is None:
            failed.append(f"{port}: not timed in the view")
    for (kind, delay), (port, error) in sorted(worst.items()):
        what = {"output": "clock to output", "input": "setup" if delay == "max" else "hold"}[kind]
        if kind == "output" and delay == "min":
            what = "shortest clock to output"
        count = sum(1 for key, value in view.items() if value[0] == kind and key[1] == delay and value[1] is not None)
        print(f"{args.corner} {what:24} {count:4} ports, worst {port} {error:+.3f} ns")
    for port in args.port:
        for delay in ("max", "min"):
            if (port, delay) in view and view[(port, delay)][1] is not None and netlist[(port, delay)][1] is not None:
                print(f"{args.corner} {port:16} {delay} view {view[(port, delay)][1]:8.3f} netlist "
                      f"{netlist[(port, delay)][1]:8.3f} ns")
    if failed:
        for line in failed:
            print(f"FAIL lane view {args.corner}: {line}")
        print(f"FAIL lane view {args.corner}: {len(failed)} port slacks off by more than {args.tolerance} ns")
        passed = False
    else:
        print(f"PASS lane view {args.corner}: every port slack within {args.tolerance} ns of the netlist's")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="The lane's Liberty view against its netlist and SPEF")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("view")
    check.add_argument("netlist")
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ns")
    check.add_argument("--port", action="append", default=[], help="a port that must be timed in the view")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            return write_wrapper(args.netlist, args.out)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL wrapper: {error}")
        return 1
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
