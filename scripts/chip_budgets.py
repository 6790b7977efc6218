#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import read_lef  # noqa: E402

CLOCK = re.compile(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]")
PORT_DELAY = re.compile(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$")
CASE = re.compile(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]")


# The first entry that matches the name and the mode binds each key.
def first(entries, name, mode, key):
    for entry in entries:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry[key]
    return None


def read_sdc(path):
    clocks = {}
    port_clocks = {}
    held = {}
    for line in open(path):
        line = line.strip()
        if match := CLOCK.match(line):
            clocks[match.group(2)] = match.group(1)
        elif match := PORT_DELAY.match(line):
            port_clocks.setdefault(match.group(3), set()).add(match.group(2))
        elif match := CASE.match(line):
            held[match.group(2)] = match.group(1)
    if not clocks:
        raise ValueError(f"{path} creates no clock on a port")
    return clocks, port_clocks, held


def read_reference(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "reference", "early", "late"]:
        raise ValueError(f"{path} has no header line")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        found[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the chip's port constraints of bdm_channel from its port budgets.")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract, for its ports")
    parser.add_argument("--sdc", required=True, help="the mode's SDC as the timer read it, for each port's clock")
    parser.add_argument("--reference", required=True, help="the clock arrival that the budgets count from")
    parser.add_argument("--out-sdc", required=True)
    parser.add_argument("--out-budgets", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as file:
        timing = tomllib.load(file).get("timing", {})
    clock_entries = timing.get("clock", [])
    port_entries = timing.get("port", [])
    macro = read_lef(args.lef)
    clocks, port_clocks, held = read_sdc(args.sdc)
    references = read_reference(args.reference)
    faults = []

    # CLOCKS
    sdc = []
    for port, clock in sorted(clocks.items()):
        period = first(clock_entries, clock, args.mode, "period_ns")
        uncertainty = first(clock_entries, clock, args.mode, "uncertainty_ns")
        if period is None or uncertainty is None:
            faults.append(f"clock {clock}: no period or uncertainty for mode {args.mode} in {args.limits}")
            continue
        sdc.append(f"create_clock -name {clock} -period {period:.3f} [get_ports {{{port}}}]")
        sdc.append(f"set_clock_uncertainty -hold {uncertainty[0]:.3f} [get_clocks {clock}]")
        sdc.append(f"set_clock_uncertainty -setup {uncertainty[1]:.3f} [get_clocks {clock}]")

    # HELD PORTS
    for port, value in sorted(held.items()):
        sdc.append(f"set_case_analysis {value} [get_ports {{{port}}}]")

    # PORTS
    # A budget counts from the reference register's clock arrival, which lies
    # after the edge at the block's clock pin. The late arrival is taken for
    # the latest input and for an output's hold, the early one otherwise.
    rows = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or name in clocks or name in held:
            continue
        direction = pin["direction"].lower()
        key = "input_ns" if direction == "input" else "output_ns"
        budget = first(port_entries, name, args.mode, key)
        found = sorted(port_clocks.get(name, ()))
        if budget is None:
            faults.append(f"{name}: no {key} budget for mode {args.mode} in {args.limits}")
            continue
        # An input may be timed against both clocks (scan_en in shift), and
        # then gets the budget against each.
        if not found or (len(found) > 1 and direction != "input"):
            faults.append(f"{name}: {len(found)} clocks in {args.sdc}, not one")
            continue
        missing = [clock for clock in found if clock not in references]
        if missing:
            faults.append(f"{name}: no reference arrival of {missing[0]} in {args.reference}")
            continue
        least, most = budget
        if direction == "input":
            driver = first(port_entries, name, args.mode, "driver")
            if driver is None:
                faults.append(f"{name}: no driver for mode {args.mode} in {args.limits}")
                continue
            sdc.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{name}}}]")
            for number, clock in enumerate(found):
                _, early, late = references[clock]
                add = " -add_delay" if number else ""
                sdc.append(f"set_input_delay -clock {clock} -max{add} {most + late:.4f} [get_ports {{{name}}}]")
                sdc.append(f"set_input_delay -clock {clock} -min{add} {least + early:.4f} [get_ports {{{name}}}]")
                rows.append((name, direction, clock, least, most))
        else:
            load = first(port_entries, name, args.mode, "load_ff")
            if load is None:
                faults.append(f"{name}: no load for mode {args.mode} in {args.limits}")
                continue
            clock = found[0]
            _, early, late = references[clock]
            sdc.append(f"set_load {load / 1000:.4f} [get_ports {{{name}}}]")
            sdc.append(f"set_output_delay -clock {clock} -max {most - early:.4f} [get_ports {{{name}}}]")
            sdc.append(f"set_output_delay -clock {clock} -min {least - late:.4f} [get_ports {{{name}}}]")
            rows.append((name, direction, clock, least, most))

    for fault in faults:
        print(f"FAIL  budget  {fault}")
    if faults:
        return 1
    with open(args.out_sdc, "w") as out:
        out.write("\n".join(sdc) + "\n")
    with open(args.out_budgets, "w") as out:
        out.write("port\tdirection\tclock\tleast\tmost\n")
        for row in rows:
            out.write("{}\t{}\t{}\t{:.3f}\t{:.3f}\n".format(*row))
    print(f"{args.out_sdc}: {len({row[0] for row in rows})} ports with budgets, {len(held)} held, {len(clocks)} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
