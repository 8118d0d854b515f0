#!/usr/bin/env python3
"""ECO size estimate from the patched synthesis"""

import re
import sys

LEAF = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|sfg_tile|fakeram)")
SINKS = [
    (re.compile(r"^u_scheduler\.g_engine\[\d+\]\.countdown\[\d\]\$"), "D"),
    (re.compile(r"^g_tile_clock\[\d+\]\.hold\[\d\]\$"), "D"),
    (re.compile(r"^g_tile_clock\[\d+\]\.u_tile_gate\.u_icg$"), "ENA"),
]
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
ENGINES = 12
HAND_CELLS = 5


def read_netlist(path):
    cells = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^  (\S+) \\?(\S+) +\($", line)
            pin = re.match(r"^    \.(\w+)\((.*)\),?$", line)
            if header:
                name = header.group(2)
                cells[name] = (header.group(1), {})
            elif name and pin:
                cells[name][1][pin.group(1)] = pin.group(2).strip()
            elif line.startswith("  );"):
                name = None
    return cells


def main():
    cells = read_netlist(sys.argv[1])
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and not net.startswith("{"):
                driver[net] = name
    print(f"estimate: {len(cells)} cells in {sys.argv[1]}")

    # Walk each changed register's and gate's fan-in cone to registers, macros and ports
    sinks = [(name, pin) for name in cells for pattern, pin in SINKS if pattern.search(name)]
    cone = set()
    leaf_nets = set()
    sink_nets = set()
    todo = []
    for name, pin in sinks:
        sink_nets.add(cells[name][1][pin])
        todo.append(cells[name][1][pin])
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or LEAF.match(cells[source][0]):
            leaf_nets.add(net)
            continue
        cone.add(source)
        for pin, input_net in cells[source][1].items():
            if pin not in OUTPUTS:
                todo.append(input_net)

    hand = HAND_CELLS * ENGINES
    print(f"estimate: {len(sinks)} changed registers and gates")
    print(f"estimate: {len(cone)} cells in their cones, {len(leaf_nets)} leaf nets, {hand} cells added by hand")
    print(f"estimate: cells_added at most {len(cone) + hand} before repair")
    print(f"estimate: nets touched {len(cone) + len(leaf_nets) + len(sink_nets) + 2 * hand}")


if __name__ == "__main__":
    main()
