#!/usr/bin/env python3
# ECO patch from the base and patched netlists

import argparse
import itertools
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}
TIE_FANOUT = 8


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def is_buffer(design, name):
    return design.insts[name][0].startswith(("BUF", "HB"))


def loads_through_buffers(design, net):
    found = []
    for inst, pin, _ in design.loads.get(net, []):
        if inst != "=" and is_buffer(design, inst):
            found += loads_through_buffers(design, design.insts[inst][1]["Y"])
        elif inst != "=":
            found.append((inst, pin))
    return found


class Reach:
    """Compare points in the combinational fan-out of nets and pins, as bit
    sets over one numbering of the points shared by both netlists"""

    numbers = {}

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.memo = {}

    @classmethod
    def bit(cls, point):
        return 1 << cls.numbers.setdefault(point, len(cls.numbers))

    @classmethod
    def names(cls, mask):
        return {point for point, k in cls.numbers.items() if mask >> k & 1}

    def pin(self, inst, pin):
        cell, pins = self.design.insts[inst]
        if self.library.is_sequential(cell):
            return self.bit(f"d:{inst}") if pin == "D" else 0
        if self.library.is_clock_gate(cell):
            return self.bit(f"e:{inst}") if pin == "ENA" else 0
        if self.library.is_macro(cell):
            return self.bit(f"m:{inst}.{pin}")
        mask = 0
        for output in self.library.functions.get(cell, {}):
            if output in pins:
                mask |= self.net(pins[output])
        return mask

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = 0
        mask = self.bit(f"o:{net}") if self.design.ports.get(net) == "output" else 0
        for load, load_pin, _ in self.design.loads.get(net, []):
            if load == "=":
                mask |= self.bit(f"o:{load_pin}")
            else:
                mask |= self.pin(load, load_pin)
        self.memo[net] = mask
        return mask


def register_reach(design, library):
    reach = Reach(design, library)
    found = {}
    for name, (cell, pins) in design.insts.items():
        if library.is_sequential(cell):
            mask = 0
            for output in ("Q", "QN"):
                if output in pins:
                    for inst, pin in loads_through_buffers(design, pins[output]):
                        if pin not in ("SI", "SE"):
                            mask |= reach.pin(inst, pin)
            found[name] = mask
    return found, reach


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, values))


def sibling_for(library, cell, pin, constant, connected):
    """An input of the same cell that can stand in for the constant: the
    cell gives the same output with the pin on that input as with the pin
    tied, for every input value (x | x = x | 0, x & x = x & 1)."""
    functions = library.functions[cell]
    inputs = sorted(name for name in connected if name not in functions)
    for other in inputs:
        if other == pin:
            continue
        same = True
        for values in itertools.product([False, True], repeat=len(inputs)):
            assignment = dict(zip(inputs, values))
            tied = dict(assignment, **{pin: constant == "1"})
            joined = dict(assignment, **{pin: assignment[other]})
            if any(evaluate(f, tied) != evaluate(f, joined) for f in functions.values()):
                same = False
                break
        if same:
            return other
    return None


def single_input(library, cell, pins, pin, constant):
    """The input net whose value, or its inverse, the cell gives out with
    the pin held at the constant: (net, inverted), or None"""
    function = library.functions[cell].get("Y")
    if function is None:
        return None
    inputs = [name for name in pins if name not in library.functions[cell]]
    nets = sorted({pins[name] for name in inputs if name != pin})
    for net in nets:
        for inverted in (False, True):
            same = True
            for values in itertools.product([False, True], repeat=len(nets)):
                by_net = dict(zip(nets, values))
                assignment = {name: by_net[pins[name]] for name in inputs if name != pin}
                assignment[pin] = constant == "1"
                if evaluate(function, assignment) != (by_net[net] != inverted):
                    same = False
                    break
            if same:
                return net, inverted
    return None


def existing_net(design, net, inverted):
    """A base net that carries the net's value, or its inverse: the net
    itself, the input of the inverter that drives it, or the output of an
    inverter that it drives"""
    if not inverted:
        return net
    driver = design.driver.get(net)
    if driver is not None and driver[0] != "=":
        cell, pins = design.insts[driver[0]]
        if library.functions.get(cell, {}).get("Y") == "!A":
            return pins["A"]
    for inst, pin, _ in sorted(design.loads.get(net, [])):
        if inst == "=":
            continue
        cell, pins = design.insts[inst]
        if pin == "A" and library.functions.get(cell, {}).get("Y") == "!A" and "Y" in pins:
            return pins["Y"]
    return None


