#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True, help="INSTANCE:PIN on the net to change")
    parser.add_argument("--scale", type=float, required=True, help="factor on the net's resistance and capacitance")
    args = parser.parse_args()

    try:
        with open(args.spef) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        print(f"spef_fault: {error}")
        return 1

    # NAME MAP
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"^\*\d+ ", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+", line):
            break

    def resolve(reference):
        parts = reference.split(":")
        parts[0] = names.get(parts[0], parts[0]).replace("\\", "")
        return ":".join(parts)

    # NETS
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET ")]
    target = None
    for start in starts:
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
        for line in lines[start:end]:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("*I", "*P") and resolve(fields[1]) == args.pin:
                if target is not None:
                    print(f"spef_fault: {args.pin} appears on two nets")
                    return 1
                target = (start, end)
    if target is None:
        print(f"spef_fault: no net reaches {args.pin}")
        return 1

    start, end = target
    fields = lines[start].split()
    fields[2] = f"{float(fields[2]) * args.scale:g}"
    lines[start] = " ".join(fields)
    section = None
    for index in range(start + 1, end):
        fields = lines[index].split()
        if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields and section in ("*CAP", "*RES") and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * args.scale:g}"
            lines[index] = " ".join(fields)

    with open(args.copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spef_fault: {resolve(lines[start].split()[1])} scaled by {args.scale:g} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
