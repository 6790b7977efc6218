#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

TOLERANCE_MW = 0.001
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROLE_COLUMNS = ["instance", "cell", "role", "port", "driver", "depth", "level", "load_ff", "clock_pin_w"]
FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]

# CLOCK ROLES
ROLE_GROUPS = {
    "spine": "spine",
    "spine_half": "spine halves",
    "pair_driver": "pair drivers",
    "tap_driver": "tap drivers",
    "delay_pad": "delay pads",
    "ring_root": "ring root and tap",
    "ring_tap": "ring root and tap",
    "tree_leaf": "tree builder leaf",
    "leaf_driver": "leaf drivers below upper nets",
    "dummy_load": "dummy loads",
    "unit_gate": "unit gates",
    "gate_clone": "gate clones",
    "group_driver": "group drivers",
}
SRAM_GROUPS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "SRAM 512x32 (sample banks)",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "SRAM 512x64 (state stores)",
}
ROLES = set(ROLE_GROUPS) | {"tree_buffer", "flop", "sram"}
DRIVER_ROLES = ["spine", "spine_half", "pair_driver", "delay_pad", "tap_driver", "ring_root", "ring_tap",
                "tree_buffer", "tree_leaf", "leaf_driver", "unit_gate", "gate_clone", "group_driver", "dummy_load"]

# An instance off the role table whose name or cell says it belongs on a clock
# tree means that the table and the design disagree.
CLOCK_NAMES = re.compile(r"clkbuf_.*|clkload\d+|clock_(spine|tap|group|leaf)_.*_buffer|ring_clock_(root|tap)_buffer")
CLOCK_CELLS = re.compile(r"sg13g2_(slgcp|lgcp|sdfrbp|sdfrbpq|sdfbbp|dfrbp|dfrbpq)_\d+|RM_IHPSG13_.*")

# CELLS OFF THE CLOCK TREES
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+")
DELAY_CELL = re.compile(r"sg13g2_(dlygate4sd[123]|buf)_\d+")
HOLD_NAME = re.compile(r"hold\d+|route_hold_\d+")
SRAM_HOLD_NAME = re.compile(r"sram_hold_\d+")
LOGIC_CELL = re.compile(r"sg13g2_(inv|and[234]|or[234]|nand[234]|nand[23]b|nor[234]|nor2b|xor2|xnor2"
                        r"|mux[24]|a21o|a21oi|a221oi|a22oi|o21ai)_\d+")


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_header(lines, path, columns):
    header = next(lines, "").rstrip("\n").split("\t")
    if header != columns:
        raise InputError(f"{path}:1: header is {header}, expected {columns}")


# SIGN-OFF'S INSTANCES
def read_instances(path):
    instances = {}
    with open(path) as lines:
        read_header(lines, path, INSTANCE_COLUMNS)
        for number_of_line, line in enumerate(lines, start=2):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
            name, cell = fields[:2]
            if not name or not re.fullmatch(r"[a-z0-9_]+", cell, re.IGNORECASE):
                raise InputError(f"{where}: no instance or cell name")
            if name in instances:
                raise InputError(f"{where}: instance {name} is listed twice")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise InputError(f"{where}: total {total} is not the sum of its parts")
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# CLOCK ROLE TABLE
def read_roles(path):
    roles = {}
    with open(path) as lines:
        read_header(lines, path, ROLE_COLUMNS)
        for number_of_line, line in enumerate(lines, start=2):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ROLE_COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(ROLE_COLUMNS)}")
            row = dict(zip(ROLE_COLUMNS, fields))
            if row["role"] not in ROLES:
                raise InputError(f"{where}: unknown role '{row['role']}'")
            if row["instance"] in roles:
                raise InputError(f"{where}: instance {row['instance']} is listed twice")
            row["depth"] = int(number(row["depth"], where))
            row["level"] = None if row["level"] == "-" else int(number(row["level"], where))
            row["load_ff"] = None if row["load_ff"] == "-" else number(row["load_ff"], where)
            row["clock_pin_w"] = None if row["clock_pin_w"] == "-" else number(row["clock_pin_w"], where)
            if row["role"] == "tree_buffer" and row["level"] is None:
                raise InputError(f"{where}: tree buffer {row['instance']} has no level")
            if (row["role"] == "flop") != (row["clock_pin_w"] is not None):
                raise InputError(f"{where}: {row['instance']} has a clock-pin power only if it is a flop")
            if row["role"] in DRIVER_ROLES and row["load_ff"] is None:
                raise InputError(f"{where}: driver {row['instance']} has no load")
            roles[row["instance"]] = row
    return roles


