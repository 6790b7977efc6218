#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SRAM_BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_STORE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# FLOORPLAN TARGETS
UTILIZATION = (0.52, 0.62)
ASPECT = (4.5, 5.5)
HALO_UM = 15.0
PIN_HALO_UM = 40.0
HOLD_RESERVE_UM2 = 8200.0
MIDDLE_TOLERANCE_UM = 20.0
SCAN_CHAINS = 8
RING_CHAIN = 7
CHAIN_SPREAD = 0.02

FLOP_MASTER = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
SCAN_FLOP_MASTER = re.compile(r"^sg13g2_sdfrbpq?_\d$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d$")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_\d+$")


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, group, text):
        self.failures.append((group, text))

    def note(self, group, text):
        self.notes.append((group, text))


# LEF AND DEF READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {
        "dbu": 1000,
        "die": None,
        "components": {},
        "pins": {},
        "blockages": [],
        "nets": {},
        "net_layers": defaultdict(set),
        "special_layers": defaultdict(set),
        "rows": [],
    }
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS" and words[0] == "-":
            status = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][words[1]] = {"master": words[2], "place": status}
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "place": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    pin["layers"].append((words[index + 1], tuple(numbers[:4])))
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["pins"].setdefault(words[1], []).append(pin)
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            density = 100.0
            if "PARTIAL" in words:
                density = float(words[words.index("PARTIAL") + 1])
            kind = "soft" if "SOFT" in words else ("partial" if "PARTIAL" in words else "hard")
            numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            design["blockages"].append({"kind": kind, "density": density, "rect": tuple(numbers[:4])})
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            terminals = []
            for index, word in enumerate(words):
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    terminals.append((words[index + 1], words[index + 2]))
            design["nets"][name] = terminals
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] != "(":
                    design["net_layers"][name].add(words[index + 1])
        elif section == "SPECIALNETS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"][words[1]].add(words[index + 1])


# GEOMETRY
def component_box(design, masters, name):
    component = design["components"][name]
    status, x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def pin_box(design, pin):
    x, y, orient = pin["place"]
    boxes = []
    for layer, rect in pin["layers"]:
        x0, y0, x1, y1 = rect
        if orient in ("W", "FE"):
            x0, y0, x1, y1 = -y0, x0, -y1, x1
        elif orient in ("E", "FW"):
            x0, y0, x1, y1 = y0, -x0, y1, -x1
        if orient in ("S", "FN", "FE", "FW"):
            x0, x1 = -x0, -x1
        if orient in ("S", "FS"):
            y0, y1 = -y0, -y1
        boxes.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
    return boxes


def core_box(design, masters):
    # The rows span the core: the pin gaps hold full columns of rows, and the
    # logic band holds full rows.
    site_height = round(3.78 * design["dbu"])
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + site_height
    return (x0, y0, x1, y1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# NETLIST VIEW
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.port_net[pin] = net
                    if self.port_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, "INPUT")

    def port_direction(self, port):
        return self.design["pins"][port][0]["direction"]

    def output_net(self, inst):
        for pin, direction in self.masters[self.master(inst)]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def source(self, net):
        # The cell that drives a net, seen through buffers.
        while net in self.driver:
            inst, pin = self.driver[net]
            if inst == "PIN" or not BUFFER_MASTER.match(self.master(inst)):
                return inst, pin
            net = self.net_of.get((inst, "A"))
        return None, None

    def clocked_flops(self, port):
        flops = set()
        pending = [self.port_net.get(port)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if FLOP_MASTER.match(master) and pin == "CLK":
                    flops.add(inst)
                elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master) or CLOCK_GATE_MASTER.match(master):
                    pending.append(self.output_net(inst))
        return flops


