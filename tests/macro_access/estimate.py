#!/usr/bin/env python3
"""Writes doc/macro_gating_estimate.rst, whose tables and figures are generated here from the
macro-access counts (make macro-access) and the kit's Liberty."""

import argparse
import itertools
import pathlib
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import liberty  # noqa: E402

GATE = "ICGx6p67DC_ASAP7_75t_R"
COMPARED = ["ICGx2_ASAP7_75t_R", "ICGx3_ASAP7_75t_R", "ICGx5_ASAP7_75t_R", GATE, "ICGx8DC_ASAP7_75t_R"]
LEAF_BUFFER = "BUFx6f_ASAP7_75t_R"
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit(text):
    """'1ns', '1uW' or (1, ff) as a factor to seconds, watts or farads."""
    match = re.fullmatch(r"([0-9.]+)\s*([fpnum]?)[a-zA-Z]*", text.strip())
    return float(match.group(1)) * SCALE[match.group(2)]


def library_units(lib):
    value, name = lib.complex["capacitive_load_unit"][0]
    return {
        "time": unit(lib.attributes["time_unit"]),
        "cap": float(value) * SCALE[name[0].lower()],
        "volt": unit(lib.attributes["voltage_unit"]),
        "leak": unit(lib.attributes["leakage_power_unit"]),
    }


# MACROS
def read_macro(kit, cell):
    lib = liberty.read(kit / f"{cell}.lib")
    units = library_units(lib)
    energy = units["cap"] * units["volt"] ** 2
    body = lib.one("cell", cell)
    corner = lib.one("operating_conditions")
    pins = {}
    for pin in body.find("pin"):
        if pin.attributes.get("clock") != "true":
            continue
        power = pin.one("internal_power")
        rise = liberty.Table(power.one("rise_power"), lib)
        fall = liberty.Table(power.one("fall_power"), lib)
        pins[pin.args[0]] = {"rise": rise, "fall": fall, "energy": energy, "time": units["time"]}
    return {
        "pins": pins,
        "leakage": float(body.attributes["cell_leakage_power"]) * units["leak"],
        "corner": corner.args[0],
        "volts": float(corner.attributes["voltage"]),
        "celsius": float(corner.attributes["temperature"]),
    }


def pin_energy(pin, slew_s):
    slew = slew_s / pin["time"]
    return pin["rise"].lookup(slew) * pin["energy"], pin["fall"].lookup(slew) * pin["energy"]


