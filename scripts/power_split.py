#!/usr/bin/env python3
# ============================================================================
# power_split.py   sign-off power by group and by unit
# ============================================================================

# Reads one sign-off output folder (report.json, power/instances.tsv,
# activity/activity.tcl) and the grade's limits file, and splits the power
# report by group and by unit, optionally against a second folder. Every
# input line must be read: a line that cannot be read, a missing file or
# figure, no macro, or a sum that misses power_mw stops the script with one
# FAIL line and exit 1.

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

TSV_FIELDS     = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES        = ("power_mw", "leakage_power_mw")
RECONCILE_PCT  = 0.1
SPARES_TCL     = "flow/spares.tcl"
MACRO_MASTER   = re.compile(r"^fakeram_")
CE_PIN         = "ce_in"

# Groups, each instance in the first that takes it:
#   macros     masters fakeram_* (the view's energy; the fixed estimate of the
#              limits file is a row of its own, added per instance)
#   spares     names with the spare prefix of flow/spares.tcl, used or not
#   clock      masters ICG*, and names clkbuf*, clkload*, clkchain*, clkearly*
#   hold       names hold* (the hold repair's buffers)
#   registers  other sequential masters (DFF*, SDF*, DHL*, DLL*, ASYNC_DFF*)
#   other      fill, decap, taps, endcaps and ties, which carry no function
#              (only their leakage, if any)
#   comb       everything else
GROUPS = (
    ("macros",    "Macros, view energy"),
    ("estimate",  "Macros, fixed estimate"),
    ("spares",    "Spare cells"),
    ("clock",     "Clock tree and clock gates"),
    ("hold",      "Hold buffers"),
    ("registers", "Registers"),
    ("comb",      "Combinational logic"),
    ("other",     "Fill, decap, taps and ties"),
)
GROUP_NAMES  = dict(GROUPS)
CLOCK_MASTER = re.compile(r"^ICG")
CLOCK_NAME   = re.compile(r"^(clkbuf|clkload|clkchain|clkearly)")
HOLD_NAME    = re.compile(r"^hold")
SEQ_MASTER   = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
OTHER_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")

# Units: the first component of the name when it starts with u_; cells that
# synthesis named _N_ lost their hierarchy and form a row of their own; every
# other name is a cell that the flow inserted (buffers, clock tree, hold,
# spares, fill, taps)
UNIT_NAME      = re.compile(r"^(u_[A-Za-z0-9_]+)")
SYNTH_NAME     = re.compile(r"^_\d+_$")
UNIT_SYNTH     = "synthesis, no unit in the name"
UNIT_FLOW      = "inserted by the flow"

ACTIVITY_LINE  = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


class InputError(Exception):
    pass


def fail(reason):
    print(f"FAIL power-split: {reason}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def need_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what} '{path}'")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def spare_prefix(path):
    # The cluster names of flow/spares.tcl: format "spare_c%02d" gives "spare_c"
    with open(need_file(path, "spare script")) as handle:
        found = re.search(r'set\s+name\s+\[format\s+"([A-Za-z_]+)%', handle.read())
    if not found:
        raise InputError(f"{path} names no spare cluster (set name [format \"PREFIX%...\"])")
    return found.group(1)


def read_limits(path):
    with open(need_file(path, "limits file"), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    estimate = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimate, dict) or not estimate:
        raise InputError(f"{path} has no [power] macro_mw")
    for master, value in estimate.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{path}: macro_mw of {master} is not a number")
    return {master: float(value) for master, value in estimate.items()}


def read_figures(path):
    with open(need_file(path, "report"), "r") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{path} has no figure {name}")
        values[name] = float(value)
    notes = report.get("checks", {}).get("power", {}).get("notes", []) if isinstance(report.get("checks"), dict) else []
    return values, notes


def read_instances(path):
    rows = []
    with open(need_file(path, "instance power table"), "r") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != TSV_FIELDS:
            raise InputError(f"{path} line 1: header '{' '.join(header)}', not '{' '.join(TSV_FIELDS)}'")
        for number_at, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number_at}"
            if len(fields) != len(TSV_FIELDS):
                raise InputError(f"{where}: {len(fields)} fields where the header has {len(TSV_FIELDS)}: "
                                 f"'{line.strip()[:100]}'")
            if not fields[0] or not fields[1]:
                raise InputError(f"{where}: no instance or cell: '{line.strip()[:100]}'")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path} holds no instances")
    return rows


