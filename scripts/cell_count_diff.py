#!/usr/bin/env python3
# Placed-cell counts of a routed DEF

import argparse
import fnmatch
import itertools
import json
import re
import sys
from collections import Counter, defaultdict

STAGE_SKIP = ("TAPCELL*", "FILLER*", "DECAP*")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s+\)")


class InputError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_lef(path):
    masters = {}
    name = None
    kind = None
    size = None
    properties = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            # Skip property definitions, whose lines also begin with MACRO
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and name is None:
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: unparsed MACRO line: {line.strip()}")
                name, kind, size = words[1], None, None
            elif name is None:
                continue
            elif words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and size is None:
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                if kind is None or size is None:
                    raise InputError(f"{path}:{number}: macro {name} has no CLASS or SIZE")
                masters[name] = (kind, size)
                name = None
    if name is not None:
        raise InputError(f"{path}: macro {name} has no END")
    return masters


def parse_component(statement, number):
    text = statement.strip()
    if not (text.startswith("- ") and text.endswith(";")):
        raise InputError(f"line {number}: unparsed component: {text}")
    parts = text[2:-1].split("+")
    head = parts[0].split()
    if len(head) != 2:
        raise InputError(f"line {number}: unparsed component: {text}")
    status = None
    source = None
    for part in parts[1:]:
        words = part.split()
        if words and words[0] == "SOURCE" and len(words) == 2:
            source = words[1]
        elif words and words[0] in PLACEMENTS and len(words) == 6 and words[1] == "(" and words[4] == ")":
            status = words[0]
        elif words == ["UNPLACED"]:
            status = "UNPLACED"
        else:
            raise InputError(f"line {number}: unparsed component field '+{part}': {text}")
    return head[0], head[1], status, source


def read_def(path):
    components = {}
    connected = set()
    declared = None
    section = None
    statement = ""
    start = 0
    in_connections = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$", text)
                if match:
                    section = match.group(1)
                    if section == "COMPONENTS":
                        declared = int(match.group(2))
                continue
            if text == f"END {section}":
                if statement:
                    raise InputError(f"line {start}: component without ';'")
                section = None
                continue
            if not text:
                continue
            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement += " " + text
                if text.endswith(";"):
                    name, master, status, source = parse_component(statement, start)
                    if name in components:
                        raise InputError(f"line {start}: component {name} given twice")
                    components[name] = (master, status, source)
                    statement = ""
                continue
            if text.startswith("- "):
                rest = text[2:].split(None, 1)
                body = rest[1] if len(rest) > 1 else ""
                in_connections = True
            elif text.startswith("(") and in_connections:
                body = text
            elif text.startswith("+") or text.startswith("NEW"):
                in_connections = False
                continue
            else:
                raise InputError(f"line {number}: unparsed net line: {text[:120]}")
            end = min([i for i in (body.find(" +"), body.find(";")) if i >= 0] or [len(body)])
            if body[:end].startswith("+") or body.startswith(";"):
                end = 0
            if CONNECTION.sub("", body[:end]).strip():
                raise InputError(f"line {number}: unparsed net connections: {text[:120]}")
            for instance, _ in CONNECTION.findall(body[:end]):
                if instance != "PIN":
                    connected.add(instance)
            if end < len(body):
                in_connections = False
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
    if not connected:
        raise InputError(f"{path}: no NETS section or no connection in it")
    return components, connected


