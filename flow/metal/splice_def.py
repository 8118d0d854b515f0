#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the patched DEF."""

import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside:
            continue
        if text.startswith("- ") and start is None:
            start = number
            name = text.split()[1].replace("\\", "")
        if start is not None and text.endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


def main():
    patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    changed = [name for name in open(changed_path).read().split("\n") if name]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        start, end = routed_entries[name]
        text = "\n".join(routed[start:end + 1])
        if "+ ROUTED" not in text and text.count("(") > 3:
            sys.exit(f"splice: net {name} has no routed wiring")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], routed[start:end + 1])
    result = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, entry = replacements[number]
            result.extend(entry)
            number = end + 1
        else:
            result.append(patched[number])
            number += 1
    open(out_path, "w").write("\n".join(result))
    print(f"splice: wiring of {len(replacements)} nets put into {out_path}")


if __name__ == "__main__":
    main()
