"""Functional ECO from two synthesized netlists of the same top.

Every input pin of a register, latch, clock gate or macro, and every output
port, is compared between the netlist that the routed database was built
from (--old) and the netlist of the changed RTL (--new). Cones of equal
structure are equal. Otherwise both cones are simulated over the same
random values of their leaves (register and macro outputs, ports), and a
pin whose values differ, whose cone reads other leaves, or whose function
is too rarely 1 or 0 for the patterns to tell, takes the new cone. That cone is written as OpenROAD
commands that build it in the database from new cells and reconnect the
pin. Clock pins take a clock net of a kept register, and every other cone
is copied down to register and macro outputs and ports. Registers that the
new netlist lacks are removed. flow/eco/logic.tcl sources the commands, and
sign-off's equivalence check proves the result against the new netlist.
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from netlist_cones import Cones, Netlist, Signatures, lef_pin_directions, liberty_functions  # noqa: E402


def rtl_port_directions(path, module):
    directions = {}
    text = open(path).read()
    body = text[text.index("module " + module):]
    body = body[:body.index(");")]
    for match in re.finditer(r"\b(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", body):
        direction, _, msb, lsb, name = match.groups()
        directions[name] = direction.upper()
    return directions


def match_unnamed(old, new, directions, functions):
    """Give the new netlist's unnamed registers (_123_) the names of the old
    netlist's registers with the same input functions. Registers matched in
    one round name their outputs for the next, so that chains of unnamed
    registers are matched from their named ends. A new register left
    unmatched gets a name of its own, since its number may name another cell
    in the database."""

    def unnamed(netlist):
        return set(name for name, (master, pins) in netlist.cells.items()
                   if re.fullmatch(r"_\d+_", name) and master.startswith(("sg13g2_df", "sg13g2_sdf")))

    def signatures(netlist, anonymous):
        cones = Cones(netlist, directions, {}, anonymous)
        values = Signatures(cones, functions)
        found = {}
        for name in anonymous:
            master, pins = netlist.cells[name]
            master = PLAIN_MASTERS.get(master, master)
            key = (master,) + tuple((pin, tuple(values.value(b) for b in bits)) for pin, bits in sorted(pins.items())
                                    if pin not in ("SCD", "SCE") and cones.pin_direction(master, pin) != "OUTPUT")
            found.setdefault(key, []).append(name)
        return found

    old_left = unnamed(old)
    new_left = unnamed(new)
    original_names = {}
    matched = 0
    while old_left and new_left:
        old_found = signatures(old, old_left)
        new_found = signatures(new, new_left)
        names = {}
        for key, new_names in new_found.items():
            old_names = old_found.get(key, [])
            if len(new_names) == 1 and len(old_names) == 1:
                names[new_names[0]] = old_names[0]
        if not names:
            break
        new.rename(names)
        for original, given in names.items():
            original_names[original] = given
        new_left = set(n for n in new_left if n not in names)
        new_left = set(names.get(n, n) for n in new_left)
        old_left -= set(names.values())
        matched += len(names)
    fresh = {}
    for index, name in enumerate(sorted(new_left)):
        fresh[name] = "eco_register_%d" % index
    new.rename(fresh)
    print("unnamed registers matched: %d; left unmatched: new %s (renamed %s), old %s"
          % (matched, sorted(new_left), sorted(fresh.values()), sorted(old_left)))
    return {given: original for original, given in list(original_names.items()) + list(fresh.items())}


def tcl_name(name):
    return "{" + name + "}"


SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
                "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}

PLAIN_MASTERS = {scan: plain for plain, scan in SCAN_MASTERS.items()}


class Patch:
    """OpenROAD commands that build the new netlist's changed cones."""

    def __init__(self, new, new_cones, new_values, reuse):
        self.new = new
        self.cones = new_cones
        self.values = new_values
        self.reuse = reuse      # signature -> endpoint of the new netlist whose database net carries it
        self.lines = []
        self.built = {}         # new netlist bit -> Tcl variable
        self.counter = 0
        self.cells = 0
        self.reused = 0
        self.ties = 0
        self.gates = []         # new netlist bit of each eco_gate call, in order (None for a tie)

    def variable(self):
        self.counter += 1
        return "n(%d)" % self.counter

    def pin_name(self, name, pin, index):
        bits = self.new.cells[name][1][pin]
        if len(bits) == 1:
            return pin
        return "%s[%d]" % (pin, len(bits) - 1 - index)

    def database_net(self, point):
        name, pin, index = point
        if name == "port":
            return "[eco_output_source %s]" % tcl_name(pin)
        return "[eco_pin_net %s %s]" % (tcl_name(name), tcl_name(self.pin_name(name, pin, index)))

    def build(self, bit):
        """Tcl variable naming a database net that carries the new netlist's bit."""
        bit = self.new.resolve(bit)
        if bit in self.built:
            return self.built[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.built:
                stack.pop()
                continue
            pending = []
            line = None
            target = self.variable()
            value = self.values.value(top)
            if top.startswith("1'b") or (top in self.cones.driver and self.new.cells[self.cones.driver[top][0]][0].startswith("sg13g2_tie")):
                self.ties += 1
                self.gates.append(None)
                line = "set %s [eco_tie %s]" % (target, "1" if value else "0")
            elif self.values.informative(value) and value in self.reuse:
                self.reused += 1
                line = "set %s %s" % (target, self.database_net(self.reuse[value]))
            elif top not in self.cones.driver:
                line = "set %s [eco_input_net %s]" % (target, tcl_name(top))
            else:
                name, pin, index = self.cones.driver[top]
                master, pins = self.new.cells[name]
                if self.cones.is_boundary(master):
                    line = "set %s [eco_pin_net %s %s]" % (target, tcl_name(name), tcl_name(self.pin_name(name, pin, index)))
                else:
                    connections = []
                    for input_pin, bits in sorted(pins.items()):
                        if self.cones.pin_direction(master, input_pin) == "OUTPUT":
                            continue
                        input_bit = self.new.resolve(bits[0])
                        if input_bit not in self.built:
                            pending.append(input_bit)
                        else:
                            connections.append("%s $%s" % (input_pin, self.built[input_bit]))
                    if not pending:
                        self.cells += 1
                        self.gates.append(top)
                        line = "set %s [eco_gate %s [list %s] %s]" % (target, master, " ".join(connections), pin)
            if pending:
                self.counter -= 1
                stack += pending
                continue
            self.lines.append(line)
            self.built[top] = target
            stack.pop()
        return self.built[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-rtl", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--names", required=True, help="renames that give unnamed registers the new netlist's names")
    args = parser.parse_args()

    directions = lef_pin_directions(args.lef)
    directions["mud_lane"] = rtl_port_directions(args.lane_rtl, "mud_lane")
    old = Netlist(args.old)
    new = Netlist(args.new)
    functions = liberty_functions(args.liberty)
    synthesis_names = match_unnamed(old, new, directions, functions)
    table = {}
    old_cones = Cones(old, directions, table)
    new_cones = Cones(new, directions, table)
    old_points = old_cones.endpoints()
    new_points = new_cones.endpoints()
    old_values = Signatures(old_cones, functions)
    new_values = Signatures(new_cones, functions)

    changed = []
    differs = []
    supports = []
    unchanged = 0

    def is_register(cell):
        return cell[0] != "port" and not cell[0].startswith("sg13g2_tie") and old_cones.is_boundary(cell[0])
    added_cells = sorted(n for n in set(new.cells) - set(old.cells) if is_register(new.cells[n]))
    removed_cells = sorted(n for n in set(old.cells) - set(new.cells) if is_register(old.cells[n]))
    for point, bit in sorted(new_points.items()):
        if point[0] in added_cells:
            changed.append(point)
            continue
        if point not in old_points:
            changed.append(point)
            continue
        value = new_values.value(bit)
        leaf = (bit.startswith("1'b") or bit in new.inputs
                or new_cones.driver.get(bit, ("", "", 0))[1] in ("Q", "Q_N", "GCLK", "L_HI", "L_LO"))
        if new_cones.key(bit) == old_cones.key(old_points[point]):
            unchanged += 1
        elif value != old_values.value(old_points[point]):
            changed.append(point)
            differs.append(point)
        elif new_cones.support(bit) != old_cones.support(old_points[point]):
            # Equal patterns over cones that read different leaves: the
            # functions may differ only where a wide decode is true, which
            # random patterns seldom reach (closure run 15's commit logic
            # behind an address decode), so the new cone is copied.
            changed.append(point)
            supports.append(point)
        elif not (leaf or new_values.informative(value)):
            # too rare a function for the patterns to tell, so copied
            changed.append(point)
        else:
            unchanged += 1
    print("endpoints: %d unchanged, %d changed (%d of them with a different function, %d reading other leaves, the rest too rare a function to tell); registers: %d added, %d removed"
          % (unchanged, len(changed), len(differs), len(supports), len(added_cells), len(removed_cells)))

    # REUSE
    # Only clock nets are taken from the database, from the clock pins of
    # kept registers, and flow/eco/logic.tcl then picks the nearest leaf.
    # Every other cone is copied down to register and macro outputs and
    # ports: on closure run 15's top a net taken from an unchanged pin
    # carried the routed top's hold delay cells (4.7 ns on the path from
    # u_axil_regs.ack_reg) into the copied commit logic.
    changed_set = set(changed)
    reuse = {}
    for point, bit in sorted(new_points.items()):
        if point in changed_set or point[0] in added_cells or point[1] != "CLK":
            continue
        reuse.setdefault(new_values.value(bit), point)
    patch = Patch(new, new_cones, new_values, reuse)

    # NEW REGISTERS
    lines = ["# Generated by scripts/eco_patch.py from %s and %s." % (args.old, args.new)]
    for name in added_cells:
        master = new.cells[name][0]
        if master.startswith(("sg13g2_df",)):
            lines.append("eco_register %s %s" % (tcl_name(name), SCAN_MASTERS[master]))
        else:
            raise SystemExit("eco_patch: new cell %s of %s is not a register" % (name, master))
    for name in removed_cells:
        lines.append("eco_remove_register %s" % tcl_name(name))

    # CHANGED PINS
    connections = []
    for point in changed:
        name, pin, index = point
        net = patch.build(new_points[point])
        if name == "port":
            connections.append("eco_drive_output %s $%s" % (tcl_name(pin), net))
        else:
            connections.append("eco_connect %s %s $%s" % (tcl_name(name), tcl_name(patch.pin_name(name, pin, index)), net))
    lines += patch.lines + connections
    print("cells copied %d, nets reused %d, tie cells %d" % (patch.cells, patch.reused, patch.ties))
    for point in changed:
        print("  changed", point, "(function differs)" if point in differs
              else "(reads other leaves)" if point in supports else "(rare function)")
    for name in added_cells:
        print("  added", name, new.cells[name][0])
    for name in removed_cells:
        print("  removed", name, old.cells[name][0])
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # NAMES
    # Synthesis numbers unnamed registers and their output nets anew in each
    # netlist, so the database's names (the old netlist's, or eco_register_N
    # and eco_net_N for new ones) are given back as the new netlist's once
    # the patch is done, for sign-off's equivalence check, which pairs such
    # registers by name.
    with open(args.names, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py: database name, new netlist's name and output net.\n")
        for given, original in sorted(synthesis_names.items()):
            if given != original:
                q_net = new.resolve(new.cells[given][1]["Q"][0])
                handle.write("eco_register_name %s %s %s\n" % (tcl_name(given), tcl_name(original), tcl_name(q_net)))
        # Copied gates' output nets take the new netlist's names as well,
        # since the check finds an unnamed register through the inverter
        # behind it.
        for index, bit in enumerate(patch.gates):
            if bit is not None:
                handle.write("eco_net_name eco_cell_%d %s\n" % (index + 1, tcl_name(bit)))


if __name__ == "__main__":
    main()
