#!/usr/bin/env python3
import argparse
import os
import re
import sys

from pin_map import table

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
NUMBER = r"(-?[0-9.]+)"
# one line a clock, over the flops' clock pins, with the macros apart:
#   clock_report: slow clk 8026 flops, insertion mean 292.0 ps, earliest 257.5 ps, latest 316.4 ps,
#     spread 58.9 ps, 16 macros -51.7 to -41.1 ps from the mean, 8809 sinks, worst sink slew 85.9 ps at PIN
INSERTION = re.compile(rf"^clock_report: (\w+) (\S+) (\d+) flops, insertion mean {NUMBER} ps, earliest {NUMBER} ps, "
                       rf"latest {NUMBER} ps, spread {NUMBER} ps, (no macros|(\d+) macros {NUMBER} to {NUMBER} ps "
                       rf"from the mean), (\d+) sinks, worst sink slew {NUMBER} ps at \S+$")
ROOT = re.compile(rf"^clock_report: (\w+) (\S+) root (\S+), worst tree slew {NUMBER} ps at (\S*)$")
SOURCE = re.compile(r"^clock_report: (\w+) database (\S+), parasitics (.+)$")
SUMMARY = re.compile(rf"^clock_report: (\w+) slew at (\d+) clock-tree pins, worst {NUMBER} ps")


def read_log(corner, path):
    word = CORNERS[corner]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read the {corner} log {path}: {error.strerror}")
    clocks = {}
    roots = {}
    source = None
    finished = False
    for line in lines:
        for pattern in (INSERTION, ROOT, SOURCE, SUMMARY):
            match = pattern.match(line)
            if not match:
                continue
            if match.group(1) != word:
                raise ValueError(f"{path} holds the {match.group(1)} corner, not {word} ({corner})")
            if pattern is INSERTION:
                flops, mean, low, high, spread, _, macros, early, late, sinks, sink_slew = match.groups()[2:]
                clocks[match.group(2)] = {"flops": int(flops), "low": float(low), "high": float(high),
                                          "mean": float(mean), "spread": float(spread), "sinks": int(sinks),
                                          "macros": (int(macros), float(early), float(late)) if macros else None,
                                          "sink_slew": float(sink_slew)}
            elif pattern is ROOT:
                roots[match.group(2)] = (match.group(3), float(match.group(4)))
            elif pattern is SOURCE:
                source = (match.group(2), match.group(3))
            else:
                finished = True
    if source is None:
        raise ValueError(f"{path} gives no database and parasitics line for {word}")
    if not source[1].endswith(".spef"):
        raise ValueError(f"{path} was measured with parasitics {source[1]}, not on extracted parasitics")
    if not finished:
        raise ValueError(f"{path} has no clock-tree slew summary for {word}, so the report did not finish")
    if not clocks:
        raise ValueError(f"{path} has no insertion line for {word}")
    for clock in clocks:
        if clock not in roots:
            raise ValueError(f"{path} has no root and slew line for {clock} at {word}")
        clocks[clock]["root"], clocks[clock]["slew"] = roots[clock]
    for clock in roots:
        if clock not in clocks:
            raise ValueError(f"{path} has no insertion line for {clock} at {word}")
    return source, clocks


def main():
    parser = argparse.ArgumentParser(description="measured clock trees of the three corners as an rst table")
    parser.add_argument("--log", action="append", default=[], metavar="CORNER=PATH",
                        help="clock report log of one corner (SS, TT or FF)")
    parser.add_argument("--run", required=True, help="name of the run that built the database")
    parser.add_argument("output")
    args = parser.parse_args()

    def fail(message):
        print(f"clock_table: FAIL {message}", file=sys.stderr)
        sys.exit(1)

    logs = {}
    for item in args.log:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            fail(f"'{item}' is not CORNER=PATH with CORNER one of {' '.join(CORNERS)}")
        logs[corner] = path
    missing = [corner for corner in CORNERS if corner not in logs]
    if missing:
        fail(f"no log for corner {' '.join(missing)}")

    results = {}
    sources = set()
    for corner, path in logs.items():
        try:
            source, results[corner] = read_log(corner, path)
        except ValueError as error:
            fail(str(error))
        sources.add(source)
    if len(sources) != 1:
        fail("the corners were measured on different databases or parasitics: "
             + "; ".join(f"{database} with {parasitics}" for database, parasitics in sorted(sources)))
    clock_sets = {corner: sorted(clocks) for corner, clocks in results.items()}
    if len({tuple(names) for names in clock_sets.values()}) != 1:
        fail("the corners report different clocks: "
             + "; ".join(f"{corner} {' '.join(names)}" for corner, names in clock_sets.items()))

    rows = []
    for clock in clock_sets["SS"]:
        for corner in CORNERS:
            figures = results[corner][clock]
            macros = figures["macros"]
            rows.append((f"``{clock}``", f"``{figures['root']}``", corner, figures["flops"], figures["sinks"],
                         f"{figures['low']:.1f}", f"{figures['mean']:.1f}", f"{figures['high']:.1f}",
                         f"{figures['spread']:.1f}",
                         f"{macros[1]:.1f} to {macros[2]:.1f}" if macros else "none",
                         f"{figures['sink_slew']:.1f}", f"{figures['slew']:.1f}"))

    database, parasitics = sources.pop()
    script = os.path.relpath(os.path.abspath(__file__), os.getcwd())
    lines = [f".. generated by {script} from the clock reports of run {args.run} "
             f"({os.path.basename(database)} with {os.path.basename(parasitics)}); do not edit", ""]
    lines += table(f"Clock trees of run {args.run}",
                   ("Clock", "Root", "Corner", "Flops", "Sinks", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
                    "Spread (ps)", "Macros from the mean (ps)", "Sink slew (ps)", "Tree slew (ps)"), rows)
    lines.append("")
    try:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    print(f"clock_table: {len(clock_sets['SS'])} clocks at {len(CORNERS)} corners written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
