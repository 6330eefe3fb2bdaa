#!/usr/bin/env python3
"""The changed nets' wiring from the scratch route, spliced into the patched DEF."""
import argparse
import re
from pathlib import Path


def section(lines, name):
    """Start and end line of a DEF section (the header and the END line)."""
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def entries(lines, start, end):
    """{name: the entry's lines} of a section."""
    found = {}
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            found[current] = []
        if current is not None:
            found[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", nargs="+", required=True,
                        help="the scratch route's DEF of each round; a later round's wiring of a net wins")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    patched = Path(args.patched).read_text().splitlines()
    routed_nets = {}
    routed_vias = {}
    for path in args.routed:
        routed = Path(path).read_text().splitlines()
        routed_nets.update(entries(routed, *section(routed, "NETS")))
        if any(re.match(r"^VIAS\s+\d+", line) for line in routed):
            routed_vias.update(entries(routed, *section(routed, "VIAS")))
    escaped = {re.sub(r"([\[\]])", r"\\\1", name): name for name in names}
    wanted = {key for key in routed_nets if key in names or key in escaped}
    if len(wanted) != len(names):
        missing = sorted(set(names) - {escaped.get(key, key) for key in wanted})
        raise SystemExit(f"meco_splice: FAIL the routed DEF lacks {' '.join(missing[:10])}")

    # vias that the router made
    vias_added = []
    if routed_vias:
        have = {}
        if any(re.match(r"^VIAS\s+\d+", line) for line in patched):
            have = entries(patched, *section(patched, "VIAS"))
        vias_added = [name for name in routed_vias if name not in have]
        if vias_added:
            if not have:
                raise SystemExit("meco_splice: FAIL the patched DEF has no VIAS section")
            start, end = section(patched, "VIAS")
            count = int(patched[start].split()[1]) + len(vias_added)
            patched[start] = f"VIAS {count} ;"
            patched[end:end] = [line for name in vias_added for line in routed_vias[name]]

    start, end = section(patched, "NETS")
    output = patched[:start + 1]
    current = None
    replaced = 0
    for line in patched[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in wanted:
                output.extend(routed_nets[current])
                replaced += 1
        if current is None or current not in wanted:
            output.append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    output.extend(patched[end:])
    if replaced != len(wanted):
        raise SystemExit(f"meco_splice: FAIL {replaced} of {len(wanted)} nets found in the patched DEF")
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"meco_splice: {replaced} nets spliced, {len(vias_added)} vias added")


if __name__ == "__main__":
    main()
