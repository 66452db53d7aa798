#!/usr/bin/env python3
"""Wire status of listed nets in a DEF file."""

import re
import sys

STATUSES = ("ROUTED", "FIXED")
HEADER = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
NET_START = re.compile(r"^\s*-\s+(\S+)")
WIRE_STATUS = re.compile(r"\+\s+(ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b")


def log(message):
    print(f"eco_wire_status: {message}", flush=True)


def fail(message):
    print(f"eco_wire_status: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in STATUSES:
        fail("usage: eco_wire_status.py DEF_IN DEF_OUT ROUTED|FIXED NET_LIST")
    source, target, status, list_file = sys.argv[1:]
    other = STATUSES[1 - STATUSES.index(status)]

    # Read the nets to change
    with open(list_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    if not wanted:
        fail(f"{list_file} lists no nets")

    # Copy the header and the listed nets
    # The file written holds only the nets that change, so that read_def
    # -floorplan_initialize replaces their wires and nothing else.
    header = []
    nets = []
    found = set()
    section = None
    past_header = False
    net_name = None
    net_lines = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            words = line.split()
            if section is None:
                if words and words[0] in HEADER and not past_header:
                    header.append(line)
                elif words:
                    past_header = True
                if words[:1] == ["NETS"]:
                    section = "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                if net_name is not None:
                    fail(f"line {number} of {source}: net {net_name} not closed")
                section = "done"
                break
            match = NET_START.match(line)
            if match and net_name is None:
                net_name = match.group(1)
                net_lines = []
            elif net_name is None:
                if not words:
                    continue
                fail(f"line {number} of {source} lies outside a net: {line.strip()}")
            net_lines.append(line)
            if not line.rstrip().endswith(";"):
                continue

            # Change the status of a listed net
            name = plain(net_name)
            net_name = None
            if name not in wanted:
                continue
            found.add(name)
            kinds = {kind for text in net_lines for kind in WIRE_STATUS.findall(text)}
            if kinds != {other}:
                fail(f"net {name} has wire status {' '.join(sorted(kinds)) or 'none'}, {other} expected")
            nets.append([WIRE_STATUS.sub(f"+ {status}", text) for text in net_lines])

    if section != "done":
        fail(f"no complete NETS section in {source}")
    for keyword in ("DESIGN", "UNITS"):
        if not any(line.split()[0] == keyword for line in header):
            fail(f"no {keyword} line in {source}")
    missing = wanted - found
    if missing:
        fail(f"{len(missing)} listed nets are not in {source}, for example {sorted(missing)[0]}")

    # Write the nets
    with open(target, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net_lines in nets:
            out.write("\n".join(net_lines) + "\n")
        out.write("END NETS\nEND DESIGN\n")
    log(f"{len(nets)} nets set from {other} to {status} in {target}")


if __name__ == "__main__":
    main()