def equivalent(base, eco, library, work, label):
    """Combinational equivalence of two netlists cut at their registers,
    by ABC on BLIF that Yosys writes from the cut netlists"""
    paths = {}
    for design, tag, module in ((base, "x", "gold"), (eco, "y", "gate")):
        verilog = os.path.join(work, f"{label}_{module}.v")
        netlist.write_cut(design, library, verilog, module, tag, skip_outputs=[r"^scan_out"])
        paths[module] = os.path.join(work, f"{label}_{module}.blif")
        script = f"read_verilog {verilog}; proc; techmap; opt_clean -purge; write_blif {paths[module]}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 -C 1000000 {paths['gold']} {paths['gate']}"],
                            capture_output=True, text=True)
    said = [line for line in result.stdout.splitlines() if "EQUIVALENT" in line or "equivalent" in line]
    with open(os.path.join(work, f"{label}_cec.log"), "w") as log:
        log.write(result.stdout)
    verdict = said[0].strip() if said else "no verdict"
    return verdict.startswith("Networks are equivalent"), verdict[:100]


parser = argparse.ArgumentParser(description="Find the ECO's edit of the base database's netlist.")
parser.add_argument("--base", required=True, help="netlist written from the base database")
parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--work", required=True, help="folder for the cut netlists and logs")
parser.add_argument("--tcl", required=True, help="edit script to write for OpenROAD")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

