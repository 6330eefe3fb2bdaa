#!/usr/bin/env python3
"""Stage table of one build for its run record, read from the stage logs."""
import argparse
import re
import sys
from pathlib import Path

STAGES = [
    ("synth", "1_synth.log"),
    ("floorplan", "2_floorplan.log"),
    ("pdn", "2_pdn.log"),
    ("place", "3_place.log"),
    ("cts", "4_cts.log"),
    ("groute", "5_1_global.log"),
    ("route", "5_route.log"),
    ("eco", "5_eco.log"),
    ("final", "6_final.log"),
]


def last(pattern, text, group=1):
    found = re.findall(pattern, text, re.M)
    if not found:
        return None
    value = found[-1]
    return value if isinstance(value, str) else value[group - 1]


def row(stage, text):
    setup = hold = tns = cells = area = slvt = other = None
    if stage == "place":
        setup = last(r"^functional paths: worst slack (\S+) ps", text)
        tns = last(r"^tns max (\S+)", text)
    elif stage in ("cts", "final"):
        setup = last(r"^worst slack max (\S+)", text)
        hold = last(r"^worst slack min (\S+)", text)
        tns = last(r"^tns max (\S+)", text)
    elif stage == "groute":
        setup = last(r"^groute: global-route worst slack setup (\S+) ps", text)
        hold = last(r"^groute: global-route worst slack .* hold (\S+) ps", text)
        overflow = last(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / \d+ / (\d+)", text)
        other = f"overflow {overflow}" if overflow is not None else None
    elif stage == "route":
        violations = last(r"^droute: (\d+) violations after detailed route", text)
        other = f"{violations} violations"
    elif stage == "eco":
        setup = last(r"^eco: after the changes worst slack setup (\S+) ps", text)
        hold = last(r"^eco: after the changes worst slack .* hold (\S+) ps", text)
        changed = last(r"^eco: (\d+) cells added or resized", text)
        other = f"{changed} cells changed"
    elif stage == "skew":
        setup = last(r"^skew: after the changes worst slack setup (\S+) ps", text)
        hold = last(r"^skew: after the changes worst slack .* hold (\S+) ps", text)
        moved = len(re.findall(r"^skew: \S+ \(\S+ ps\) moved from", text, re.M))
        removed = last(r"^skew: (\d+) clock buffers removed", text)
        other = f"{moved} registers moved, {removed or 0} clock buffers removed"
    if stage in ("place", "cts", "final"):
        cells = last(r"^measure: cells (\d+) \(", text)
        area = last(r"^measure: cells \d+ \((\S+) um2\)", text)
        slvt = last(r"^measure: SLVT \d+ of \d+ cells, (\S+)", text)
    if stage == "synth":
        cells = last(r"^standard cells\s+(\d+)", text)
        area = last(r"^standard-cell area \(um2\)\s+(\S+)", text)
        slvt = last(r"^SLVT cells\s+\d+ \((\S+)\)", text)
    if stage == "floorplan":
        other = last(r"^outline: .*(utilization \S+)", text)
    return [setup, tns, hold, cells, area, slvt, other]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="the build folder (build/)")
    args = parser.parse_args()
    logs = args.build / "hlu" / "logs"
    times = {}
    times_file = args.build / "stamps" / "times.tsv"
    if times_file.is_file():
        for line in times_file.read_text().splitlines():
            stage, _, seconds = line.partition("\t")
            times[stage] = int(seconds)

    header = ["Stage", "Minutes", "Setup (ps)", "TNS (ps)", "Hold (ps)", "Cells",
              "Area (um2)", "SLVT", "Other"]
    rows = []
    for stage, name in STAGES:
        log = logs / name
        if not log.is_file():
            sys.exit(f"stage_table: no log {log}")
        text = log.read_text(errors="replace")
        if stage == "synth":
            text = (args.build / "hlu" / "reports" / "1_synth_cells.txt").read_text()
        values = row(stage, text)
        minutes = f"{times[stage] / 60:.0f}" if stage in times else "-"
        rows.append([stage, minutes] + [value if value is not None else "-" for value in values])

    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