# CHECKS
def check_outline(checker, design, masters, rows_box):
    dbu = design["dbu"]
    width = (rows_box[2] - rows_box[0]) / dbu
    height = (rows_box[3] - rows_box[1]) / dbu
    aspect = width / height
    checker.note("outline", f"core {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        checker.fail("outline", f"core aspect {aspect:.2f} is outside {ASPECT[0]} to {ASPECT[1]} (east-west strip)")
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if FILL_MASTER.match(master):
            continue
        size = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += size[0] * size[1]
        else:
            cell_area += size[0] * size[1]
    utilization = (cell_area + macro_area) / (width * height)
    checker.note("utilization", f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"utilization {100 * utilization:.1f}%")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        checker.fail("utilization", f"{100 * utilization:.1f}% is outside {100 * UTILIZATION[0]:.0f} to "
                     f"{100 * UTILIZATION[1]:.0f}%")


def macro_rows(checker, design, masters, core):
    rows = {"north": [], "south": []}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        if component["place"] is None or component["place"][0] not in ("FIXED", "PLACED"):
            checker.fail("macros", f"{name} is not placed")
            continue
        box = component_box(design, masters, name)
        orient = component["place"][3]
        if box[3] == core[3] and orient == "N":
            rows["north"].append((box[0], name, box))
        elif box[1] == core[1] and orient == "FS":
            rows["south"].append((box[0], name, box))
        else:
            checker.fail("macros", f"{name} ({orient}) lies on neither row with its pins toward the logic band")
    for row in rows.values():
        row.sort()
    return rows


def check_macros(checker, design, masters, core, rows):
    expected = {"north": (1, [4, 5, 6, 7]), "south": (0, [0, 1, 2, 3])}
    for row_name, (side, banks) in expected.items():
        row = rows[row_name]
        names = [name for _, name, _ in row]
        wanted = [("state", side)] + [("bank", bank) for bank in banks]
        found = []
        for name in names:
            master = design["components"][name]["master"]
            index = re.search(r"\[(\d+)\]", name.replace("\\", ""))
            index = int(index.group(1)) if index else -1
            found.append(("state" if master == SRAM_STORE else "bank" if master == SRAM_BANK else master, index))
        if found != wanted:
            checker.fail("macros", f"{row_name} row west to east is {found}, expected {wanted}")
        for (_, name_a, box_a), (_, name_b, box_b) in zip(row, row[1:]):
            if overlaps(box_a, box_b):
                checker.fail("macros", f"{name_a} overlaps {name_b}")
        grid = round(0.005 * design["dbu"])
        for _, name, box in row:
            if box[0] % grid or box[1] % grid:
                checker.fail("macros", f"{name} is off the manufacturing grid")
            if not covers(core, box):
                checker.fail("macros", f"{name} leaves the core")
    checker.note("macros", f"north row {len(rows['north'])}, south row {len(rows['south'])}")


def check_halos(checker, design, masters, core, rows):
    dbu = design["dbu"]
    hard = [b["rect"] for b in design["blockages"] if b["kind"] == "hard"]
    partial = [b for b in design["blockages"] if b["kind"] == "partial"]
    for row_name, row in rows.items():
        reserved = 0.0
        for _, name, box in row:
            side = round(HALO_UM * dbu)
            front = round(PIN_HALO_UM * dbu)
            if row_name == "north":
                halo = (box[0] - side, box[1] - front, box[2] + side, box[3] + side)
                front_box = (box[0], box[1] - front, box[2], box[1])
            else:
                halo = (box[0] - side, box[1] - side, box[2] + side, box[3] + front)
                front_box = (box[0], box[3], box[2], box[3] + front)
            halo = (max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3]))
            if not any(covers(rect, halo) for rect in hard):
                checker.fail("halos", f"{name} has no keep-out of {HALO_UM:g} um and {PIN_HALO_UM:g} um on its pin edge")
            for cell, component in design["components"].items():
                if masters[component["master"]]["class"] == "BLOCK" or component["place"] is None:
                    continue
                if FILL_MASTER.match(component["master"]):
                    continue
                if overlaps(component_box(design, masters, cell), front_box):
                    checker.fail("halos", f"{cell} sits in front of the pins of {name}")
                    break
            for blockage in partial:
                rect = blockage["rect"]
                if row_name == "north":
                    in_front = box[1] - front - dbu <= rect[3] <= box[1]
                else:
                    in_front = box[3] <= rect[1] <= box[3] + front + dbu
                if in_front and rect[0] < box[2] and box[0] < rect[2]:
                    reserved += area(rect) / dbu / dbu * (1.0 - blockage["density"] / 100.0)
        checker.note("halos", f"{row_name} row keeps {reserved:.0f} um2 for hold cells")
        if reserved < HOLD_RESERVE_UM2:
            checker.fail("halos", f"{row_name} row keeps {reserved:.0f} um2 for hold cells, "
                         f"less than {HOLD_RESERVE_UM2:.0f}")