def read_figures(path):
    with open(path) as text:
        try:
            figures = json.load(text).get("figures", {})
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    values = {}
    for label, key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figures has no {key}")
        values[label] = float(figures[key])
    return values


# GROUPS
def unit_of(name):
    if "/" not in name:
        return "top"
    return re.sub(r"\[\d+\]", "[*]", name.split("/")[0])


def clock_parts(name, cell, power, row):
    internal, switching, leakage, total = power
    role = row["role"]
    if row["cell"] != cell:
        raise InputError(f"{name} is a {row['cell']} in the role table and a {cell} in sign-off's table")
    if role == "flop":
        clock_pin = row["clock_pin_w"]
        if clock_pin < 0 or clock_pin > internal * (1 + 1e-9) + 1e-18:
            raise InputError(f"flop {name}: clock-pin power {clock_pin} W is outside 0 to its internal {internal} W")
        return [("flop clock pins", (clock_pin, 0.0, 0.0, clock_pin)),
                ("flops (rest)", (internal - clock_pin, switching, leakage, total - clock_pin))]
    if role == "sram":
        if cell not in SRAM_GROUPS:
            raise InputError(f"macro {name} is a {cell}, which has no group")
        return [(SRAM_GROUPS[cell], power)]
    if role == "tree_buffer":
        return [(f"tree builder level {row['level']}", power)]
    return [(ROLE_GROUPS[role], power)]


def other_parts(name, cell, power):
    leaf = name.split("/")[-1]
    if CLOCK_NAMES.fullmatch(leaf) or CLOCK_CELLS.fullmatch(cell):
        raise InputError(f"{name} ({cell}) belongs on a clock tree but is not in the role table")
    if FILL_CELL.fullmatch(cell):
        return [("fill and decap", power)]
    if cell == "sg13g2_antennanp":
        return [("antenna diodes", power)]
    if TIE_CELL.fullmatch(cell):
        return [("ties", power)]
    if HOLD_NAME.fullmatch(leaf) and DELAY_CELL.fullmatch(cell):
        return [("hold cells", power)]
    if SRAM_HOLD_NAME.fullmatch(leaf) and DELAY_CELL.fullmatch(cell):
        return [("SRAM input delay cells", power)]
    if BUFFER_CELL.fullmatch(cell):
        return [(f"repeaters, {unit_of(name)}", power)]
    if LOGIC_CELL.fullmatch(cell):
        return [(f"logic, {unit_of(name)}", power)]
    raise InputError(f"no group for instance {name} (cell {cell})")


FIXED_ORDER = ["spine", "spine halves", "pair drivers", "tap drivers", "delay pads", "ring root and tap"]
MIDDLE_ORDER = ["tree builder leaf", "leaf drivers below upper nets", "dummy loads", "unit gates", "gate clones", "group drivers",
                "flop clock pins", "flops (rest)", "SRAM 512x32 (sample banks)", "SRAM 512x64 (state stores)",
                "hold cells", "SRAM input delay cells"]
LAST_ORDER = ["antenna diodes", "ties", "fill and decap"]


def group_key(group):
    if group in FIXED_ORDER:
        return (0, FIXED_ORDER.index(group), "")
    match = re.fullmatch(r"tree builder level (\d+)", group)
    if match:
        return (1, int(match.group(1)), "")
    if group in MIDDLE_ORDER:
        return (2, MIDDLE_ORDER.index(group), "")
    if group.startswith("repeaters, "):
        return (3, 0, group)
    if group.startswith("logic, "):
        return (4, 0, group)
    return (5, LAST_ORDER.index(group), "")


def category_of(group, name, roles):
    if name not in roles:
        return "combinational"
    return {"flop": "sequential", "sram": "macro"}.get(roles[name]["role"], "clock")


def build_groups(instances, roles):
    errors = []
    groups = {}
    categories = {}
    for name, (cell, *power) in instances.items():
        try:
            if name in roles:
                parts = clock_parts(name, cell, power, roles[name])
            else:
                parts = other_parts(name, cell, power)
        except InputError as error:
            errors.append(str(error))
            continue
        for group, values in parts:
            entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values, start=1):
                entry[index] += value
            categories[group] = category_of(group, name, roles)
    missing = [name for name in roles if name not in instances]
    for name in missing:
        errors.append(f"{name} is in the role table but not in sign-off's instances")
    return groups, categories, errors


