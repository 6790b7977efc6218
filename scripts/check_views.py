#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left

DBU = 1000
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"

# TOLERANCES
# An input's setup and hold arc is the model's sum of the same derated delays
# that the port's timing adds, so the two agree within rounding. An output's
# table adds the load's delay at its driver from the Liberty, without the late
# derate and without the wire, so at the 20 fF of the SDC it reads up to about
# 10 ps under the port's timing (run P9a, slow corner).
INPUT_TOLERANCE_NS = 0.001
OUTPUT_TOLERANCE_NS = 0.015
OUTPUT_LOAD_PF = 0.020

# OPEN AREA
# Each layer may be left open only around its pins: within 1 um of a signal
# pin on its own layer and within 2 um of a supply strap.
SIGNAL_OPEN_UM = 1.0
SUPPLY_OPEN_UM = 2.0


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def fail(self, group, text):
        self.failures.append((group, text))

    def expect(self, ok, group, text):
        if ok:
            self.passes += 1
        else:
            self.fail(group, text)


# DEF
def orient(box, position, orientation, name):
    x0, y0, x1, y1 = box
    x, y = position
    if orientation != "N":
        raise ValueError(f"pin {name} has orientation {orientation}, which this check does not read")
    return (x + x0, y + y0, x + x1, y + y1)


def read_def(path):
    die = None
    pins = {}
    in_pins = False
    entry = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                entry = {"name": words[1], "use": "SIGNAL", "direction": None, "ports": [], "shapes": []}
                pins[words[1]] = entry
                parse_pin_words(entry, words[2:])
            elif in_pins and entry is not None:
                parse_pin_words(entry, words)
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    if not in_pins:
        raise ValueError(f"{path} has no PINS section")
    for pin in pins.values():
        for port in pin["ports"]:
            if "position" not in port:
                raise ValueError(f"pin {pin['name']} has a port without a placement")
            for layer, box in port["boxes"]:
                pin["shapes"].append((layer, orient(box, port["position"], port["orientation"], pin["name"])))
    return die, pins