def check_pins(checker, design, rows):
    dbu = design["dbu"]
    die = design["die"]
    middle = (die[0] + die[2]) / 2.0
    gaps = {}
    for row_name, row in rows.items():
        if len(row) == 5:
            gaps[row_name] = (row[2][2][2], row[3][2][0])
    edge_of = {}
    for name, pins in design["pins"].items():
        for pin in pins:
            if pin["place"] is None:
                checker.fail("pins", f"{name} is not placed")
                continue
            for layer, box in pin_box(design, pin):
                if pin["use"] in ("POWER", "GROUND"):
                    if layer != SUPPLY_PIN_LAYER:
                        checker.fail("pins", f"supply pin {name} on {layer}, expected {SUPPLY_PIN_LAYER}")
                    continue
                if layer not in SIGNAL_LAYERS:
                    checker.fail("pins", f"{name} on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
                sides = []
                if box[1] <= die[1]:
                    sides.append("south")
                if box[3] >= die[3]:
                    sides.append("north")
                if box[0] <= die[0]:
                    sides.append("west")
                if box[2] >= die[2]:
                    sides.append("east")
                edge_of[name] = (sides, box)
    for name, (sides, box) in sorted(edge_of.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("chn_") or base in ("core_clk", "core_rst_n"):
            wanted = "south"
        elif base.startswith("dec_"):
            wanted = "north"
        elif base.startswith("ring_") or base.startswith("scan_"):
            wanted = "west"
        else:
            checker.fail("pins", f"{name} has no side in the floorplan")
            continue
        if sides != [wanted]:
            checker.fail("pins", f"{name} lies on the {'/'.join(sides) or 'inside'} edge, expected {wanted}")
            continue
        centre = (box[0] + box[2]) / 2.0
        if wanted in gaps and not gaps[wanted][0] < centre < gaps[wanted][1]:
            checker.fail("pins", f"{name} is not in the {wanted} gap between the SRAM rows")
        if base in ("core_clk", "core_rst_n") and abs(centre - middle) > MIDDLE_TOLERANCE_UM * dbu:
            checker.fail("pins", f"{name} is {abs(centre - middle) / dbu:.1f} um from the middle of the south edge")
    checker.note("pins", f"{len(edge_of)} signal pins checked")


def check_layers(checker, design, flow_dir):
    for net, layers in design["net_layers"].items():
        outside = sorted(layers - set(SIGNAL_LAYERS))
        if outside:
            checker.fail("layers", f"signal net {net} uses {', '.join(outside)}")
    for net, layers in design["special_layers"].items():
        if CHIP_LAYER in layers:
            checker.fail("layers", f"supply net {net} draws on {CHIP_LAYER}")
    settings = 0
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        text = open(path).read()
        for low, high in re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text):
            settings += 1
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                checker.fail("layers", f"{os.path.basename(path)} routes signals on {low}-{high}")
        if re.search(r"-layers?\s+\{?[^\n]*" + CHIP_LAYER, text):
            checker.fail("layers", f"{os.path.basename(path)} draws on {CHIP_LAYER}")
    if settings == 0:
        checker.fail("layers", f"no set_routing_layers -signal found in {flow_dir}")
    checker.note("layers", f"{settings} routing layer settings read from {flow_dir}")


def check_chains(checker, design, masters):
    netlist = Netlist(design, masters)
    flops = {name for name, component in design["components"].items()
             if SCAN_FLOP_MASTER.match(component["master"])}
    unscanned = [name for name, component in design["components"].items()
                 if FLOP_MASTER.match(component["master"]) and name not in flops]
    for name in unscanned[:10]:
        checker.fail("chains", f"{name} is not a scan flop")
    ring = netlist.clocked_flops("ring_clk")
    core = netlist.clocked_flops("core_clk")
    domain = {name: "ring" for name in ring}
    domain.update({name: "core" for name in core})
    for name in sorted(flops - ring - core)[:10]:
        checker.fail("chains", f"{name} is clocked by neither core_clk nor ring_clk")

    def first_stage(flop):
        driver, pin = netlist.source(netlist.net_of.get((flop, "D")))
        if driver is None or driver == "PIN":
            return False
        master = netlist.master(driver)
        if TIE_MASTER.match(master):
            return True
        return bool(FLOP_MASTER.match(master)) and domain.get(driver) != domain.get(flop)

    chained = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        order = []
        polarity = 0
        while net is not None:
            pending = [(net, polarity)]
            found = []
            while pending:
                current, parity = pending.pop()
                for inst, pin in netlist.loads[current]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        found.append(("PIN", parity))
                    elif inst != "PIN" and pin == "SCD":
                        found.append((inst, parity))
                    elif inst != "PIN" and BUFFER_MASTER.match(netlist.master(inst)):
                        pending.append((netlist.output_net(inst), parity))
                    elif inst != "PIN" and INVERTER_MASTER.match(netlist.master(inst)):
                        pending.append((netlist.output_net(inst), parity ^ 1))
            if len(found) != 1:
                checker.fail("chains", f"chain {chain} forks or breaks after {len(order)} flops")
                break
            inst, polarity = found[0]
            if inst == "PIN":
                break
            if inst in chained or inst in order:
                checker.fail("chains", f"{inst} is in chain {chained.get(inst, chain)} and chain {chain}")
                break
            order.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        else:
            checker.fail("chains", f"chain {chain} does not start at scan_in[{chain}]")
            continue
        if polarity:
            checker.fail("chains", f"chain {chain} reaches scan_out[{chain}] inverted")
        for inst in order:
            chained[inst] = chain
        domains = {domain.get(inst) for inst in order}
        wanted = "ring" if chain == RING_CHAIN else "core"
        if domains != {wanted}:
            checker.fail("chains", f"chain {chain} holds {sorted(str(d) for d in domains)} flops, expected {wanted}")
        if order and first_stage(order[-1]):
            checker.fail("chains", f"chain {chain} ends on a synchroniser first stage, {order[-1]}")
        if chain != RING_CHAIN:
            lengths.append(len(order))
        checker.note("chains", f"chain {chain}: {len(order)} flops ({wanted})")
    missing = flops - set(chained)
    if missing:
        checker.fail("chains", f"{len(missing)} scan flops are in no chain, for example {sorted(missing)[0]}")
    if lengths and (max(lengths) - min(lengths)) > max(1, CHAIN_SPREAD * max(lengths)):
        checker.fail("chains", f"core chains are not balanced, {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF of bdm_channel to its floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                        os.path.join(sram, SRAM_BANK + ".lef"), os.path.join(sram, SRAM_STORE + ".lef")])
    design = read_def(args.def_file)
    checker = Checker()

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        checker.fail("netlist", f"no LEF for {', '.join(unknown)}")
    if design["die"] is None or not design["components"] or not design["pins"]:
        checker.fail("netlist", "the DEF has no die, components or pins")
    else:
        core = core_box(design, masters)
        check_outline(checker, design, masters, core)
        macro_rows_found = macro_rows(checker, design, masters, core)
        check_macros(checker, design, masters, core, macro_rows_found)
        check_halos(checker, design, masters, core, macro_rows_found)
        check_pins(checker, design, macro_rows_found)
        check_layers(checker, design, args.flow)
        check_chains(checker, design, masters)

    for group, text in checker.notes:
        print(f"note  {group:12s} {text}")
    for group, text in checker.failures:
        print(f"FAIL  {group:12s} {text}")
    print(f"{'FAIL' if checker.failures else 'PASS'}: {len(checker.failures)} floorplan faults in {args.def_file}")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