def read_activity(path):
    # Every line up to the loop that applies the array (the first line that
    # starts with foreach) sets ::so::activity(NAME) to {toggles/s
    # probability_of_1}, or is blank or a comment; the loop is not data
    activity = {}
    with open(need_file(path, "activity file"), "r") as handle:
        for number_at, line in enumerate(handle, start=1):
            if line.startswith("foreach "):
                break
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            where = f"{path} line {number_at}"
            if not found:
                raise InputError(f"{where}: cannot read '{line.strip()[:100]}'")
            name = found.group(1).replace("\\", "")
            activity[name] = (number(found.group(2), where), number(found.group(3), where))
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def group_of(name, master, spare):
    if MACRO_MASTER.match(master):
        return "macros"
    if name.startswith(spare):
        return "spares"
    if CLOCK_MASTER.match(master) or CLOCK_NAME.match(name):
        return "clock"
    if HOLD_NAME.match(name):
        return "hold"
    if SEQ_MASTER.match(master):
        return "registers"
    if OTHER_MASTER.match(master):
        return "other"
    return "comb"


def unit_of(name):
    found = UNIT_NAME.match(name)
    if found:
        return found.group(1)
    if SYNTH_NAME.match(name):
        return UNIT_SYNTH
    return UNIT_FLOW


