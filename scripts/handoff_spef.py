import argparse
import os
import re
import sys

from handoff_verilog import Netlist, ParseError

ESCAPE = re.compile(r"\\(.)")


def spef_nets(path):
    """Names of the SPEF's D_NETs, with the name map applied and escapes removed."""
    names = {}
    nets = []
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
                continue
            if words[0] == "*D_NET":
                section = "*D_NET"
                if len(words) != 3:
                    raise ValueError(f"{path}:{number}: unreadable *D_NET line: {line.strip()}")
                name = words[1]
                if name.startswith("*") and name[1:].isdigit():
                    if name not in names:
                        raise ValueError(f"{path}:{number}: {name} is not in the name map")
                    name = names[name]
                nets.append(ESCAPE.sub(r"\1", name))
                continue
            if section == "*NAME_MAP":
                if words[0].startswith("*") and words[0][1:].isdigit():
                    if len(words) != 2:
                        raise ValueError(f"{path}:{number}: unreadable name map line: {line.strip()}")
                    names[words[0]] = words[1]
                elif words[0].startswith("*"):
                    section = None
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets of each SPEF against the nets of two or more pins in the netlist")
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()

    missing_files = [path for path in [args.netlist, *args.spef] if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing_files:
        for path in missing_files:
            print(f"FAIL spef: {path} is missing or empty")
        return 1
    try:
        netlist = Netlist(args.netlist)
    except (ParseError, ValueError) as error:
        print(f"FAIL spef: {error}")
        return 1

    # A net is known by any of the names that assigns join, and is wired
    # when it has two or more pins.
    wired = {}
    single = set()
    for key, (members, count) in netlist.nets().items():
        if count >= 2:
            for name in members:
                wired[name] = key
        else:
            single.update(members)
    wired_count = len(set(wired.values()))

    passed = True
    for path in args.spef:
        label = os.path.basename(path)
        try:
            nets = spef_nets(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            passed = False
            continue
        found = set()
        extra = []
        repeated = []
        for name in nets:
            key = wired.get(name)
            if key is None:
                extra.append(name if name not in single else f"{name} (one pin)")
            elif key in found:
                repeated.append(name)
            else:
                found.add(key)
        missing = sorted(set(wired.values()) - found)
        if missing or extra or repeated:
            print(f"FAIL {label}: {len(nets)} nets, {len(missing)} of the netlist's {wired_count} wired nets missing "
                  f"(first {missing[:5]}), {len(extra)} extra (first {extra[:5]}), {len(repeated)} twice (first {repeated[:5]})")
            passed = False
        else:
            print(f"PASS {label}: {len(nets)} nets, every one of the netlist's {wired_count} nets of two or more pins, none extra")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
