import argparse
import os
import sys

from handoff_verilog import Netlist, ParseError


def report(label, missing, extra, what):
    if not missing and not extra:
        print(f"PASS {label}: {what}")
        return True
    print(f"FAIL {label}: {len(missing)} missing from the hand-off netlist (first {sorted(missing)[:5]}), "
          f"{len(extra)} extra (first {sorted(extra)[:5]})")
    return False


def main():
    parser = argparse.ArgumentParser(description="Hand-off netlist against the netlist written from the database")
    parser.add_argument("database_netlist")
    parser.add_argument("handoff_netlist")
    parser.add_argument("--label", default="netlist")
    args = parser.parse_args()

    for path in (args.database_netlist, args.handoff_netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL {args.label}: {path} is missing or empty")
            return 1
    try:
        reference = Netlist(args.database_netlist)
        handoff = Netlist(args.handoff_netlist)
    except (ParseError, ValueError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1

    passed = True
    if reference.name != handoff.name:
        print(f"FAIL {args.label} module: {handoff.name}, the database {reference.name}")
        passed = False
    else:
        print(f"PASS {args.label} module: {handoff.name}")

    ports = {f"{name} {kind}" for name, kind in reference.ports.items()}
    handoff_ports = {f"{name} {kind}" for name, kind in handoff.ports.items()}
    passed &= report(f"{args.label} ports", ports - handoff_ports, handoff_ports - ports, f"{len(ports)} port bits")

    instances = set(reference.instances)
    handoff_instances = set(handoff.instances)
    passed &= report(f"{args.label} instances", instances - handoff_instances, handoff_instances - instances,
                     f"{len(instances)} instances")

    nets = reference.wires | set(reference.ports)
    handoff_nets = handoff.wires | set(handoff.ports)
    passed &= report(f"{args.label} nets", nets - handoff_nets, handoff_nets - nets, f"{len(nets)} nets")

    # Every common instance must be of the same cell with the same net on every pin bit.
    cells = []
    pins = []
    for name in sorted(instances & handoff_instances):
        cell, connections = reference.instances[name]
        handoff_cell, handoff_connections = handoff.instances[name]
        if cell != handoff_cell:
            cells.append(f"{name} {handoff_cell}, database {cell}")
            continue
        for pin in sorted(set(connections) | set(handoff_connections)):
            if connections.get(pin) != handoff_connections.get(pin):
                pins.append(f"{name}/{pin}")
    if cells:
        print(f"FAIL {args.label} cells: {len(cells)} instances of another cell (first {cells[:5]})")
        passed = False
    else:
        print(f"PASS {args.label} cells: every instance of its database cell")
    if pins:
        print(f"FAIL {args.label} connections: {len(pins)} pins on another net (first {pins[:5]})")
        passed = False
    else:
        count = sum(len(connections) for cell, connections in reference.instances.values())
        print(f"PASS {args.label} connections: {count} instance pins on the same nets")

    assigns = set(reference.assigns)
    handoff_assigns = set(handoff.assigns)
    passed &= report(f"{args.label} assigns", assigns - handoff_assigns, handoff_assigns - assigns,
                     f"{len(assigns)} assigned bits")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
