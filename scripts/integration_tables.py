#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import DBU, OUTPUT_LOAD_PF, edge_of, read_lef, read_liberty  # noqa: E402

CORNERS = [("slow_1p08V_125C", "slow"), ("typ_1p20V_25C", "typical"), ("fast_1p32V_m40C", "fast")]

# PORT GROUPS
# Ports that share a budget and a clock, in the order of the tables.
GROUPS = [
    ("``chn_*``", r"chn_.*"),
    ("``core_rst_n``", r"core_rst_n"),
    ("``dec_ready``", r"dec_ready"),
    ("``dec_valid``, ``dec_data``, ``dec_header``, ``dec_last``", r"dec_(valid|data\[\d+\]|header|last)"),
    ("``ring_in_valid``, ``ring_in_data``", r"ring_in_.*"),
    ("``ring_rst_n``", r"ring_rst_n"),
    ("``ring_out_valid``, ``ring_out_data``", r"ring_out_.*"),
    ("``scan_en``, ``scan_mode``", r"scan_(en|mode)"),
    ("``scan_in[6:0]``", r"scan_in\[[0-6]\]"),
    ("``scan_in[7]``", r"scan_in\[7\]"),
    ("``scan_out[6:0]``", r"scan_out\[[0-6]\]"),
    ("``scan_out[7]``", r"scan_out\[7\]"),
]


def group_of(port):
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return label
    raise ValueError(f"port {port} is in no group")


def ns(value):
    return "" if value is None else f"{value:.3f}"


def microns(value):
    return f"{value / DBU:.2f}"


def csv_table(title, header, rows, widths=None):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{name}"' for name in header)]
    if widths:
        lines.append("   :widths: " + ", ".join(str(width) for width in widths))
    lines.append("")
    for row in rows:
        lines.append("   " + ", ".join(f'"{cell}"' for cell in row))
    return lines + [""]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# PINS
def pin_rows(macro):
    rows = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            sides = edge_of(box, macro["size"])
            if len(sides) != 1:
                raise ValueError(f"pin {name} lies on {len(sides)} edges")
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            along = x if sides[0] in ("south", "north") else y
            rows.append((sides[0], along, name, pin["direction"].lower(), layer, microns(x), microns(y)))
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], natural(row[2])))
    return [(f"``{name}``", direction, side, layer, x, y) for side, _, name, direction, layer, x, y in rows]


def supply_rows(macro):
    rows = []
    for name in ("VDD", "VSS"):
        shapes = [box for layer, box in macro["pins"][name]["shapes"]]
        layers = sorted({layer for layer, box in macro["pins"][name]["shapes"]})
        centres = sorted((box[0] + box[2]) / 2 for box in shapes)
        widths = sorted({box[2] - box[0] for box in shapes})
        pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        rows.append((f"``{name}``", "/".join(layers), len(shapes), "/".join(microns(width) for width in widths),
                     microns(centres[0]), microns(centres[-1]), "/".join(microns(pitch) for pitch in pitches),
                     f"{microns(min(box[1] for box in shapes))} to {microns(max(box[3] for box in shapes))}"))
    return rows


# TIMING VIEWS
def liberty_rows(views, mode):
    arcs = {corner: read_liberty(os.path.join(views, f"bdm_channel_{mode}_{corner}.lib")) for corner, _ in CORNERS}
    worst = {}
    for corner, _ in CORNERS:
        for (kind, port, clock), value in arcs[corner].items():
            if kind not in ("setup", "hold", "clock_to_output"):
                continue
            key = (group_of(port), kind, clock)
            worst.setdefault(key, {})
            worst[key][corner] = max(value, worst[key].get(corner, value))
    labels = [label for label, _ in GROUPS]
    kinds = {"setup": "setup", "hold": "hold", "clock_to_output": f"clock to output, {OUTPUT_LOAD_PF * 1000:.0f} fF"}
    rows = []
    for key in sorted(worst, key=lambda key: (labels.index(key[0]), key[1])):
        label, kind, clock = key
        rows.append([label, f"``{clock}``", kinds[kind]] + [ns(worst[key].get(corner)) for corner, _ in CORNERS])
    clock_rows = []
    for clock in ("core_clk", "ring_clk"):
        row = [f"``{clock}``"]
        for corner, _ in CORNERS:
            low = arcs[corner].get(("min_clock_tree_path", clock, None))
            high = arcs[corner].get(("max_clock_tree_path", clock, None))
            row.append(f"{ns(low)} to {ns(high)}")
        clock_rows.append(row)
    return rows, clock_rows


# BOUNDARY SLACK
def budgets(sdc):
    found = {}
    pattern = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{([^}]+)\}\]")
    for line in open(sdc):
        match = pattern.match(line)
        if match:
            direction, delay, clock, ports = match.groups()
            for port in ports.split():
                found[port] = (direction, float(delay), clock)
    if not found:
        raise ValueError(f"{sdc} sets no maximum port delay")
    return found


