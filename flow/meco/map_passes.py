#!/usr/bin/env python3
"""Spare assignment in passes (run record m2).

Pass 1 lets flow/meco/map.py take every spare of a group, and flow/meco/criticality.tcl
gives the slack of each mapped cell at SS from placement parasitics. Each later pass
keeps a share of each group free for the router and takes the cells by their least
slack so far, least first; the slack it leaves is folded in for the next. The passes
end when an assignment repeats the one before it, or at the limit; the last one is the
mapping. Every pass's worst slack is printed.
"""
import argparse
import filecmp
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def run(command, env, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"meco_passes: FAIL {' '.join(command[-1:])} stopped, see {log}")


def read_slack(path):
    slack = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"meco_passes: FAIL cannot read the line {line.strip()!r} of {path}")
        slack[fields[0]] = float(fields[1])
    if not slack:
        sys.exit(f"meco_passes: FAIL {path} lists no cell")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map-command", required=True, help="openroad -python command line, without the script")
    parser.add_argument("--sta-command", required=True, help="openroad command line for criticality.tcl")
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--passes", type=int, default=6)
    parser.add_argument("--out", required=True, help="the mapped database")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    flow = Path(__file__).resolve().parent
    reports = Path(args.reports)
    logs = Path(args.logs)
    cumulative = None
    previous = None
    for number in range(1, args.passes + 1):
        folder = reports / f"pass{number}"
        folder.mkdir(parents=True, exist_ok=True)
        database = folder / "1_map.odb"
        env = dict(os.environ, MECO_OUT=str(database), MECO_REPORTS=str(folder),
                   MECO_GROUP_SHARE="1.0" if number == 1 else str(args.share))
        if cumulative is not None:
            env["MECO_SLACK"] = str(reports / "slack_least.tsv")
        run(shlex.split(args.map_command) + [str(flow / "map.py")], env, logs / f"1_map_pass{number}.log")
        env = dict(os.environ, MECO_DB=str(database), MECO_USED=str(folder / "spares_used.tsv"),
                   MECO_OUT=str(folder / "slack.tsv"))
        run(shlex.split(args.sta_command) + [str(flow / "criticality.tcl")], env, logs / f"1_criticality_pass{number}.log")
        slack = read_slack(folder / "slack.tsv")
        worst = min(slack.values())
        print(f"meco_passes: pass {number}, share {1.0 if number == 1 else args.share}, "
              f"worst slack of the mapped cells {worst:.1f} ps at SS (placement parasitics)")
        if cumulative is None:
            cumulative = slack
        else:
            missing = [name for name in cumulative if name not in slack]
            if missing:
                sys.exit(f"meco_passes: FAIL pass {number} lacks the slack of {missing[0]}")
            cumulative = {name: min(value, slack[name]) for name, value in cumulative.items()}
        with open(reports / "slack_least.tsv", "w") as stream:
            for name, value in sorted(cumulative.items()):
                stream.write(f"{name}\t{value:.1f}\n")
        repeated = previous is not None and filecmp.cmp(previous / "spares_used.tsv", folder / "spares_used.tsv",
                                                        shallow=False)
        if previous is not None and (previous / "1_map.odb").exists():
            (previous / "1_map.odb").unlink()
        previous = folder
        if number > 1 and (repeated or number == args.passes):
            break
    if previous.name == "pass1":
        sys.exit("meco_passes: FAIL at least two passes are needed")
    shutil.move(str(previous / "1_map.odb"), args.out)
    for path in previous.iterdir():
        if path.is_file():
            shutil.copy(path, reports / path.name)
    shutil.copy(logs / f"1_map_{previous.name}.log", logs / "1_map.log")
    print(f"meco_passes: the mapping is that of {previous.name}"
          f"{', which repeats the pass before it' if repeated else ', the last pass allowed'}")


if __name__ == "__main__":
    main()
