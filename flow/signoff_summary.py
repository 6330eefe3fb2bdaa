#!/usr/bin/env python3

import argparse
import json
import sys

FIGURES = [
    "synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct", "die_area_um2",
    "wire_length_um", "router_violations", "power_mw", "leakage_power_mw", "clock_power_mw",
    "bench_keys_per_cycle", "bench_latency_cycles", "lines_percent", "branches_percent",
    "mutants_percent", "control_mutants_percent",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--items", action="append", default=[],
                        help="also print every item of this check")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_summary: cannot read {args.report}: {error}")

    # checks in the order they ended
    rows = []
    for name, check in checks.items():
        if not isinstance(check, dict) or "status" not in check:
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        rows.append((check.get("seconds", 0.0), name, check["status"], passed, len(items), items))
    for seconds, name, status, passed, total, items in sorted(rows):
        print(f"{status.upper():5} {name:12} {passed} of {total} items passed, {seconds:.0f} s")
        for item in items:
            if item.get("status") != "pass" or name in args.items:
                print(f"        {item.get('status')} {item.get('name')}: {item.get('text', '')}")

    # main figures
    figures = report.get("figures", {})
    for key in FIGURES:
        if key in figures:
            value = figures[key]
            print(f"figure {key} {value:.4g}" if isinstance(value, float) else f"figure {key} {value}")
    print(f"verdict {verdict}")


if __name__ == "__main__":
    main()
