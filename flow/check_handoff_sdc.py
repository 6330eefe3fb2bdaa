#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SIGNOFF_HOME = "/opt/signoff"
BEGIN = "check_handoff_sdc: begin"
END = "check_handoff_sdc: end"


def braced(path):
    return "{" + str(path) + "}"


def session(args, sdc):
    lines = [f"read_liberty {braced(lib)}" for lib in args.liberty]
    lines += [f"read_verilog {braced(args.netlist)}", f"link_design {args.top}"]
    if args.spef:
        lines.append(f"read_spef {braced(args.spef)}")
    lines += [
        # A view reads no other file, so the sign-off scripts are out of its reach too.
        'proc source {args} {error "sources [lindex $args end], so the view does not stand alone"}',
        "set sta_continue_on_error 1",
        f'puts "{BEGIN}"',
        f"read_sdc {braced(sdc)}",
        'puts "check_handoff_sdc: slack [format {setup %.1f ps, hold %.1f ps} [worst_slack -max] [worst_slack -min]]"',
        f'puts "{END}"',
    ]
    return "\n".join(lines) + "\n"


def run(args, sdc, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session(args, sdc))
    try:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True)
    finally:
        Path(script.name).unlink()
    output = result.stdout + result.stderr
    if log:
        Path(log).write_text(output)
    return result.returncode, output


def judge(sdc, returncode, output):
    lines = output.splitlines()
    failures = []
    if BEGIN not in lines:
        failures.append(f"sta stopped before reading the SDC (exit {returncode})")
        return failures, None
    inside = lines[lines.index(BEGIN) + 1:]
    slack = None
    for line in inside:
        if line == END:
            break
        if re.match(r"(Error|Warning)\b", line):
            failures.append(line)
        match = re.match(r"check_handoff_sdc: slack (.*)", line)
        if match:
            slack = match.group(1)
    if END not in inside:
        failures.append(f"sta stopped while reading the SDC (exit {returncode})")
    elif slack is None:
        failures.append("sta gave no slack after reading the SDC")
    return failures, slack


def main():
    parser = argparse.ArgumentParser(description="read each hand-off SDC in a plain OpenSTA session")
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--top", default="hlu")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--logs", help="folder for each session's log")
    args = parser.parse_args()

    if shutil.which(args.sta) is None:
        sys.exit(f"check_handoff_sdc: FAIL no {args.sta} to run")
    inputs = [args.netlist, *args.liberty, *([args.spef] if args.spef else []), *args.sdc]
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        sys.exit("check_handoff_sdc: FAIL missing " + " ".join(missing))

    failures = []
    for sdc in args.sdc:
        for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
            if SIGNOFF_HOME in line:
                failures.append(f"{sdc} line {number} names {SIGNOFF_HOME}")

    logs = [Path(args.logs) / (Path(sdc).stem + ".log") if args.logs else None for sdc in args.sdc]
    if args.logs:
        Path(args.logs).mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(args.sdc)) as pool:
        results = list(pool.map(lambda item: run(args, *item), zip(args.sdc, logs)))
    for sdc, (returncode, output) in zip(args.sdc, results):
        found, slack = judge(sdc, returncode, output)
        failures += [f"{sdc}: {line}" for line in found]
        if not found:
            print(f"check_handoff_sdc: {sdc} read clean, {slack}")

    for failure in failures:
        print(f"check_handoff_sdc: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_handoff_sdc: PASS {len(args.sdc)} views read in sta without an error or a warning")


if __name__ == "__main__":
    main()