def kind_of(master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if lef_class == "CORE ANTENNACELL":
        return "antenna diode"
    if lef_class == "CORE":
        return "logic"
    return lef_class.lower()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--stage-figure", type=int, help="own placed cells given by the stage report")
    arguments = parser.parse_args()

    # Read the cell views
    masters = {}
    for path in arguments.lef:
        print(f"reading {path}", flush=True)
        masters.update(read_lef(path))

    # Read the layout and the sign-off figures
    print(f"reading {arguments.layout}", flush=True)
    components, connected = read_def(arguments.layout)
    print(f"  {len(components)} components, {len(connected)} instances on nets", flush=True)
    with open(arguments.report) as report:
        figures = json.load(report)["figures"]
    for key in ("placed_cells", "cell_area_um2", "macro_area_um2"):
        if key not in figures:
            raise InputError(f"{arguments.report}: no figure {key}")

    # Classify every instance
    rows = Counter()
    instances = defaultdict(list)
    area = Counter()
    unplaced = []
    unconnected = []
    for name, (master, status, source) in components.items():
        if master not in masters:
            raise InputError(f"{name}: master {master} is in no LEF")
        lef_class, (width, height) = masters[master]
        kind = kind_of(master, lef_class)
        staged = not any(fnmatch.fnmatchcase(master, pattern) for pattern in STAGE_SKIP)
        rows[(kind, master, staged)] += 1
        instances[master].append(name)
        area[kind] += width * height
        if status not in PLACEMENTS:
            unplaced.append(name)
        if kind not in ("tap", "fill", "decap", "macro") and name not in connected:
            unconnected.append(f"{name} {master}")

    # Count as the stage report does, and without the macros
    stage_all = sum(count for (kind, master, staged), count in rows.items() if staged)
    macro_counts = {master: count for (kind, master, staged), count in rows.items() if kind == "macro"}
    own = stage_all - sum(macro_counts.values())
    own_area = sum(value for kind, value in area.items() if kind not in ("tap", "fill", "decap", "macro"))

    print("")
    print(f"{'kind':<14} {'master':<24} {'count':>7}  stage rule")
    for (kind, master, staged), count in sorted(rows.items(), key=lambda row: (row[0][0], -row[1], row[0][1])):
        print(f"{kind:<14} {master:<24} {count:>7}  {'counted' if staged else 'skipped'}")
    print("")
    kinds = Counter()
    for (kind, master, staged), count in rows.items():
        kinds[kind] += count
    for kind, count in sorted(kinds.items()):
        print(f"{kind:<14} {count:>7}")
    print("")
    print(f"unplaced instances: {len(unplaced)}")
    print(f"own cells on no net: {len(unconnected)}")
    for line in unconnected[:20]:
        print(f"  {line}")
    print(f"stage rule, macros included: {stage_all}")
    print(f"stage rule, macros left out: {own}, area {own_area:.5f} um2")
    print(f"sign-off placed_cells: {figures['placed_cells']}, cell_area_um2 {figures['cell_area_um2']:.5f}")
    print(f"macros: {', '.join(f'{count} {master}' for master, count in sorted(macro_counts.items()))}, "
          f"area {area['macro']:.3f} um2 against sign-off {figures['macro_area_um2']:.3f}")

    failed = False
    if own != figures["placed_cells"] or abs(own_area - figures["cell_area_um2"]) > 0.01:
        print("MISMATCH: the own count or area differs from the sign-off figure")
        failed = True

    # Find the macro masters that the stage figure left in
    if arguments.stage_figure is not None:
        removed = stage_all - arguments.stage_figure
        matches = []
        for size in range(len(macro_counts) + 1):
            for subset in itertools.combinations(sorted(macro_counts), size):
                if sum(macro_counts[master] for master in subset) == removed:
                    matches.append(subset)
        print(f"stage figure {arguments.stage_figure}: {removed} instances left out of {stage_all}")
        if len(matches) != 1:
            print(f"UNEXPLAINED: {len(matches)} sets of macro masters account for {removed}")
            failed = True
        else:
            kept = sorted(set(macro_counts) - set(matches[0]))
            extra = sum(macro_counts[master] for master in kept)
            print(f"left out: {', '.join(matches[0]) or 'nothing'}; counted: {', '.join(kept) or 'nothing'}")
            print(f"stage figure less sign-off figure: {arguments.stage_figure - figures['placed_cells']}, "
                  f"counted macros: {extra}")
            for master in kept:
                for name in sorted(instances[master], key=natural):
                    status = components[name][1]
                    print(f"  {name} {master} {status} {masters[master][0]}")
            if arguments.stage_figure - figures["placed_cells"] != extra:
                print("UNEXPLAINED: the counted macros do not make up the difference")
                failed = True

    print("FAIL" if failed else "EXPLAINED")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