# Read both netlists and the kit's cell functions
library = netlist.kit_library(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
base = netlist.read_netlist(args.base)
eco = netlist.read_netlist(args.eco)
base.index(library)
eco.index(library)
base_registers = {name for name, (cell, _) in base.insts.items() if library.is_sequential(cell)}
eco_registers = {name for name, (cell, _) in eco.insts.items() if library.is_sequential(cell)}
print(f"find_patch: base {len(base.insts)} cells, {len(base_registers)} registers; "
      f"patched {len(eco.insts)} cells, {len(eco_registers)} registers")
if base_registers != eco_registers:
    new = sorted(eco_registers - base_registers)
    gone = sorted(base_registers - eco_registers)
    fail(f"registers differ ({len(new)} new, {len(gone)} gone: {(new + gone)[:4]}); "
         "the patch would need new flops, which this stage does not place")

# Compare the netlists as they are
same, verdict = equivalent(base, eco, library, args.work, "before")
print(f"find_patch: base against patched netlist: {verdict}")
if same:
    print("find_patch: nothing to change")
    open(args.tcl, "w").write("set eco_cells {}\nset eco_edits {}\n")
    sys.exit(0)

# Registers whose outputs reach other compare points in the two netlists.
# A register whose reach shrinks is one that the patched RTL no longer
# reads in part of its logic; its extra loads in the base are the edit.
sys.setrecursionlimit(200000)
base_reach, base_pins = register_reach(base, library)
eco_reach, _ = register_reach(eco, library)
shrunk = [name for name in sorted(base_reach) if eco_reach[name] != base_reach[name]
          and eco_reach[name] & ~base_reach[name] == 0]
grown = [name for name in sorted(base_reach) if eco_reach[name] & ~base_reach[name]]
print(f"find_patch: {len(shrunk)} registers reach fewer compare points in the patched netlist, "
      f"{len(grown)} reach more")
for name in shrunk:
    print(f"  {name}: {bin(base_reach[name]).count('1')} points in the base, "
          f"{bin(eco_reach[name]).count('1')} patched")
if not shrunk or grown:
    fail("the change is not a removed dependency; copy the changed cones instead")

# Cut each extra load: a load whose fan-out reaches a point that the
# patched netlist does not reach from this register is tied to the
# register's value that the patched logic assumes, tried both ways. An
# inverter whose loads are mixed is passed through, and its own extra
# loads take the opposite value.
def extra_loads(net, allowed, inverted):
    found = []
    for inst, pin in loads_through_buffers(base, net):
        if pin in ("SI", "SE"):
            continue
        cell, pins = base.insts[inst]
        if not base_pins.pin(inst, pin) & ~allowed:
            continue
        output = pins.get("Y")
        if library.functions.get(cell, {}).get("Y") == "!A" and output is not None:
            below = extra_loads(output, allowed, not inverted)
            every = [load for load in loads_through_buffers(base, output) if load[1] not in ("SI", "SE")]
            if len(below) < len(every):
                found += below
                continue
        # A cell whose output also feeds logic that keeps the register is
        # copied: the copy takes the edit and drives only the loads beyond.
        moved = None
        if output is not None:
            every = [load for load in loads_through_buffers(base, output) if load[1] not in ("SI", "SE")]
            beyond = [load for load in every if base_pins.pin(*load) & ~allowed]
            if len(beyond) < len(every):
                moved = beyond
        found.append((inst, pin, inverted, moved))
    return found


edits = []
for name in shrunk:
    cell, pins = base.insts[name]
    extra = extra_loads(pins.get("QN", pins.get("Q")), eco_reach[name], False)
    print(f"find_patch: {name}: {len(extra)} loads reach beyond the patched logic")
    edits.append((name, extra))


def apply_edits(design, edits, constants):
    """The base netlist with each extra load on its constant: on a pin of
    its own cell where the function allows, else on a tie cell. A cell
    that is copied keeps its own pins, and its copy takes the edit."""
    cells = []
    changes = []
    tie_loads = {}
    copies = 0
    for (register, extra), register_constant in zip(edits, constants):
        for inst, pin, inverted, moved in extra:
            constant = "01"[(register_constant == "1") != inverted]
            cell, pins = design.insts[inst]
            target = inst

            # A copy that would only pass on one of its inputs, or its
            # inverse, is left out when the base already has a net with
            # that value: its loads move there. The copy would stand in the
            # ECO room, far from both its driver and its loads.
            if moved is not None:
                literal = single_input(library, cell, pins, pin, constant)
                reused = existing_net(design, *literal) if literal is not None else None
                if reused is not None:
                    print(f"find_patch: {inst}: its {len(moved)} loads beyond the patched logic go to "
                          f"{reused}, which carries {'~' if literal[1] else ''}{literal[0]}")
                    for load, load_pin in moved:
                        changes.append((load, load_pin, design.insts[load][1][load_pin], reused))
                    continue
            if moved is not None:
                target = f"eco_copy_{copies}"
                net = f"eco_copy_{copies}_net"
                copies += 1
                copy_pins = {name: (net if name == "Y" else value) for name, value in pins.items()}
                cells.append((target, cell, copy_pins))
                for load, load_pin in moved:
                    changes.append((load, load_pin, design.insts[load][1][load_pin], net))
                pins = copy_pins
            other = sibling_for(library, cell, pin, constant, pins)
            if other is not None:
                if target == inst:
                    changes.append((inst, pin, pins[pin], pins[other]))
                else:
                    pins[pin] = pins[other]
            else:
                tie_loads.setdefault(constant, []).append((target, pin, pins))
    for constant, loads in sorted(tie_loads.items()):
        master, output = TIE_CELLS[constant]
        for k in range(0, len(loads), TIE_FANOUT):
            name = f"eco_tie_{constant}_{k // TIE_FANOUT}"
            net = f"eco_tie_{constant}_{k // TIE_FANOUT}_net"
            cells.append((name, master, {output: net}))
            for inst, pin, pins in loads[k:k + TIE_FANOUT]:
                if inst.startswith("eco_copy_"):
                    pins[pin] = net
                else:
                    changes.append((inst, pin, pins[pin], net))
    return cells, changes


def patched_netlist(design, cells, changes):
    insts = {name: (cell, dict(pins)) for name, (cell, pins) in design.insts.items()}
    for name, master, pins in cells:
        insts[name] = (master, dict(pins))
    for inst, pin, _, net in changes:
        insts[inst][1][pin] = net
    patched = netlist.Netlist(design.ports, insts, design.assigns)
    patched.index(library)
    return patched


found = None
for constants in itertools.product("10", repeat=len(edits)):
    cells, changes = apply_edits(base, edits, constants)
    same, verdict = equivalent(patched_netlist(base, cells, changes), eco, library, args.work, "after")
    print(f"find_patch: loads tied to {', '.join(constants)}: {len(cells)} new cells, "
          f"{len(changes)} pins moved: {verdict}")
    if same:
        found = (cells, changes)
        break
if found is None:
    fail("no reconnection makes the base equal to the patched netlist")

# Write the edit for OpenROAD: new cells, then each pin onto its net
cells, changes = found
with open(args.tcl, "w") as out:
    out.write("# ECO edit found by eco/find_patch.py\n")
    out.write("set eco_cells {\n")
    for name, master, pins in cells:
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
        out.write(f"  {{{name} {master} {{{connections}}}}}\n")
    out.write("}\nset eco_edits {\n")
    for inst, pin, old, net in changes:
        out.write(f"  {{{{{inst}}} {pin} {{{old}}} {{{net}}}}}\n")
    out.write("}\n")
print(f"find_patch: wrote {args.tcl}: {len(cells)} new cells, {len(changes)} pins moved")
print("PASS find_patch: the edited base netlist is equivalent to the patched netlist")
