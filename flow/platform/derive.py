#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

# The pad layer goes too. With V9 gone nothing can reach it, and a routing layer directly
# above M7 without a cut layer between them crashes the detailed router in track assignment.
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}

# routing levels of M8, M9 and the pad layer in the kit's extraction rules
REMOVED_LEVELS = {8, 9, 10}
LAYER_COUNT = 7

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO = "fakeram7_256x256"
LIB_GROUPS = [("AO", "211120", True), ("INVBUF", "220122", True), ("OA", "211120", True),
              ("SIMPLE", "211120", True), ("SEQ", "220123", False)]
VTS = ["LVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]

TECH_LEF = "asap7_tech_7m.lef"
LYT = "asap7_7m.lyt"


def fail(message):
    print(f"derive: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path.read_text()


def block_uses_removed(lines):
    for line in lines:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match and match.group(1) in REMOVED_LAYERS:
            return True
    return False


def derive_tech_lef(text):
    output = []
    removed = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        start = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$", line)
        if start and not line.rstrip().endswith(";"):
            kind, name = start.group(1), start.group(2)
            end = index + 1
            while end < len(lines) and not re.match(rf"END\s+{re.escape(name)}\s*$", lines[end]):
                end += 1
            if end == len(lines):
                fail(f"no END for {kind} {name} in the technology LEF")
            block = lines[index:end + 1]
            drop = (kind == "LAYER" and name in REMOVED_LAYERS) or \
                   (kind != "LAYER" and block_uses_removed(block))
            if drop:
                removed.append(f"{kind} {name}")
                index = end + 1
                while index < len(lines) and lines[index].strip() == "":
                    index += 1
                continue
            output.extend(block)
            index = end + 1
            continue
        output.append(line)
        index += 1
    return "".join(output), removed


def derive_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


def derive_rc(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


def rule_levels(tokens):
    # "Metal m TYPE [k]" or "Metal m OVER a UNDER b", where level 0 is the substrate
    return [int(token) for token in tokens[1:] if token.isdigit()]


def derive_rules(text):
    # Tables are keyed by routing level, not by name. Every table of a removed level, and
    # every coupling table that refers to one, is dropped. The remaining levels keep their
    # numbers and data, because M1 to M7 are the first seven routing layers in both stacks.
    lines = text.splitlines(keepends=True)
    output = []
    index = 0
    seen_count = False
    while index < len(lines):
        line = lines[index]
        tokens = line.split()
        if tokens[:1] == ["LayerCount"]:
            if int(tokens[1]) != 10:
                fail(f"extraction rules have LayerCount {tokens[1]}, expected 10")
            output.append(f"LayerCount {LAYER_COUNT}\n")
            seen_count = True
            index += 1
            continue
        if tokens[:1] == ["Metal"]:
            levels = rule_levels(tokens)
            if not levels:
                fail(f"unparsed rule header: {line.strip()}")
            if set(levels) & REMOVED_LEVELS:
                index += 1
                while index < len(lines) and lines[index].split()[:1] != ["Metal"] \
                        and not lines[index].startswith("END DensityModel"):
                    index += 1
                continue
            output.append(line)
            index += 1
            continue
        output.append(line)
        index += 1
    if not seen_count:
        fail("extraction rules have no LayerCount line")
    return "".join(output)


def derive_lyt(text, lef_paths, lyp_name):
    def keep_entry(entry):
        name = entry.strip().strip("'").split(":")[0].strip().split(".")[0]
        return name not in REMOVED_LAYERS

    def layer_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(entry for entry in entries if keep_entry(entry)) + ")"

    text = re.sub(r"layer_map\(((?:'[^']*';?)+)\)", layer_map, text)

    kept = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>([^<]*)</connection>", line)
        if connection and set(connection.group(1).split(",")) & REMOVED_LAYERS:
            continue
        symbol = re.search(r"<symbols>(\w+)=", line)
        if symbol and symbol.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    text = "".join(kept)

    # LEF paths in a .lyt count from the folder of the DEF being streamed
    lef_lines = "".join(f"   <lef-files>{path}</lef-files>\n" for path in lef_paths)
    text, count = re.subn(r"[ \t]*<lef-files>[^<]*</lef-files>\n", lambda _: lef_lines, text, count=1)
    if count != 1:
        fail("kit .lyt has no lef-files entry")
    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path/>", text)
    text = re.sub(r"<original-base-path>[^<]*</original-base-path>", "<original-base-path/>", text)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                  f"<layer-properties_file>{lyp_name}</layer-properties_file>", text)
    text = text.replace("<name>ASAP 7</name>", "<name>ASAP 7 M1-M7</name>")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--def-dir", required=True, type=Path,
                        help="folder of the DEF that KLayout streams")
    args = parser.parse_args()
    kit = args.kit
    out = args.out

    if out.exists():
        shutil.rmtree(out)
    for folder in ("lef", "lib", "KLayout"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    tech, removed = derive_tech_lef(read_text(kit / "lef/asap7_tech_1x_201209.lef"))
    (out / "lef" / TECH_LEF).write_text(tech)
    print("derive: removed " + ", ".join(removed))

    for name in CELL_LEFS + [f"{MACRO}.lef"]:
        if not (kit / "lef" / name).is_file():
            fail(f"missing kit file {kit / 'lef' / name}")
        shutil.copyfile(kit / "lef" / name, out / "lef" / name)

    for group, date, packed in LIB_GROUPS:
        for vt in VTS:
            for corner in CORNERS:
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
                source = kit / "lib/NLDM" / (name + ".gz" if packed else name)
                if not source.is_file():
                    fail(f"missing kit file {source}")
                if packed:
                    with gzip.open(source, "rb") as packed_file:
                        (out / "lib" / name).write_bytes(packed_file.read())
                else:
                    shutil.copyfile(source, out / "lib" / name)
    shutil.copyfile(kit / "lib/NLDM" / f"{MACRO}.lib", out / "lib" / f"{MACRO}.lib")

    (out / "make_tracks.tcl").write_text(derive_tracks(read_text(kit / "openRoad/make_tracks.tcl")))
    (out / "setRC.tcl").write_text(derive_rc(read_text(kit / "setRC.tcl")))
    (out / "rcx_patterns.rules").write_text(derive_rules(read_text(kit / "rcx_patterns.rules")))

    # the layer properties only set colours, so the removed layers keep theirs and a stray
    # shape on them still shows in the viewer
    shutil.copyfile(kit / "KLayout/asap7.lyp", out / "KLayout/asap7.lyp")
    lef_dir = Path(os.path.relpath(out.resolve() / "lef", args.def_dir.resolve()))
    lef_paths = [lef_dir / TECH_LEF] + [lef_dir / name for name in CELL_LEFS + [f"{MACRO}.lef"]]
    lyt = derive_lyt(read_text(kit / "KLayout/asap7.lyt"), lef_paths, "asap7.lyp")
    (out / "KLayout" / LYT).write_text(lyt)


if __name__ == "__main__":
    main()
