#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from bench_trace import MODELS, PERIOD_NS

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "scripts" / "sram_reads.sv"
MACROS = [f"sample[{bank}]" for bank in range(8)] + [f"state[{side}]" for side in range(2)]
FIELDS = ["cycles", "enabled", "writes", "reads", "used", "repeats", "mismatches"]
BURST_FIELDS = ["tag", "symbols", "blocks", "sample_reads", "traj_reads", "smoother_reads"]

# Typical Liberty, A_CLK group with A_MEN & !A_WEN & A_REN
READ_PJ = {"sample": 36.0099, "state": 68.8967}


def instance(macro):
    kind, index = re.match(r"(\w+)\[(\d+)\]", macro).groups()
    return f"g_sample_bank[{index}].u_bank" if kind == "sample" else f"g_state_store[{index}].u_store"


def fields_of(text, names):
    values = dict(pair.split("=") for pair in text.split())
    if set(values) != set(names) or not all(re.fullmatch(r"-?\d+", value) for value in values.values()):
        return None
    return {name: int(values[name]) for name in names}


def analyse(text):
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    lines = text.splitlines()
    if "BENCH PASS" not in lines:
        fail("the workload run did not reach BENCH PASS")
    bound = [line for line in lines if line.startswith("SRAM_PROBE bound")]
    if len(bound) != 1:
        fail(f"{len(bound)} probe summary lines, expected 1 (probe not bound or run cut short)")
        return failures, None
    summary = fields_of(bound[0].removeprefix("SRAM_PROBE bound"), ["cycles", "end_ps", "orphans"])
    if summary is None:
        fail(f"unparsed probe line: {bound[0]}")
        return failures, None
    if summary["orphans"]:
        fail(f"{summary['orphans']} consumer arrivals with no read behind them, so the probe's stages are misaligned")

    macros = {}
    for line in lines:
        match = re.match(r"SRAM_MACRO (\S+) (.*)$", line)
        if not match:
            continue
        counts = fields_of(match.group(2), FIELDS)
        if counts is None or match.group(1) not in MACROS or match.group(1) in macros:
            fail(f"unparsed or repeated macro line: {line}")
            continue
        macros[match.group(1)] = counts
    for macro in MACROS:
        if macro not in macros:
            fail(f"no counts for {instance(macro)}")
    if failures:
        return failures, None

    for macro, counts in macros.items():
        if counts["cycles"] != summary["cycles"] or counts["cycles"] == 0:
            fail(f"{macro}: {counts['cycles']} cycles against {summary['cycles']} in the run")
        if counts["enabled"] != counts["writes"] + counts["reads"]:
            fail(f"{macro}: enabled {counts['enabled']} is not writes plus reads")
        if counts["used"] > counts["reads"] or counts["mismatches"]:
            fail(f"{macro}: {counts['used']} used of {counts['reads']} reads, {counts['mismatches']} words that "
                 f"the consumer did not hold")
        if counts["reads"] == 0:
            fail(f"{macro}: no reads in the workload")

    bursts = []
    for line in lines:
        match = re.match(r"SRAM_BURST (\d+) (.*)$", line)
        if match:
            counts = fields_of(match.group(2), BURST_FIELDS)
            if counts is None:
                fail(f"unparsed burst line: {line}")
                continue
            bursts.append(dict(counts, burst=int(match.group(1))))
    if not bursts:
        fail("no burst lines")
    sample_total = sum(counts["reads"] for macro, counts in macros.items() if macro.startswith("sample"))
    state_total = sum(counts["reads"] for macro, counts in macros.items() if macro.startswith("state"))
    sample_bursts = sum(burst["sample_reads"] for burst in bursts)
    state_bursts = sum(burst["traj_reads"] + burst["smoother_reads"] for burst in bursts)
    if (sample_bursts, state_bursts) != (sample_total, state_total):
        fail(f"reads by burst {sample_bursts} and {state_bursts} against {sample_total} and {state_total} at the macros")
    return failures, {"summary": summary, "macros": macros, "bursts": bursts}


def report(result):
    seconds = result["summary"]["end_ps"] * 1e-12
    print(f"workload: {result['summary']['cycles']} core cycles, {seconds * 1e6:.3f} us")
    print(f"{'macro':34s} {'enabled':>8s} {'writes':>7s} {'reads':>7s} {'used':>7s} {'unused':>7s} "
          f"{'repeats':>7s} {'unused nJ':>9s} {'unused mW':>9s}")
    totals = {}
    for macro, counts in result["macros"].items():
        kind = macro.split("[")[0]
        unused = counts["reads"] - counts["used"]
        energy = unused * READ_PJ[kind] * 1e-3
        power = energy * 1e-9 / seconds * 1e3
        counts.update(unused=unused, unused_nj=energy, unused_mw=power)
        print(f"{instance(macro) + '.u_sram':34s} {counts['enabled']:8d} {counts['writes']:7d} {counts['reads']:7d} "
              f"{counts['used']:7d} {unused:7d} {counts['repeats']:7d} {energy:9.3f} {power:9.4f}")
        total = totals.setdefault(kind, {"reads": 0, "used": 0, "unused": 0, "repeats": 0, "mw": 0.0})
        for name in ("reads", "used", "unused", "repeats"):
            total[name] += counts[name]
        total["mw"] += power
    for kind, total in totals.items():
        print(f"total {kind:28s} {'':8s} {'':7s} {total['reads']:7d} {total['used']:7d} {total['unused']:7d} "
              f"{total['repeats']:7d} {'':9s} {total['mw']:9.4f}")
    print(f"{'burst':>5s} {'tag':>3s} {'symbols':>7s} {'blocks':>6s} {'sample':>7s} {'traj':>5s} {'smoother':>8s}")
    for burst in result["bursts"]:
        print(f"{burst['burst']:5d} {burst['tag']:3d} {burst['symbols']:7d} {burst['blocks']:6d} "
              f"{burst['sample_reads']:7d} {burst['traj_reads']:5d} {burst['smoother_reads']:8d}")


def build(work, probe, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    library = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(work / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}",
               *[str(library / name) for name in MODELS],
               *[str(ROOT / name) for name in design["files"]],
               *[str(ROOT / name) for name in design["bench"]["files"]], str(probe)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        print("\n".join((work / "build.log").read_text().splitlines()[-20:]))
        sys.exit(f"SRAM READS FAIL verilator exited with {result.returncode}, see {work / 'build.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "sram_reads")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--probe", type=Path, default=PROBE)
    parser.add_argument("--log", type=Path, help="count from this log of an earlier run instead of running")
    args = parser.parse_args()

    if args.log:
        text = args.log.read_text()
    else:
        args.work.mkdir(parents=True, exist_ok=True)
        shutil.rmtree(args.work / "obj", ignore_errors=True)
        build(args.work, args.probe, args.jobs)
        command = [str(args.work / "obj" / "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={PERIOD_NS}"]
        run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=900)
        text = run.stdout + run.stderr
        (args.work / "workload.log").write_text(text)

    failures, result = analyse(text)
    if failures:
        print(f"SRAM READS FAIL {len(failures)} findings")
        return 1
    report(result)
    if not args.log:
        (args.work / "counts.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"SRAM READS PASS {len(result['macros'])} macros, {len(result['bursts'])} bursts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
