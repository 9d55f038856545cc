#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import itertools
import os
import re
import subprocess
import sys

DEFAULT_SCALES = ["M1-M4=1.12", "M5-M7=1.08"]
CORNERS = ["SS", "FF", "TT"]
XOR2 = (0, 1, 1, 0)
XNOR2 = (1, 0, 0, 1)


def fail(message):
    sys.exit(f"kit_update: error: {message}")


def read_settings(settings):
    script = f"source {{{settings}}}\nputs $platform_dir\nputs $rc_file\nputs $vt_tags\nputs [join $slow_libs \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"cannot source {settings}: {result.stderr.strip()}")
    platform_dir, rc_file, vt_tags, *slow_libs = result.stdout.splitlines()
    return platform_dir, rc_file, vt_tags.split(), slow_libs


def parse_scales(texts):
    ranges = []
    scales = {}
    for text in texts:
        match = re.fullmatch(r"M(\d+)(?:-M(\d+))?=(\d*\.?\d+)", text)
        if not match:
            fail(f"scale '{text}' is not of the form M1-M4=1.12")
        levels = range(int(match[1]), int(match[2] or match[1]) + 1)
        ranges.append((text, levels))
        for level in levels:
            if level in scales:
                fail(f"M{level} is scaled twice")
            scales[level] = float(match[3])
    return ranges, scales


def check_layers(ranges, rc_levels, rules_levels, rc_file, rules_file):
    for text, levels in ranges:
        if not set(levels) & (rc_levels | rules_levels):
            fail(f"scale '{text}' matches no layer of {rc_file} or {rules_file}")
        for level in levels:
            if level not in rc_levels:
                fail(f"layer M{level} of scale '{text}' is missing from {rc_file}")
            if level not in rules_levels:
                fail(f"layer M{level} of scale '{text}' is missing from {rules_file}")


# LIBERTY
LIBERTY_LINE = re.compile(
    r'^\s*(?:(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)|area\s*:\s*([\d.]+)|(ff)\s*\(|(clock_gating_integrated_cell)'
    r'|direction\s*:\s*(input|output)|function\s*:\s*"([^"]*)")',
    re.M,
)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as data:
        text = data.read()
    cells = {}
    cell = pin = None
    for match in LIBERTY_LINE.finditer(text):
        group, name, area, ff, icg, direction, function = match.groups()
        if group == "cell":
            cell = cells[name] = {"area": 0.0, "ff": False, "icg": False, "inputs": [], "outputs": {}}
            pin = None
        elif group == "pin":
            pin = name
        elif cell is None:
            continue
        elif area:
            cell["area"] = float(area)
        elif ff or icg:
            cell["ff" if ff else "icg"] = True
        elif direction == "input":
            cell["inputs"].append(pin)
        elif direction == "output":
            cell["outputs"].setdefault(pin, "")
        elif function is not None:
            cell["outputs"][pin] = function
    return cells


# Liberty binds XOR tighter than AND and Python the other way round, so a function
# mixing ^ and * without brackets would be misread. No 2-input cell of the kit has one.
def truth_table(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    table = []
    for values in itertools.product((0, 1), repeat=len(inputs)):
        try:
            table.append(eval(expression, {"__builtins__": {}}, dict(zip(inputs, values))) & 1)
        except Exception:
            return None
    return tuple(table)


def drive(name, area):
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Z]*_", name)
    strength = float(f"{match[1] or 0}.{match[2] or 0}") if match else float("inf")
    return (strength, area)


def kind_of(cell):
    if cell["icg"]:
        return "ICG"
    if len(cell["inputs"]) == 2 and len(cell["outputs"]) == 1:
        table = truth_table(*cell["outputs"].values(), cell["inputs"])
        return {XOR2: "XOR2", XNOR2: "XNOR2"}.get(table)
    return None


def banned_cells(libraries, vt_tags):
    cells = {}
    for path in libraries:
        match = re.search(r"_(L|R|SL)VT_", os.path.basename(path))
        if match and match[1] in vt_tags:
            for name, cell in read_liberty(path).items():
                cells.setdefault(name, dict(cell, flavour=match[1]))

    banned = set()
    for flavour in vt_tags:
        for kind in ("XOR2", "XNOR2", "ICG"):
            found = [name for name, cell in cells.items() if cell["flavour"] == flavour and kind_of(cell) == kind]
            if not found:
                fail(f"no {kind} cell in the {flavour}VT libraries")
            banned.add(min(found, key=lambda name: drive(name, cells[name]["area"])))
    slvt_flops = [name for name, cell in cells.items() if cell["flavour"] == "SL" and cell["ff"]]
    if not slvt_flops:
        fail("no flip-flop in the SLVT libraries")
    return sorted(banned | set(slvt_flops))


