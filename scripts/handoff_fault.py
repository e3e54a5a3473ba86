import argparse
import re
import sys


def liberty(args):
    """Adds a delay to every clock-to-output value of one pin."""
    with open(args.source) as handle:
        lines = handle.readlines()
    inside = False
    in_table = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(rf'\s*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)', line):
            inside = True
        elif inside and re.match(r'\s*pin\s*\(', line):
            break
        if inside and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            in_table = True
        if in_table and "values" in line:
            lines[index] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + args.add:.5f}", line)
            changed += 1
            in_table = False
    if changed == 0:
        print(f"handoff_fault: no cell_rise or cell_fall table of {args.pin} in {args.source}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"handoff_fault: {changed} tables of {args.pin} {args.add:+} ns")
    return 0


def lef(args):
    """Moves the shapes of one pin along x."""
    with open(args.source) as handle:
        lines = handle.readlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[index] = f"        RECT  {x1 + args.shift:.3f} {y1:.3f} {x2 + args.shift:.3f} {y2:.3f} ;\n"
            moved += 1
    if moved == 0:
        print(f"handoff_fault: pin {args.pin} has no RECT in {args.source}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    return 0


def netlist(args):
    """Trades the nets of the A and B pins of the first two-input NAND whose two nets differ, and prints its name."""
    with open(args.source) as handle:
        text = handle.read()
    for match in re.finditer(r"^ sg13g2_nand2_1 (\S+) \((.*?)\);$", text, flags=re.M | re.S):
        body = match.group(2)
        first = re.search(r"\.A\(([^()]+)\)", body)
        second = re.search(r"\.B\(([^()]+)\)", body)
        if first is None or second is None or first.group(1) == second.group(1):
            continue
        swapped = body.replace(first.group(0), "\0").replace(second.group(0), f".B({first.group(1)})")
        swapped = swapped.replace("\0", f".A({second.group(1)})")
        with open(args.out, "w") as handle:
            handle.write(text[:match.start(2)] + swapped + text[match.end(2):])
        print(match.group(1).lstrip("\\"))
        return 0
    print(f"handoff_fault: no sg13g2_nand2_1 with two nets in {args.source}")
    return 1


def spef(args):
    """Leaves out one D_NET of two or more connections, the middle one, and prints its name."""
    with open(args.source) as handle:
        text = handle.read()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], flags=re.M))
    blocks = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, flags=re.M | re.S))
    candidates = [block for block in blocks if len(re.findall(r"^\*[IP] ", block.group(0), flags=re.M)) >= 2]
    if not candidates:
        print(f"handoff_fault: no D_NET with two connections in {args.source}")
        return 1
    block = candidates[len(candidates) // 2]
    with open(args.out, "w") as handle:
        handle.write(text[:block.start()] + text[block.end():])
    name = names.get(block.group(1), block.group(1))
    print(re.sub(r"\\(.)", r"\1", name))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bad copies of hand-off views for the view checks' fault cases")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("liberty")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--pin", required=True)
    command.add_argument("--add", type=float, required=True, help="ns")
    command = commands.add_parser("lef")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--pin", required=True)
    command.add_argument("--shift", type=float, required=True, help="um")
    for name in ("netlist", "spef"):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("out")
    args = parser.parse_args()
    return {"liberty": liberty, "lef": lef, "netlist": netlist, "spef": spef}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