def parse_pin_words(entry, words):
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            entry["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            entry["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            entry["ports"].append({"boxes": []})
            index += 1
        elif word == "LAYER":
            if not entry["ports"]:
                entry["ports"].append({"boxes": []})
            layer = words[index + 1]
            corners = []
            index += 2
            while len(corners) < 4 and index < len(words):
                if re.fullmatch(r"-?\d+", words[index]):
                    corners.append(int(words[index]))
                index += 1
            if len(corners) < 4:
                raise ValueError(f"pin {entry['name']} has a shape without two corners on its line")
            entry["ports"][-1]["boxes"].append((layer, tuple(corners)))
        elif word in ("FIXED", "PLACED", "COVER"):
            if not entry["ports"]:
                entry["ports"].append({"boxes": []})
            entry["ports"][-1]["position"] = (int(words[index + 2]), int(words[index + 3]))
            entry["ports"][-1]["orientation"] = words[index + 5]
            index += 6
        else:
            index += 1


# LEF
def read_lef(path):
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(to_dbu(word) for word in words[1:5])
            if in_obstruction:
                macro["obstructions"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise ValueError(f"{path}: a RECT outside a pin or obstruction: {line.strip()}")
        elif key == "END" and pin is not None and words[1:2] == [pin["name"]]:
            pin = None
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if macro["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return macro


def to_dbu(text):
    return int(round(float(text) * DBU))


def microns(value):
    return f"{value / DBU:.3f}"


def shapes_text(shapes):
    if not shapes:
        return "nothing"
    return "; ".join(f"{layer} ({', '.join(microns(value) for value in box)})" for layer, box in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def edge_of(box, size):
    width, height = size
    sides = []
    if box[0] <= 0:
        sides.append("west")
    if box[2] >= width:
        sides.append("east")
    if box[1] <= 0:
        sides.append("south")
    if box[3] >= height:
        sides.append("north")
    return sides


def check_abstract(checker, lef_path, def_path):
    die, def_pins = read_def(def_path)
    macro = read_lef(lef_path)
    size = (die[2] - die[0], die[3] - die[1])
    checker.expect(macro["size"] == size, "outline",
                   f"LEF size {microns(macro['size'][0])} x {microns(macro['size'][1])} um, "
                   f"DEF die {microns(size[0])} x {microns(size[1])} um")
    checker.expect(die[:2] == (0, 0) and macro["origin"] == (0, 0), "outline",
                   f"DEF die starts at {die[:2]}, LEF origin {macro['origin']}; both must be at 0 0")

    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        checker.fail("pins", f"{name} is in the DEF and not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        checker.fail("pins", f"{name} is in the LEF and not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[name]
        found = lef_pins[name]
        checker.expect(expected["direction"] == found["direction"] and expected["use"] == found["use"], "pins",
                       f"{name} is {found['direction']} {found['use']} in the LEF, "
                       f"{expected['direction']} {expected['use']} in the DEF")
        wanted = sorted(expected["shapes"])
        drawn = sorted(found["shapes"])
        if wanted != drawn:
            moved = [shape for shape in drawn if shape not in wanted]
            missing = [shape for shape in wanted if shape not in drawn]
            checker.fail("pins", f"{name} differs from the DEF: {shapes_text(moved)} in the LEF only, "
                         f"{shapes_text(missing)} in the DEF only")
        else:
            checker.passes += 1
        supply = found["use"] in ("POWER", "GROUND")
        for layer, box in drawn:
            if supply:
                checker.expect(layer == SUPPLY_LAYER, "pins", f"{name} has a supply shape on {layer}")
            else:
                sides = edge_of(box, macro["size"])
                checker.expect(len(sides) > 0, "pins",
                               f"{name} on {layer} at ({', '.join(microns(value) for value in box)}) "
                               "does not reach the block's edge")

    obstructed = {layer: [] for layer in OBSTRUCTED}
    for layer, box in macro["obstructions"]:
        if layer == CHIP_LAYER or layer not in obstructed:
            checker.fail("obstructions", f"an obstruction on {layer}, which the chip keeps")
            continue
        obstructed[layer].append(box)
    outline = size[0] * size[1]
    allowed = {layer: 0 for layer in OBSTRUCTED}
    for pin in lef_pins.values():
        reach = to_dbu(SUPPLY_OPEN_UM if pin["use"] in ("POWER", "GROUND") else SIGNAL_OPEN_UM)
        for layer, box in pin["shapes"]:
            if layer in allowed:
                x0, y0, x1, y1 = box
                grown = (max(x0 - reach, 0), max(y0 - reach, 0), min(x1 + reach, size[0]), min(y1 + reach, size[1]))
                allowed[layer] += area(grown)
    for layer, boxes in obstructed.items():
        open_area = outline - sum(area(box) for box in boxes)
        checker.expect(open_area <= allowed[layer], "obstructions",
                       f"{layer} is open over {open_area / DBU ** 2:.0f} um2, more than the "
                       f"{allowed[layer] / DBU ** 2:.0f} um2 around its pins")
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            touching = [other for other in obstructed.get(layer, []) if overlap(box, other)]
            checker.expect(not touching, "obstructions", f"an obstruction on {layer} covers pin {name}")


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse_group(items, index):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while index < len(items):
        item = items[index]
        if item == "}":
            return group, index + 1
        name = item
        if items[index + 1] == ":":
            group["attributes"][name] = items[index + 2]
            index += 3
        elif items[index + 1] == "(":
            end = items.index(")", index + 2)
            arguments = [token for token in items[index + 2:end] if token != ","]
            index = end + 1
            if index < len(items) and items[index] == "{":
                child, index = parse_group(items, index + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"][name] = arguments
        else:
            raise ValueError(f"cannot read the Liberty at '{name} {items[index + 1]}'")
        if index < len(items) and items[index] == ";":
            index += 1
    return group, index


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def read_liberty(path):
    items = tokens(open(path).read())
    if not items or items[0] != "library":
        raise ValueError(f"{path} is not a Liberty library")
    library, _ = parse_group(items[5:], 0) if items[4] == "{" else (None, 0)
    if library is None:
        raise ValueError(f"{path}: cannot read the library group")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        group = pending.pop()
        if group["type"] == "bus":
            pending.extend(group["groups"])
        elif group["type"] == "pin":
            pins[group["arguments"][0]] = group
    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin")
            tables = {table["type"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                value = max(numbers(tables[edge]["complex"]["values"][0])[0]
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                arcs[(kind.split("_")[0], name, related)] = value
            elif kind == "rising_edge":
                value = max(interpolate(tables[edge], OUTPUT_LOAD_PF)
                            for edge in ("cell_rise", "cell_fall") if edge in tables)
                arcs[("clock_to_output", name, related)] = value
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [numbers(tables[edge]["complex"]["values"][0])[0]
                          for edge in ("cell_rise", "cell_fall") if edge in tables]
                arcs[(kind, name, None)] = min(values) if kind.startswith("min") else max(values)
            else:
                arcs[(str(kind), name, related)] = None
    return arcs


def interpolate(table, load):
    axis = numbers(table["complex"]["index_1"][0])
    values = numbers(table["complex"]["values"][0])
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError("a delay table that is not one-dimensional")
    at = min(max(bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def read_ports(path):
    found = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["kind", "port", "clock", "ns"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        found[(fields[0], fields[1], fields[2])] = (float(fields[3]), fields[4])
    if not found:
        raise ValueError(f"{path} holds no port timing")
    return found


def library_name(path):
    with open(path) as lines:
        match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)', lines.readline())
    if not match:
        raise ValueError(f"{path} does not begin with a library group")
    return match.group(1)


def check_liberty(checker, liberty_path, ports_path):
    arcs = {key: value for key, value in read_liberty(liberty_path).items() if not key[0].endswith("clock_tree_path")}
    timing = read_ports(ports_path)
    tag = liberty_path.rsplit("/", 1)[-1]
    view = re.fullmatch(r"ports_(\w+)\.tsv", ports_path.rsplit("/", 1)[-1])
    name = library_name(liberty_path)
    checker.expect(view is not None and name == f"bdm_channel_{view.group(1)}", "liberty",
                   f"{tag}: library {name} was not written by the session of {ports_path.rsplit('/', 1)[-1]}")
    for key in sorted(set(timing) - set(arcs)):
        checker.fail("liberty", f"{tag}: no {key[0]} arc at {key[1]} for {key[2]}, "
                     f"where the block has {timing[key][0]:.3f} ns")
    for key in sorted(set(arcs) - set(timing)):
        checker.fail("liberty", f"{tag}: a {key[0]} arc at {key[1]} for {key[2]} that the block's timing does not have")
    worst = (0.0, None)
    for key in sorted(set(arcs) & set(timing)):
        expected, endpoint = timing[key]
        value = arcs[key]
        tolerance = OUTPUT_TOLERANCE_NS if key[0] == "clock_to_output" else INPUT_TOLERANCE_NS
        difference = abs(value - expected)
        if difference > worst[0]:
            worst = (difference, key)
        checker.expect(difference <= tolerance, "liberty",
                       f"{tag}: {key[0]} arc at {key[1]} for {key[2]} is {value:.3f} ns, the block's "
                       f"timing {expected:.3f} ns (at {endpoint}), {difference * 1000:.1f} ps apart, "
                       f"more than {tolerance * 1000:.0f} ps")
    if worst[1] is not None:
        print(f"note  liberty      {tag}: {len(arcs)} port arcs; widest gap {worst[0] * 1000:.1f} ps "
              f"({worst[1][0]} at {worst[1][1]})")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views of bdm_channel to the final DEF and to the block's own timing.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("LIB", "PORTS_TSV"),
                        help="a timing view and the port timing of the session that wrote it")
    args = parser.parse_args()
    checker = Checker()
    try:
        check_abstract(checker, args.lef, args.def_file)
        if not args.liberty:
            checker.fail("liberty", "no timing view given")
        for liberty, ports in args.liberty:
            check_liberty(checker, liberty, ports)
    except (OSError, ValueError, KeyError, IndexError) as error:
        checker.fail("read", f"{type(error).__name__}: {error}")
    for group, text in checker.failures:
        print(f"FAIL  {group:12s} {text}")
    print(f"{'FAIL' if checker.failures else 'PASS'}: {len(checker.failures)} view faults, "
          f"{checker.passes} comparisons passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