def split(folder, limits_path, spare):
    report = os.path.join(folder, "report.json")
    figures, notes = read_figures(report)
    estimate_mw = read_limits(limits_path)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    leakage_mw = 0.0
    cell_leakage_mw = 0.0
    macros = []
    for name, master, internal, switching, leakage, total in rows:
        group = group_of(name, master, spare)
        unit = unit_of(name)
        groups[group] += total * 1e3
        units[unit][group] += total * 1e3
        counts[group] += 1
        leakage_mw += leakage * 1e3
        if group == "macros":
            if master not in estimate_mw:
                raise InputError(f"macro {name} of master {master} has no macro_mw in {limits_path}")
            pin = f"{name}.{CE_PIN}"
            if pin not in activity:
                raise InputError(f"no activity for {pin} in {folder}/activity/activity.tcl")
            toggles, probability = activity[pin]
            macros.append({"name": name, "master": master, "unit": unit, "internal_mw": internal * 1e3,
                           "leakage_mw": leakage * 1e3, "toggles": toggles, "p_ce": probability})
            groups["estimate"] += estimate_mw[master]
            units[unit]["estimate"] += estimate_mw[master]
            counts["estimate"] += 1
        else:
            cell_leakage_mw += leakage * 1e3
    if not macros:
        raise InputError(f"{folder}/power/instances.tsv holds no macro instance (master fakeram_*)")

    total_mw = sum(groups.values())
    miss_pct = 100.0 * (total_mw - figures["power_mw"]) / figures["power_mw"]
    if abs(miss_pct) > RECONCILE_PCT:
        raise InputError(f"{folder}: the rows and the fixed estimate sum to {total_mw:.3f} mW, "
                         f"report.json power_mw is {figures['power_mw']:.3f} mW ({miss_pct:+.3f} %, "
                         f"at most {RECONCILE_PCT} %)")
    masters = Counter(macro["master"] for macro in macros)
    return {"folder": folder, "figures": figures, "notes": notes, "groups": groups, "units": units,
            "counts": counts, "total_mw": total_mw, "miss_pct": miss_pct, "leakage_mw": leakage_mw,
            "cell_leakage_mw": cell_leakage_mw, "macros": macros, "masters": masters,
            "estimate_mw": estimate_mw, "rows": len(rows)}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def group_table(after, before):
    power = after["figures"]["power_mw"]
    rows = []
    for key, label in GROUPS:
        if key == "other" and after["groups"][key] == 0.0 and (not before or before["groups"][key] == 0.0):
            continue
        value = after["groups"][key]
        if before:
            old = before["groups"][key]
            change = f"{100.0 * (value - old) / old:+.1f} %" if old else "--"
            rows.append([label, f"{old:.2f}", f"{value:.2f}", f"{value - old:+.2f}", change])
        else:
            rows.append([label, f"{value:.2f}", f"{100.0 * value / power:.1f} %"])
    if before:
        old, new = before["total_mw"], after["total_mw"]
        rows.append(["Total", f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}", f"{100.0 * (new - old) / old:+.1f} %"])
        return table(["Group", "Before (mW)", "After (mW)", "Change (mW)", "Change"], rows)
    rows.append(["Total", f"{after['total_mw']:.2f}", f"{100.0 * after['total_mw'] / power:.1f} %"])
    return table(["Group", "Power (mW)", "Share"], rows)


UNIT_COLUMNS = (("macros", "Macro view"), ("estimate", "Macro est."), ("spares", "Spares"),
                ("clock", "Clock"), ("hold", "Hold"), ("registers", "Registers"),
                ("comb", "Comb."), ("other", "Fill etc."))


def unit_table(split_):
    columns = [(key, label) for key, label in UNIT_COLUMNS
               if any(values[key] for values in split_["units"].values())]
    order = sorted((unit for unit in split_["units"] if unit.startswith("u_")),
                   key=lambda unit: -sum(split_["units"][unit].values()))
    order += [unit for unit in (UNIT_SYNTH, UNIT_FLOW) if unit in split_["units"]]
    rows = []
    for unit in order:
        values = split_["units"][unit]
        cells = [f"{values[key]:.2f}" if values[key] else "--" for key, _ in columns]
        rows.append([f"``{unit}``" if unit.startswith("u_") else unit.capitalize()] + cells
                    + [f"{sum(values.values()):.2f}"])
    rows.append(["Total"] + [f"{split_['groups'][key]:.2f}" for key, _ in columns] + [f"{split_['total_mw']:.2f}"])
    return table(["Unit (mW)"] + [label for _, label in columns] + ["Total"], rows)


def macro_table(split_):
    rows = []
    saved = 0.0
    for macro in split_["macros"]:
        gain = (1.0 - macro["p_ce"]) * macro["internal_mw"]
        saved += gain
        rows.append([f"``{macro['name']}``", macro["master"].removeprefix("fakeram_"),
                     f"{macro['internal_mw']:.3f}", f"{macro['p_ce']:.3f}", f"{gain:.3f}"])
    rows.append(["Total", "--", f"{sum(m['internal_mw'] for m in split_['macros']):.3f}", "--", f"{saved:.3f}"])
    return table(["Macro", "Size", "Internal (mW)", "P(ce_in = 1)", "(1 - P) x internal (mW)"], rows), saved


def gating_mw(split_):
    return sum((1.0 - macro["p_ce"]) * macro["internal_mw"] for macro in split_["macros"])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group and by unit")
    parser.add_argument("folder", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--limits", required=True, help="the grade's limits file (signoff/LEVEL.limits.toml)")
    parser.add_argument("--before", help="a second sign-off output folder to compare with")
    parser.add_argument("--before-limits", help="limits file of the --before folder (default: --limits)")
    parser.add_argument("--spares", default=SPARES_TCL, help=f"spare script for the name prefix ({SPARES_TCL})")
    parser.add_argument("--rst", help="write the tables to this file")
    args = parser.parse_args()

    try:
        spare = spare_prefix(args.spares)
        after = split(args.folder, args.limits, spare)
        before = split(args.before, args.before_limits or args.limits, spare) if args.before else None
    except (InputError, OSError) as error:
        fail(error)

    power = after["figures"]["power_mw"]
    estimate = ", ".join(f"{count} {master} x {after['estimate_mw'][master]:g}"
                         for master, count in sorted(after["masters"].items()))
    macro_text, saved = macro_table(after)
    print(f"Power split of {after['folder']}: {after['rows']} instances, {sum(after['masters'].values())} macros "
          f"({estimate} mW fixed), spare prefix {spare}")
    for key, label in GROUPS:
        if key == "other" and not after["groups"][key]:
            continue
        line = f"  {label:28s} {after['groups'][key]:9.3f} mW  {100.0 * after['groups'][key] / power:5.1f} %"
        if before:
            line += f"  (before {before['groups'][key]:.3f} mW)"
        print(line)
    line = f"  {'Total':28s} {after['total_mw']:9.3f} mW  against power_mw {power:.3f} mW ({after['miss_pct']:+.3f} %)"
    if before:
        line += f"  (before {before['total_mw']:.3f} mW)"
    print(line)
    print(f"Leakage {after['leakage_mw']:.3f} mW summed ({after['cell_leakage_mw']:.3f} mW outside the macros), "
          f"report.json leakage_power_mw {after['figures']['leakage_power_mw']:.3f} mW")
    print(f"Macro clock gating saves sum((1 - p_ce) x internal) = {saved:.3f} mW")
    for note in after["notes"]:
        if "activity" in note:
            print(f"Note: {note}")

    if args.rst:
        parts = [f".. Power split of {after['folder']} by scripts/power_split.py", "",
                 "Power by group:", "", group_table(after, before), "",
                 "Power by unit and group:", "", unit_table(after), "",
                 "Macro clock energy:", "", macro_text, ""]
        with open(args.rst, "w") as handle:
            handle.write("\n".join(parts))
        print(f"Tables written to {args.rst}")


if __name__ == "__main__":
    main()