# CLOCK GATES
def probability(when, odds):
    """Chance that a Liberty condition holds, with independent pins, as the power analysis takes it."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(expression, {}, state):
            chance = 1.0
            for name, value in state.items():
                chance *= odds[name] if value else 1.0 - odds[name]
            total += chance
    return total


def group_energy(power, lib, slew, load=None):
    """Mean of the rise and fall energies of one internal_power group."""
    values = []
    for kind in ("rise_power", "fall_power"):
        found = list(power.find(kind))
        values.append(liberty.Table(found[0], lib).lookup(slew, load) if found else 0.0)
    return sum(values) / 2.0


def gate_power(lib, cell, slew_s, load_f, period_s, rate, toggles):
    """Power of one clock gate: internal, its clock pin's load on the leaf net, and leakage.

    rate is the share of cycles with the enable high, toggles the enable transitions a cycle. VDD and
    VSS groups are added and `when` groups weighted by their chance, as the power analysis does."""
    units = library_units(lib)
    energy = units["cap"] * units["volt"] ** 2
    volts = float(lib.one("operating_conditions").attributes["voltage"])
    slew = slew_s / units["time"]
    load = load_f / units["cap"]
    body = lib.one("cell", cell)
    odds = {"CLK": 0.5, "ENA": rate, "SE": 0.0, "GCLK": rate / 2.0}
    density = {"CLK": 2.0 / period_s, "ENA": toggles / period_s, "SE": 0.0, "GCLK": 2.0 * rate / period_s}
    internal = 0.0
    for pin in body.find("pin"):
        name = pin.args[0]
        for power in pin.find("internal_power"):
            weight = probability(power.attributes.get("when", "1"), odds) if "when" in power.attributes else 1.0
            if pin.attributes.get("direction") == "output":
                joules = group_energy(power, lib, slew, load) * energy
            else:
                joules = group_energy(power, lib, slew) * energy
            internal += density[name] * weight * joules
    clock_cap = float(body.one("pin", "CLK").attributes["capacitance"]) * units["cap"]
    switching = clock_cap * volts ** 2 / period_s
    leakage = sum(float(group.attributes["value"]) for group in body.find("leakage_power")
                  if "when" not in group.attributes) * units["leak"]
    return {"internal": internal, "switching": switching, "leakage": leakage}


def gate_energies(lib, cell, slew_s, load_f):
    """Energy a gated cycle on GCLK, and a cycle on CLK with the enable high and low, in joules."""
    units = library_units(lib)
    energy = units["cap"] * units["volt"] ** 2
    slew = slew_s / units["time"]
    load = load_f / units["cap"]
    body = lib.one("cell", cell)
    result = {"gclk": 0.0, "clk_on": 0.0, "clk_off": 0.0}
    for power in body.one("pin", "GCLK").find("internal_power"):
        if "!ENA" not in power.attributes["when"].split("+")[0]:
            result["gclk"] += 2.0 * group_energy(power, lib, slew, load) * energy
    for power in body.one("pin", "CLK").find("internal_power"):
        key = "clk_off" if power.attributes["when"].startswith("(!ENA * !SE") else "clk_on"
        result[key] += 2.0 * group_energy(power, lib, slew) * energy
    return result


def arc_figures(lib, cell, output, slew_s, load_f):
    units = library_units(lib)
    body = lib.one("cell", cell)
    arcs = [arc for arc in body.one("pin", output).find("timing")
            if arc.attributes.get("timing_type", "combinational") == "combinational"]
    slew = slew_s / units["time"]
    load = load_f / units["cap"]
    figures = {}
    for kind in ("rise_transition", "fall_transition", "cell_rise", "cell_fall"):
        figures[kind] = liberty.Table(arcs[0].one(kind), lib).lookup(slew, load) * units["time"]
    return figures


def load_for_slew(lib, cell, slew_s, limit_s):
    units = library_units(lib)
    body = lib.one("cell", cell)
    arc = [arc for arc in body.one("pin", "GCLK").find("timing") if "timing_type" not in arc.attributes][0]
    table = liberty.Table(arc.one("rise_transition"), lib)
    load = 1.0
    while table.lookup(slew_s / units["time"], load) * units["time"] < limit_s:
        load += 0.1
    return load * units["cap"]


# COUNTS
def read_counts(path):
    rows = []
    with open(path) as counts:
        head = counts.readline().split("\t")
        cycles, time_ns = int(head[1]), float(head[2])
        names = counts.readline().rstrip("\n").split("\t")
        for line in counts:
            row = dict(zip(names, line.rstrip("\n").split("\t")))
            for key in ("edges", "enabled", "pin_edges"):
                row[key] = int(row[key])
            rows.append(row)
    return cycles, time_ns * 1e-9, rows


def enable_toggles(row):
    """Upper bound on the enable transitions a cycle, from the enabled share alone."""
    return 2.0 * min(row["enabled"], row["edges"] - row["enabled"]) / row["edges"]


# TEXT
def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for i, cell in enumerate(row):
            lines.append(f"   {'*' if i == 0 else ' '} - {cell}")
    return "\n".join(lines)


def paragraph(text):
    # A figure stays on one line with its unit
    text = re.sub(r"(\d) (mW|uW|nW|pJ|fJ|fF|ps|ns|V|C|GHz)\b", "\\1\0\\2", text)
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False).replace("\0", " ") + "\n"


def arc_cells(tt, ss):
    return [f"{corner[first] * 1e12:.0f} / {corner[second] * 1e12:.0f}"
            for corner in (tt, ss)
            for first, second in (("rise_transition", "fall_transition"), ("cell_rise", "cell_fall"))]


def mw(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def short(instance):
    return instance.removeprefix("p2l_tb.dut.").removesuffix(".u_macro")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--kit", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--limits", default="signoff/p2l_engine.limits.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--slew-ps", type=float, default=40.0, help="clock slew at the gate input")
    parser.add_argument("--load-ff", type=float, default=30.0, help="macro clock pin and its wire")
    parser.add_argument("--limit-ps", type=float, default=60.0, help="clock-pin slew limit at TT")
    args = parser.parse_args()
    kit = pathlib.Path(args.kit)
    slew = args.slew_ps * 1e-12
    load = args.load_ff * 1e-15

    cycles, time_s, rows = read_counts(args.counts)
    period = time_s / cycles
    with open(args.limits, "rb") as limits:
        added = tomllib.load(limits)["power"]["macro_mw"]
    macros = {cell: read_macro(kit, cell) for cell in sorted({row["cell"] for row in rows})}
    sequential = {corner: liberty.read(next(kit.glob(f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib*")))
                  for corner in ("TT", "SS")}
    buffers = {corner: liberty.read(next(kit.glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*")))
               for corner in ("TT", "SS")}
    volts = float(sequential["TT"].one("operating_conditions").attributes["voltage"])

    # POWER BY MACRO
    by_macro = {}
    for row in rows:
        cell = macros[row["cell"]]
        rise, fall = pin_energy(cell["pins"][row["pin"]], slew)
        gate = gate_power(sequential["TT"], GATE, slew, load, period, row["enabled"] / row["edges"],
                          enable_toggles(row))
        entry = by_macro.setdefault(row["instance"], {
            "cell": row["cell"], "rates": [], "now": 0.0, "gated": 0.0, "net_now": 0.0, "net_gated": 0.0,
            "gate": 0.0, "leakage": cell["leakage"], "added": added[row["cell"]] * 1e-3})
        entry["rates"].append(f"{row['pin']} {100.0 * row['enabled'] / row['edges']:.1f}")
        entry["now"] += row["edges"] * (rise + fall) / time_s
        entry["gated"] += row["enabled"] * (rise + fall) / time_s
        entry["net_now"] += row["edges"] * load * volts ** 2 / time_s
        entry["net_gated"] += row["enabled"] * load * volts ** 2 / time_s
        entry["gate"] += gate["internal"] + gate["switching"] + gate["leakage"]
    total = {key: sum(entry[key] for entry in by_macro.values())
             for key in ("now", "gated", "net_now", "net_gated", "gate", "leakage", "added")}
    saving = total["now"] + total["net_now"] - total["gated"] - total["net_gated"] - total["gate"]

    # FIGURES QUOTED IN THE TEXT
    first = macros[rows[0]["cell"]]
    clock_pin = first["pins"][rows[0]["pin"]]
    rise, fall = pin_energy(clock_pin, slew)
    slew_range = [value * clock_pin["time"] * 1e12 for value in clock_pin["rise"].index[0]]
    flat = all(abs(pin["rise"].rows[i][0] - pin["rise"].rows[0][0]) < 1e-9 and
               abs(pin["fall"].rows[i][0] - pin["fall"].rows[0][0]) < 1e-9
               for macro in macros.values() for pin in macro["pins"].values()
               for i in range(len(pin["rise"].rows)))
    energies = gate_energies(sequential["TT"], GATE, slew, load)
    gate_leakage = gate_power(sequential["TT"], GATE, slew, load, period, 0.0, 0.0)["leakage"]
    clock_cap = float(sequential["TT"].one("cell", GATE).one("pin", "CLK").attributes["capacitance"])
    pins_total = len(rows)
    gate_figures = {(cell, corner): arc_figures(sequential[corner], cell, "GCLK", slew, load)
                    for cell in COMPARED for corner in ("TT", "SS")}
    buffer_figures = {corner: arc_figures(buffers[corner], LEAF_BUFFER, "Y", slew, load) for corner in ("TT", "SS")}
    gate_limit_load = load_for_slew(sequential["TT"], GATE, slew, args.limit_ps * 1e-12)
    corners = sorted({(m["corner"], m["volts"], m["celsius"]) for m in macros.values()})
    kit_corner = sequential["TT"].one("operating_conditions")

    out = []
    out.append(".. The tables and figures of this section are generated by tests/macro_access/estimate.py\n"
               "   (make macro-access-estimate) from the workload's macro accesses and the kit's Liberty.\n")
    out.append("Macro clock gating\n==================\n")
    out.append(paragraph(
        "The Liberty of every macro charges its clock-pin energy on each edge, whether or not the macro is "
        "enabled in that cycle. Each SRAM wrapper therefore gates its macro clock by the access of that cycle, "
        "``chip_enable`` for a staging bank, and ``write_enable`` for ``wclk`` and ``read_enable`` for ``rclk`` "
        f"of a two-port file. The gate is ``p2l_macro_clock_gate`` (``{GATE}``), with ``scan_en`` on its "
        "test enable like every other clock gate. The macro models act only when their enable is 1 and hold "
        "``rd_out`` and ``rdata_out`` otherwise, so a clock edge without the enable changes nothing and gating "
        "changes no function."))

    # ACCESSES
    out.append("Accesses on the workload\n------------------------\n")
    out.append(paragraph(
        "The accesses are counted on the testbench's ``workload`` run, which is also the power workload of "
        "sign-off, over the whole run from reset (``make macro-access``). Counters bound into the wrappers "
        "count the ``core_clk`` rising edges and those with the enable high, and counters bound into the "
        f"macro models count the edges that reach each clock pin. The run lasts {cycles:,} cycles "
        f"({time_s * 1e9:,.1f} ns at 1.0 GHz)."))
    count_rows = [[f"``{short(row['instance'])}``", f"``{row['pin']}``", f"``{row['enable']}``",
                   f"{row['edges']:,}", f"{row['enabled']:,}", f"{100.0 * row['enabled'] / row['edges']:.1f}"]
                  for row in rows]
    out.append(table([30, 10, 20, 14, 14, 12], ["Macro", "Pin", "Enable", "Edges", "Enabled", "Rate (%)"],
                     count_rows) + "\n")

    # POWER
    out.append("Power\n-----\n")
    corner_text = ", ".join(f"``{name}``, {v:.2f} V and {t:.0f} C" for name, v, t in corners)
    out.append(paragraph(
        f"The macro Liberty files have one corner each ({corner_text}). The 1.0 in the name is not the "
        f"supply, and the stated supply and temperature are those of the kit's TT corner ({kit_corner.args[0]}). "
        f"Each clock pin takes {rise * 1e12:.3f} pJ on a rising and {fall * 1e12:.3f} pJ on a falling edge. "
        + (f"The table is flat from {slew_range[0]:.0f} to {slew_range[-1]:.0f} ps of slew, so the point taken "
           "does not matter. " if flat else "")
        + f"Leakage is {first['leakage'] * 1e6:.1f} uW a macro and does not change with gating."))
    out.append(paragraph(
        f"Free-running, every one of the {pins_total} clock pins takes both edges in every cycle. Gated, a pin "
        "takes them only in the cycles with its enable high. The clock net of each pin (pin and wire, "
        f"{args.load_ff:.0f} fF at {volts:.2f} V) is counted the same way. The gate's own power is taken from "
        f"the kit's RVT TT Liberty at {args.slew_ps:.0f} ps of input slew, near the leaf slews of the register "
        f"tree at TT, and {args.load_ff:.0f} fF of load. A gated cycle costs {energies['gclk'] * 1e15:.2f} fJ at "
        f"GCLK, and every cycle costs {energies['clk_on'] * 1e15:.2f} fJ (enable high) or "
        f"{energies['clk_off'] * 1e15:.2f} fJ (enable low) at CLK. The VDD and VSS groups are added and the "
        "conditional groups weighted by the enable's share of cycles, as the power analysis does. The "
        f"{clock_cap:.2f} fF of the gate's CLK pin on the leaf net and an upper bound of the enable's own "
        f"transitions are included, and leakage is {gate_leakage * 1e9:.1f} nW a gate. The buffer that the "
        "gate replaces is not credited."))
    macro_rows = []
    for instance, entry in by_macro.items():
        macro_rows.append([f"``{short(instance)}``", ", ".join(entry["rates"]), mw(entry["now"]), mw(entry["gated"]),
                           mw(entry["gate"], 3), mw(entry["leakage"], 3)])
    macro_rows.append([f"all {len(by_macro)} macros", "", mw(total["now"]), mw(total["gated"]),
                       mw(total["gate"], 3), mw(total["leakage"], 3)])
    out.append(table([28, 22, 13, 13, 12, 12],
                     ["Macro", "Enabled (%)", "Clock pins free-running (mW)", "Clock pins gated (mW)", "Gates (mW)",
                      "Leakage (mW)"], macro_rows) + "\n")
    summary = [
        ["macro clock pins", mw(total["now"]), mw(total["gated"])],
        ["macro clock nets", mw(total["net_now"], 3), mw(total["net_gated"], 3)],
        [f"clock gates ({pins_total} of ``{GATE}``)", "0", mw(total["gate"], 3)],
        ["macro leakage", mw(total["leakage"], 3), mw(total["leakage"], 3)],
        ["total from Liberty and nets",
         mw(total["now"] + total["net_now"] + total["leakage"]),
         mw(total["gated"] + total["net_gated"] + total["gate"] + total["leakage"])],
    ]
    out.append(table([50, 25, 25], ["At TT on the workload", "Free-running (mW)", "Gated (mW)"], summary) + "\n")
    by_value = {}
    for cell, value in sorted(added.items()):
        by_value.setdefault(value, []).append(f"``{cell}``")
    added_text = " and ".join(f"{value:.1f} mW for each {' and '.join(cells)}"
                              for value, cells in sorted(by_value.items(), reverse=True))
    out.append(paragraph(
        f"Gating saves {mw(saving, 1)} mW of the macros' clock power, "
        f"{100.0 * saving / (total['now'] + total['net_now']):.0f}% of it, after the gates' own "
        f"{mw(total['gate'], 2)} mW. Sign-off adds the specification's macro power on top of the Liberty "
        f"figures ({added_text}, {total['added'] * 1e3:.0f} mW in all), which gating does not change."))

    # GATE CELL
    out.append("Gate cell\n---------\n")
    out.append(paragraph(
        f"A macro clock pin with its wire is about {args.load_ff:.0f} fF, and its slew must stay within "
        f"{args.limit_ps:.0f} ps at TT. The testbench has only the RVT cell models, so the gate is chosen "
        f"among the RVT cells. At {args.slew_ps:.0f} ps of input slew and {args.load_ff:.0f} fF the kit's "
        "Liberty gives the following (transition from 10% to 90%, delay at 50%)."))
    figure_rows = []
    for cell in COMPARED:
        tt, ss = gate_figures[(cell, "TT")], gate_figures[(cell, "SS")]
        figure_rows.append([f"``{cell}``" + (" (chosen)" if cell == GATE else "")] + arc_cells(tt, ss))
    figure_rows.append([f"``{LEAF_BUFFER}`` (macro clock buffer of release 1.2)"]
                       + arc_cells(buffer_figures["TT"], buffer_figures["SS"]))
    out.append(table([34, 16, 16, 16, 16],
                     ["Cell", "TT transition rise / fall (ps)", "TT delay rise / fall (ps)",
                      "SS transition rise / fall (ps)", "SS delay rise / fall (ps)"], figure_rows) + "\n")
    chosen = gate_figures[(GATE, "TT")]
    limit = args.limit_ps * 1e-12
    failing = [cell.split("_")[0] for cell in COMPARED if gate_figures[(cell, "TT")]["rise_transition"] > limit]
    narrow = [cell.split("_")[0] for cell in COMPARED
              if limit - 5e-12 < gate_figures[(cell, "TT")]["rise_transition"] <= limit]
    faster = all(gate_figures[(GATE, corner)][kind] < buffer_figures[corner][kind]
                 for corner in ("TT", "SS") for kind in ("cell_rise", "cell_fall"))
    text = (f"``{GATE}`` meets the limit with {(limit - chosen['rise_transition']) * 1e12:.0f} ps to spare "
            f"and reaches it only at {gate_limit_load * 1e15:.0f} fF. ")
    if faster:
        text += ("Its delay is below that of the buffer that drove the macro clock pin in release 1.2, at TT and SS, so "
                 "the gate in the buffer's place clocks the macro no later than that buffer did. ")
    text += f"{' and '.join(failing)} exceed the limit at this load"
    text += (f", and {' and '.join(narrow)} meets it by less than 5 ps, which leaves nothing for the wire."
             if narrow else ".")
    out.append(paragraph(text))

    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"macro clock pins {mw(total['now'])} mW now, {mw(total['gated'])} mW gated; gates {mw(total['gate'], 3)} mW; "
          f"saving {mw(saving)} mW; written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