def boundary_rows(views, mode):
    limits = budgets(os.path.join(views, f"bdm_channel_{mode}_effective.sdc"))
    lines = open(os.path.join(views, "reports", f"boundary_{mode}.tsv")).read().splitlines()
    header = lines[0].split("\t")
    worst = {}
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        port = fields["port"]
        label = group_of(port) if mode == "func" else f"every {fields['direction']}"
        budget = limits.get(port)
        entry = worst.setdefault(label, {"budgets": set(), "slack": {}})
        if budget:
            entry["budgets"].add((budget[0], budget[1], budget[2]))
        for column in header[2:]:
            if fields[column] != "-":
                value = float(fields[column])
                entry["slack"][column] = min(value, entry["slack"].get(column, value))
    rows = []
    for label, entry in worst.items():
        budget = "; ".join(f"{direction} {delay:g} ns, ``{clock}``" for direction, delay, clock in sorted(entry["budgets"]))
        slack = [entry["slack"].get(f"setup {CORNERS[0][0]}")] + \
                [entry["slack"].get(f"hold {corner}") for corner, _ in CORNERS]
        rows.append([label, budget or "none"]
                    + [ns(value) if value is not None else "no path" for value in slack])
    return rows


# CLOCK REPORT
def clock_rows(views, mode):
    rows = []
    for line in open(os.path.join(views, "reports", f"clock_{mode}.txt")).read().splitlines()[1:]:
        words = line.split()
        names = dict(CORNERS)
        if len(words) < 7 or words[1] not in names:
            raise ValueError(f"clock_{mode}.txt: unreadable line: {line}")
        rows.append([f"``{words[0]}``", names[words[1]], words[2], words[3], words[5], words[6]])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables from the hand-off views of one run.")
    parser.add_argument("views", help="the views folder of make views")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the run that made the views and its state, for example 'P9a (RTL a650069), a layout that is not signed off'")
    args = parser.parse_args()

    macro = read_lef(os.path.join(args.views, "bdm_channel.lef"))
    arc_rows, tree_rows = liberty_rows(args.views, "func")
    shift_arc_rows, shift_tree_rows = liberty_rows(args.views, "shift")
    corner_names = [name for _, name in CORNERS]
    text = [
        ".. Generated by scripts/integration_tables.py from the hand-off views; do not edit.",
        "",
        "Integration tables",
        "==================",
        "",
        f"These tables are taken from the hand-off views of run {args.run}.",
        "Each figure is in um or ns. The notes that explain them are in Integration",
        "notes.",
        "",
        "Pins",
        "----",
        "",
        f"The block is {microns(macro['size'][0])} x {microns(macro['size'][1])} um with its origin at the",
        "south-west corner. Each signal pin is 0.26 um wide and reaches 1 um into the",
        "block from its edge. The place is the centre of the pin.",
        "",
    ]
    text += csv_table("Signal pins", ["pin", "direction", "edge", "layer", "x", "y"], pin_rows(macro),
                      [22, 10, 8, 8, 10, 10])
    text += csv_table("Supply pins", ["net", "layer", "straps", "width", "first x", "last x", "pitch", "y"],
                      supply_rows(macro))
    text += [
        "Timing views",
        "------------",
        "",
        "The worst arc of each port group in the timing views of each mode, with the",
        "late cell derate of 1.09 and the other derates of the SDC. Setup and hold",
        "are taken at the block's pin against the rising edge of the clock at its",
        "pin. Clock to output is taken at the pin's load. Ports that the mode holds",
        "constant have no arcs.",
        "",
    ]
    text += csv_table("Port arcs (func)", ["ports", "clock", "arc"] + corner_names, arc_rows, [30, 12, 20, 10, 10, 10])
    text += csv_table("Port arcs (shift)", ["ports", "clock", "arc"] + corner_names, shift_arc_rows,
                      [30, 12, 20, 10, 10, 10])
    text += csv_table("Clock tree paths in the timing views, earliest to latest sink (func)",
                      ["clock"] + corner_names, tree_rows)
    text += csv_table("Clock tree paths in the timing views, earliest to latest sink (shift)",
                      ["clock"] + corner_names, shift_tree_rows)
    text += [
        "Boundary slack",
        "--------------",
        "",
        "The worst slack of the paths from or to each port group, with the sign-off",
        "SDC of the mode: its budgets from the mean clock arrival, its port drivers",
        "and loads, and its derates. Setup is taken at slow and hold at every corner.",
        "",
    ]
    header = ["ports", "budget, max delay", f"setup {corner_names[0]}"] + [f"hold {name}" for name in corner_names]
    text += csv_table("Boundary slack (func)", header, boundary_rows(args.views, "func"), [30, 22, 10, 10, 10, 10])
    text += csv_table("Boundary slack (shift)", header, boundary_rows(args.views, "shift"), [30, 22, 10, 10, 10, 10])
    text += [
        "Clock trees",
        "-----------",
        "",
        "Latency to every sink (flop, clock-gate and SRAM clock pins) without",
        "derates, as the clock checks take it, from a clock port that the SDC's",
        "``sg13g2_buf_4`` drives. The driver's delay is counted here and left out",
        "of the timing views' clock tree paths.",
        "",
    ]
    text += csv_table("Clock trees (func)", ["clock", "corner", "sinks", "latest", "skew", "worst slew"],
                      clock_rows(args.views, "func"))
    with open(args.output, "w") as out:
        out.write("\n".join(text).rstrip("\n") + "\n")
    print(f"{args.output}: {len(macro['pins'])} pins, {len(arc_rows)} functional and {len(shift_arc_rows)} shift arc rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