# WIRE CAPACITANCE
def scale_rc(text, scales):
    levels = {int(level) for level in re.findall(r"-layer M(\d+)\b.*-capacitance", text)}
    sums = [0.0, 0.0]
    lines = []
    for line in text.splitlines():
        match = re.match(r"(set_layer_rc -layer M(\d+)\b.*-capacitance )(\S+)(.*)", line)
        if match:
            capacitance = float(match[3])
            factor = scales.get(int(match[2]), 1.0)
            sums[0] += capacitance
            sums[1] += capacitance * factor
            line = f"{match[1]}{capacitance * factor:.5E}{match[4]}"
        lines.append(line)

    # The layer-independent values are averages over the layers, so they take the
    # ratio of the summed layer capacitance
    wire_factor = sums[1] / sums[0] if sums[0] else 1.0
    for index, line in enumerate(lines):
        match = re.match(r"(set_wire_rc .*-capacitance )(\S+)(.*)", line)
        if match:
            lines[index] = f"{match[1]}{float(match[2]) * wire_factor:.5E}{match[3]}"
    return "\n".join(lines) + "\n", levels, wire_factor


# Metal N of the rules is routing layer MN. Rows of the OVER, UNDER, OVERUNDER and DIAGUNDER
# tables are distance, coupling, fringe and resistance. RESOVER tables hold resistance only
# and are kept as they are.
def scale_rules(text, scales):
    levels = {int(level) for level in re.findall(r"^Metal (\d+) ", text, re.M)}
    lines = []
    level, family = 0, ""
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            level, family = int(words[1]), words[2]
        elif len(words) == 4 and re.fullmatch(r"[0-9.e+-]+", words[1]) and family != "RESOVER":
            factor = scales.get(level, 1.0)
            if factor != 1.0:
                line = " ".join([words[0], f"{float(words[1]) * factor:.6g}", f"{float(words[2]) * factor:.6g}", words[3]])
        lines.append(line)
    return "\n".join(lines) + "\n", levels


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Apply the late kit update to copies of the installed kit files.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rc-file", help="default: rc_file of the settings")
    parser.add_argument("--rules", help="default: rcx_patterns.rules of the platform")
    parser.add_argument("--scale", action="append", help=f"LAYERS=FACTOR, default {' '.join(DEFAULT_SCALES)}")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform_dir, rc_file, vt_tags, slow_libs = read_settings(args.settings)
    rc_file = args.rc_file or rc_file
    rules_file = args.rules or os.path.join(platform_dir, "rcx_patterns.rules")
    scale_texts = args.scale or DEFAULT_SCALES
    ranges, scales = parse_scales(scale_texts)

    libraries = list(dict.fromkeys(path.replace("_SS_", f"_{corner}_") for corner in CORNERS for path in slow_libs))
    for path in [rc_file, rules_file] + libraries:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    with open(rc_file) as data:
        rc_text, rc_levels, wire_factor = scale_rc(data.read(), scales)
    with open(rules_file) as data:
        rules_text, rules_levels = scale_rules(data.read(), scales)
    check_layers(ranges, rc_levels, rules_levels, rc_file, rules_file)

    banned = banned_cells(libraries, vt_tags)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as out:
        out.write("\n".join(banned) + "\n")
    with open(os.path.join(args.out, "setRC.tcl"), "w") as out:
        out.write(rc_text)
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as out:
        out.write(rules_text)

    sources = [rc_file, rules_file] + libraries
    with open(os.path.join(args.out, "README"), "w") as out:
        out.write(
            "Late kit update, written by flow/kit_update.py from the installed kit. Do not edit.\n\n"
            f"Wire capacitance scales: {' '.join(scale_texts)}. set_wire_rc capacitance is scaled by "
            f"{wire_factor:.4f}, the ratio of the summed layer capacitance.\n"
            f"Banned cells: {len(banned)}, the smallest 2-input XOR, XNOR and clock gate of each of "
            f"the flavours {' '.join(vt_tags)} and every SLVT flip-flop.\n\n"
            "Sources (sha256, first 16 digits):\n"
        )
        out.writelines(f"{digest(path)}  {path}\n" for path in sources)

    print(f"kit_update: {len(banned)} banned cells: {' '.join(banned)}")
    print(f"kit_update: capacitance scaled {' '.join(scale_texts)}, set_wire_rc by {wire_factor:.4f}")
    print(f"kit_update: from {platform_dir} ({len(libraries)} Liberty files), written to {args.out}")


if __name__ == "__main__":
    main()
