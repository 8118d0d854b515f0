#!/usr/bin/env python3
"""Metal-only change plan: map the patched synthesis's new register onto a spare group."""

import argparse
import gzip
import itertools
import json
import re
import sys


def read_liberty_functions(paths):
    """Output pin functions of every cell, and the cells with state."""
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    stateful.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, stateful


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for match in re.finditer(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", pins, re.S):
            connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def clean(net):
    return net.lstrip("\\").strip()


class Logic:
    """Combinational evaluation of a netlist's nets over named register outputs."""

    def __init__(self, instances, functions, stateful):
        self.instances = instances
        self.functions = functions
        self.stateful = stateful
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                net = clean(net)
                if not net:
                    continue
                if pin in outputs or (cell in stateful and pin in ("Q", "QN")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source(self, net):
        """A register output or an unknown source, or None for logic."""
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell in self.stateful or not self.functions.get(cell):
            return ("register", name, pin)
        return None

    def evaluate(self, net, values, depth=0):
        if depth > 16:
            raise ValueError(f"cone of {net} deeper than 16 cells")
        if net in values:
            return values[net]
        if self.source(net) is not None:
            raise KeyError(net)
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        function = self.functions[cell][pin]
        if function.strip() in ("0", "1"):
            return function.strip() == "1"
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"_{m.group(1)}", function)
        expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        scope = {}
        for input_pin in re.findall(r"\b([A-Za-z_]\w*)\b", function):
            scope[f"_{input_pin}"] = self.evaluate(clean(pins[input_pin]), values, depth + 1)
        return bool(eval(expression, {}, scope))

    def support(self, net, seen=None):
        """Register outputs and unknown sources that a net's cone reads."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        source = self.source(net)
        if source is not None:
            return {net}
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        found = set()
        for input_pin in re.findall(r"\b([A-Za-z_]\w*)\b", self.functions[cell][pin]):
            found |= self.support(clean(pins[input_pin]), seen)
        return found

    def table(self, net, variables):
        rows = []
        for bits in itertools.product((False, True), repeat=len(variables)):
            rows.append(self.evaluate(net, dict(zip(variables, bits))))
        return rows


def register_output(instances, pattern, pin="QN"):
    matches = [name for name in instances if re.search(pattern, name)]
    if len(matches) != 1:
        raise SystemExit(f"plan: {len(matches)} registers match {pattern}")
    return matches[0], clean(instances[matches[0]][1][pin])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--register", required=True, help="the new register's name in the patched RTL")
    parser.add_argument("--group", required=True, help="name prefix of the spare group")
    parser.add_argument("--port", required=True, help="output that the register drives")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--repeat-beyond", type=float, default=60.0,
                        help="distance in um from the group beyond which a signal goes through the buffer "
                             "of the spare group nearest its driver")
    parser.add_argument("--report", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    report = open(args.report, "w")

    def say(line=""):
        print(line)
        report.write(line + "\n")

    functions, stateful = read_liberty_functions(args.libs)

    # Cone of the new register in the patched synthesis
    synth = read_netlist(args.synth)
    synth_logic = Logic(synth, functions, stateful)
    register, _ = register_output(synth, re.escape(args.register) + r"\$")
    d_net = clean(synth[register][1]["D"])
    inputs = sorted(synth_logic.support(d_net))
    named = {}
    for net in inputs:
        source = synth_logic.source(net)
        if source[0] != "register":
            raise SystemExit(f"plan: the new register's D reads {source}")
        named[net] = (source[1], source[2])
    say(f"Change: register {register}, D net {d_net}, reading {len(inputs)} register outputs")
    for net in inputs:
        say(f"  {named[net][0]}/{named[net][1]} (net {net})")
    cone = set()
    stack = [d_net]
    while stack:
        net = stack.pop()
        if net in inputs or net not in synth_logic.driver:
            continue
        name, pin = synth_logic.driver[net]
        if name in cone:
            continue
        cone.add(name)
        cell, pins = synth[name]
        stack += [clean(pins[p]) for p in re.findall(r"\b([A-Za-z_]\w*)\b", functions[cell][pin])]
    say("  mapped by synthesis to: " + ", ".join(f"{synth[n][0]} {n}" for n in sorted(cone)))

    # Registers in the order of the truth tables: the new register, then the others by name
    own = [net for net in inputs if named[net][0] == register]
    others = sorted((net for net in inputs if named[net][0] != register), key=lambda net: named[net][0])
    order = own + others
    want = synth_logic.table(d_net, order)

    # Output polarity of the port
    port_net = args.port
    port_value = [synth_logic.evaluate(port_net, {own[0]: bit}) for bit in (False, True)]
    if port_value != [True, False]:
        raise SystemExit(f"plan: {args.port} is not the inverse of the register's QN in synthesis")

    # Same registers in the base layout, and the spare flop for the new one
    layout = read_netlist(args.layout)
    layout_logic = Logic(layout, functions, stateful)
    group = {name[len(args.group) + 1:]: name for name in layout if name.startswith(args.group + "_")}
    needed = ["ff0", "inv0", "nand0", "nand1", "aoi", "buf"]
    missing = [role for role in needed if role not in group]
    if missing:
        raise SystemExit(f"plan: the group {args.group} lacks {missing}")
    layout_vars = ["spare_qn"]
    for net in others:
        base_name = named[net][0]
        if base_name not in layout:
            raise SystemExit(f"plan: register {base_name} is not in the base layout")
        layout_vars.append(clean(layout[base_name][1][named[net][1]]))

    # Places of the cells, for the nearest copy of each signal
    places = {}
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    anchor = places[group["ff0"]]

    # The gates of the group, with the new register's QN as spare_qn and the
    # inverted QN (the flag) as the second input of the AOI
    role = {}
    for net in others:
        base_name = named[net][0]
        role[net] = "valid" if "out_valid" in base_name else "last" if "out_last" in base_name else "reset"

    def spare_d(bits):
        value = dict(zip(order, bits))
        flag = not value[own[0]]
        valid_n = next(value[net] for net in others if role[net] == "valid")
        last_n = next(value[net] for net in others if role[net] == "last")
        reset = not all(value[net] for net in others if role[net] == "reset")
        nand_valid_last = not ((not valid_n) and (not last_n))
        aoi = not ((valid_n and flag) or reset)
        return not (nand_valid_last and aoi)

    got = [spare_d(bits) for bits in itertools.product((False, True), repeat=len(order))]
    if got != want:
        raise SystemExit("plan: the spare gates do not compute the synthesized D")
    say(f"Spare gates: D = NAND2(NAND2(out_valid, out_last), AOI21(!out_valid, flag, reset)), flag = INV(QN), "
        f"equal to the synthesized D over all {len(want)} input states")

    # Find each input signal in the base layout, nearest to the group
    def nearest_net(target, variables):
        candidates = set()
        frontier = [v for v in variables if v != "spare_qn"]
        seen = set(frontier)
        for _ in range(6):
            following = []
            for net in frontier:
                candidates.add(net)
                for name, pin in layout_logic.loads.get(net, []):
                    cell, pins = layout[name]
                    for out_pin in functions.get(cell, {}):
                        if cell in stateful:
                            continue
                        out_net = clean(pins.get(out_pin, ""))
                        if out_net and out_net not in seen:
                            seen.add(out_net)
                            following.append(out_net)
            frontier = following
        best = None
        for net in candidates:
            if net in layout_logic.driver and layout_logic.source(net) is None or net in variables:
                try:
                    support = layout_logic.support(net)
                except (KeyError, ValueError):
                    continue
                if not support <= set(variables):
                    continue
                rows = [layout_logic.evaluate(net, dict(zip(variables, bits)))
                        for bits in itertools.product((False, True), repeat=len(variables))]
                if rows != target:
                    continue
                name = layout_logic.driver.get(net, (None,))[0]
                if name is None or name not in places:
                    continue
                distance = abs(places[name][0] - anchor[0]) + abs(places[name][1] - anchor[1])
                if best is None or distance < best[0]:
                    best = (distance, net, name)
        if best is None:
            raise SystemExit("plan: no net of the base layout gives a needed signal")
        return best

    layout_of = dict(zip(others, layout_vars[1:]))
    valid_qn = next(layout_of[net] for net in others if role[net] == "valid")
    last_qn = next(layout_of[net] for net in others if role[net] == "last")
    reset_qns = [layout_of[net] for net in others if role[net] == "reset"]
    signals = {}
    drivers = {}
    for label, variables, target in (
        ("valid", [valid_qn], [True, False]),
        ("last", [last_qn], [True, False]),
        ("valid_n", [valid_qn], [False, True]),
        ("reset", reset_qns, [not all(bits) for bits in itertools.product((False, True), repeat=len(reset_qns))]),
    ):
        distance, net, driver = nearest_net(target, variables)
        signals[label] = net
        drivers[label] = (distance, driver)
        say(f"Signal {label}: net {net}, driven by {driver} ({layout[driver][0]}), {distance / 1000:.1f} um from the group")

    # A signal from far off comes through the buffer of the spare group
    # nearest its driver, on the way to this group, because the driver that
    # holds the function may be small: the base top's reset signal came from
    # an INVx1 110 um away, whose 514 ps edge left the flag's D path 53.5 ps
    # short at the slow corner
    def spot(name):
        return places[name]

    def apart(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    used_bufs = {group["buf"]}
    repeated = {}
    for label in ("valid", "last", "valid_n", "reset"):
        distance, driver = drivers[label]
        if distance <= args.repeat_beyond * 1000:
            continue
        best = None
        for name in layout:
            if not re.fullmatch(r"spare_\w+_buf", name) or name in used_bufs or name not in places:
                continue
            if name.startswith(args.group + "_"):
                continue
            lead = apart(spot(driver), spot(name))
            if lead + apart(spot(name), anchor) > distance + 20000:
                continue
            if best is None or lead < best[0]:
                best = (lead, name)
        if best is None:
            raise SystemExit(f"plan: no spare buffer lies on the way from {driver} to the group for {label}")
        used_bufs.add(best[1])
        repeated[label] = best[1]
        say(f"Signal {label}: through {best[1]} ({layout[best[1]][0]}), {best[0] / 1000:.1f} um from its driver "
            f"and {apart(spot(best[1]), anchor) / 1000:.1f} um from the group")

    def source_of(label):
        if label in repeated:
            return ("new", f"{label}_repeated")
        return ("net", signals[label])

    # Write the plan as connections of the group's pins
    plan = []
    for label, name in repeated.items():
        plan += [(name, "A", "net", signals[label]), (name, "Y", "new", f"{label}_repeated")]
    plan += [
        ("nand0", "A", *source_of("valid")),
        ("nand0", "B", *source_of("last")),
        ("aoi", "A1", *source_of("valid_n")),
        ("aoi", "A2", "new", "flag"),
        ("aoi", "B", *source_of("reset")),
        ("nand1", "A", "new", "valid_last_n"),
        ("nand1", "B", "new", "hold_n"),
        ("ff0", "D", "new", "next"),
        ("inv0", "A", "qn", ""),
        ("buf", "A", "new", "flag"),
        ("nand0", "Y", "new", "valid_last_n"),
        ("aoi", "Y", "new", "hold_n"),
        ("nand1", "Y", "new", "next"),
        ("inv0", "Y", "new", "flag"),
        ("buf", "Y", "port", args.port),
    ]
    with open(args.plan, "w") as handle:
        handle.write("# Generated by flow/metal/plan_eco.py from the patched synthesis and the routed base\n")
        handle.write(f"set ::eco_group {args.group}\n")
        handle.write("set ::eco_plan {\n")
        for role, pin, kind, net in plan:
            handle.write(f"  {{{group.get(role, role)} {pin} {kind} {{{net}}}}}\n")
        handle.write("}\n")
    say(f"Plan: {len(plan)} pin connections on {len(set(p[0] for p in plan))} spare cells of {args.group}"
        + (f" and {len(repeated)} of other groups" if repeated else ""))


if __name__ == "__main__":
    sys.exit(main())