# CLOCK DRIVERS
# Dummy loads drive nothing and are listed by cell alone.
def driver_rows(instances, roles):
    rows = {}
    for name, row in roles.items():
        if row["role"] not in DRIVER_ROLES or name not in instances:
            continue
        level = None if row["role"] == "dummy_load" else row["level"]
        key = (row["role"], level, row["cell"])
        entry = rows.setdefault(key, [[], 0.0])
        entry[0].append(row["load_ff"])
        entry[1] += instances[name][4]

    def order(key):
        role, level, cell = key
        return (DRIVER_ROLES.index(role), -1 if level is None else level, cell)

    table = []
    for key in sorted(rows, key=order):
        loads, power = rows[key]
        role, level, cell = key
        table.append([role, "-" if level is None else str(level), cell, str(len(loads)),
                      f"{min(loads):.1f}", f"{sum(loads) / len(loads):.1f}", f"{max(loads):.1f}",
                      f"{power * 1e3:.3f}"])
    return table


# OUTPUT
def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def milliwatts(watts, digits=3):
    return f"{round(watts * 1e3, digits) + 0.0:.{digits}f}"


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sign-off's per-instance power by role")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("report", help="sign-off's report.json")
    parser.add_argument("roles", help="clock role table of scripts/power_roles.tcl")
    parser.add_argument("--out", help="folder for power_groups.tsv, .rst and clock_drivers.tsv, .rst")
    args = parser.parse_args()

    try:
        figures = read_figures(args.report)
        instances = read_instances(args.instances)
        roles = read_roles(args.roles)
    except (InputError, OSError) as error:
        print(f"FAIL  power groups  {error}")
        return 1
    groups, categories, errors = build_groups(instances, roles)
    if errors:
        for error in errors[:20]:
            print(f"FAIL  power groups  {error}")
        if len(errors) > 20:
            print(f"FAIL  power groups  {len(errors) - 20} more errors")
        return 1

    # GROUP TABLE
    total_mw = sum(entry[4] for entry in groups.values()) * 1e3
    header = ["group", "count", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)"]
    rows = []
    for group in sorted(groups, key=group_key):
        count, internal, switching, leakage, total = groups[group]
        rows.append([group, str(count), milliwatts(internal), milliwatts(switching), milliwatts(leakage, 4),
                     milliwatts(total), f"{100 * total * 1e3 / total_mw:.2f}"])
    sums = [sum(entry[index] for entry in groups.values()) * 1e3 for index in range(1, 5)]
    rows.append(["sum", str(len(instances)), f"{sums[0]:.3f}", f"{sums[1]:.3f}", f"{sums[2]:.4f}",
                 f"{sums[3]:.3f}", "100.00"])
    print(rst_table(header, rows), end="")

    # SUM AGAINST SIGN-OFF
    failed = False
    for label, value in zip(["internal", "switching", "leakage", "total"], sums):
        difference = value - figures[label]
        status = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  power groups  {label} {value:.4f} mW, sign-off {figures[label]:.4f} mW,"
              f" difference {difference:+.6f} mW (limit {TOLERANCE_MW})")

    drivers_header = ["role", "level", "cell", "count", "load min (fF)", "load mean (fF)", "load max (fF)",
                      "total (mW)"]
    drivers = driver_rows(instances, roles)
    # SIGN-OFF'S FIGURES BESIDE THE GROUPS
    # Clock is every group on the trees above the flops, sequential the flops,
    # macro the SRAMs and combinational the rest.
    subtotals = dict(zip(["internal", "switching", "leakage", "total"], sums))
    for category in ["clock", "sequential", "combinational", "macro"]:
        subtotals[category] = sum(groups[group][4] for group in groups if categories[group] == category) * 1e3
    figures_header = ["figure", "sign-off (mW)", "groups (mW)"]
    figure_rows = [[label, f"{figures[label]:.3f}", f"{subtotals[label]:.3f}"] for label, _ in FIGURES]
    print(rst_table(figures_header, figure_rows), end="")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        for name, table_header, table_rows in [("power_groups", header, rows),
                                               ("clock_drivers", drivers_header, drivers),
                                               ("signoff_power", figures_header, figure_rows)]:
            write_table(os.path.join(args.out, f"{name}.tsv"), table_header, table_rows)
            with open(os.path.join(args.out, f"{name}.rst"), "w") as out:
                out.write(rst_table(table_header, table_rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
