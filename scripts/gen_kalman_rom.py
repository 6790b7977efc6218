#!/usr/bin/env python3
import argparse
import os
import sys
from random import Random

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import kalman  # noqa: E402
import kalman_ucode  # noqa: E402

BANKS = kalman_ucode.WINDOW
DEPTH = 512
END_WORD = kalman_ucode.OPCODES["END"] << 28
WIDTH = 32 + 4
# Each bank is split in two case statements, because synthesis turns a case
# statement into a ROM and a whole bank would exceed the flow's memory limit.
HALF_ROWS = DEPTH // BANKS // 2


def general(name):
    return not isinstance(name, str) or kalman_ucode.REGISTERS[name] < 56


# ISSUE ORDER AND PLAN
# The forward filter issues at most one product a cycle, so the model's
# scheduler orders each straight stretch of the written program for one
# multiplier. A block's JLAST does not end its stretch: the covariance,
# information and gain work behind it has no use for the measurement, so it
# fills the cycles in which the measurement update waits for its products and
# for the reciprocal of the power. The scheduler still puts JLAST and the
# stores of words 0 to 5 first, so the last block is not held up, and whatever
# else issues before JLAST writes only registers that the next FIRST reloads.
# Every word then carries the cycles that must pass between the
# issue of the word before it in execution order and its own. The plan follows
# the forward filter's issue rules without contention: a window of four words,
# one adder word, one reciprocal or store word and one product a cycle, and
# the latencies of the model's scheduler. A product slot taken by the smoother or a
# full store buffer only delays a word, and every later word waits for it, so
# no distance shrinks and the unit needs no scoreboard.
PRODUCTS = 1                     # products issued in a cycle
WAIT_BITS = 4
JUMP_CYCLES = 2                  # issue of a taken jump to issue of its target
RESTART_CYCLES = 3               # issue of END to the first issue of the next run
TIMINGS = ("early", "reciprocal", "late")


ENDS = ("JNV", "JMP", "END")


def scheduled():
    program = kalman_ucode.build(reorder=False)
    code = program.code
    start = 0
    entries = {program.labels[name] for name in ("FIRST", "NEXT")}
    targets = {program.labels[fields[0]] for op, *fields in code if op in ("JNV", "JMP", "JLAST")}
    starts = entries | targets
    for index in range(len(code) + 1):
        boundary = index == len(code) or code[index][0] in ENDS or (index in starts and index > start)
        if boundary:
            # FIRST runs on through JNV, and its last product can issue in the cycle of JNV
            occupied = None
            if start >= 2 and code[start - 1][0] == "JNV" and code[start - 2][0] == "MUL":
                occupied = {"multiply": PRODUCTS}
            code[start:index] = kalman_ucode.issue_order(code[start:index], PRODUCTS, occupied)
            start = index + 1 if index < len(code) and code[index][0] in ENDS else index
    # a label inside a stretch no longer marks a place in the issue order
    program.labels = {name: address for name, address in program.labels.items() if address in starts}
    return program


def plan_requirement(operation, state):
    reads, writes = kalman_ucode.accesses(operation)
    timing = kalman_ucode.read_timing(operation)
    ready = state["ready"]
    need = 0
    for name in reads:
        if name in ready:
            need = max(need, ready[name][timing])
    for name in writes:
        if name in ready:
            need = max(need, ready[name]["late"])
    if operation[0] == "RCP":
        need = max(need, state["reciprocal"])
    return need


def plan_advance(state, cycles, operation):
    ready = {}
    for name, times in state["ready"].items():
        left = {timing: max(0, cycle - cycles) for timing, cycle in times.items()}
        if any(left.values()):
            ready[name] = left
    reciprocal = max(0, state["reciprocal"] - cycles)
    _, writes = kalman_ucode.accesses(operation)
    for name in writes:
        if operation[0] == "STS":
            ready[name] = {timing: 1 for timing in TIMINGS}
        else:
            producer = kalman_ucode.producer_of(operation)
            ready[name] = {timing: kalman_ucode.LATENCY[(producer, timing)] for timing in TIMINGS}
    if operation[0] == "RCP":
        reciprocal = kalman_ucode.RCP_BUSY
    return {"ready": ready, "reciprocal": reciprocal}


def plan_merge(states):
    ready = {}
    for state in states:
        for name, times in state["ready"].items():
            old = ready.get(name, {timing: 0 for timing in TIMINGS})
            ready[name] = {timing: max(old[timing], times[timing]) for timing in TIMINGS}
    return {"ready": ready, "reciprocal": max(state["reciprocal"] for state in states)}


def plan_unit(operation):
    if operation[0] in kalman_ucode.BOUNDARIES:
        return "control"
    return kalman_ucode.unit_of(operation)


def plan_shares(group, operation):
    # A word issues in the cycle of the word before it when the window and its unit have room.
    words, units = group
    unit = plan_unit(operation)
    limit = {"adder": 1, "other": 1, "multiply": PRODUCTS, "control": BANKS}[unit]
    return words < BANKS and units.get(unit, 0) < limit


def plan_edges(program):
    code, labels = program.code, program.labels
    edges = [[] for _ in code]
    for index, (op, *fields) in enumerate(code):
        if op == "END":
            # DONE ends the last block of a burst, so the next run starts at FIRST
            for entry in ("FIRST",) if index == labels["DONE"] else ("NEXT", "FIRST"):
                edges[labels[entry]].append((index, RESTART_CYCLES))
        elif op == "JMP":
            edges[labels[fields[0]]].append((index, JUMP_CYCLES))
        else:
            if op in ("JNV", "JLAST"):
                edges[labels[fields[0]]].append((index, JUMP_CYCLES))
            edges[index + 1].append((index, 0))
        for later in successors(program, index):
            if later == labels["DONE"] and op not in ("JLAST", "JMP", "JNV", "END"):
                edges[later].append((index, JUMP_CYCLES))
    return edges


def planned_waits(program):
    code = program.code
    edges = plan_edges(program)
    empty = {"ready": {}, "reciprocal": 0}
    states = [None] * len(code)
    groups = [None] * len(code)
    waits = [0] * len(code)
    changed = True
    while changed:
        changed = False
        for index, operation in enumerate(code):
            incoming = [(source, cycles) for source, cycles in edges[index] if states[source] is not None]
            if index == program.labels["FIRST"]:
                incoming.append((None, RESTART_CYCLES))
            wait = 0
            for source, cycles in incoming:
                state = empty if source is None else states[source]
                need = plan_requirement(operation, state)
                if cycles == 0 and not plan_shares(groups[source], operation):
                    need = max(need, 1)
                wait = max(wait, need)
            after = []
            group = (0, {})
            for source, cycles in incoming:
                state = empty if source is None else states[source]
                after.append(plan_advance(state, max(wait, cycles), operation))
                if cycles == 0 and wait == 0:
                    words, units = groups[source]
                    group = (max(group[0], words), {unit: max(group[1].get(unit, 0), units.get(unit, 0))
                                                    for unit in set(group[1]) | set(units)})
            unit = plan_unit(operation)
            group = (group[0] + 1, dict(group[1], **{unit: group[1].get(unit, 0) + 1}))
            state = plan_merge(after) if after else None
            if (state, group, wait) != (states[index], groups[index], waits[index]):
                states[index], groups[index], waits[index] = state, group, wait
                changed = True
    for address, wait in enumerate(waits):
        if wait >= 1 << WAIT_BITS:
            raise SystemExit("word %d waits %d cycles, more than the wait field holds" % (address, wait))
    return waits


def with_waits(program, words):
    # Bits 35 to 32 of a ROM word hold its wait.
    waits = planned_waits(program) + [0] * (len(words) - len(program.code))
    return [word | wait << 32 for word, wait in zip(words, waits)]


COMMUTATIVE = ("MUL", "ADD", "ADDW")


def successors(program, index):
    # Control flow of the ROM order. A tail may be dropped at any word and end
    # at DONE, and every END is followed by a run from FIRST or NEXT.
    code, labels = program.code, program.labels
    op = code[index][0]
    if op == "END":
        following = [labels["NEXT"], labels["FIRST"]]
    elif op in ("JNV", "JLAST"):
        following = [labels[code[index][1]], index + 1]
    elif op == "JMP":
        following = [labels[code[index][1]]]
    else:
        following = [index + 1]
    for earlier in reversed(range(index)):
        if code[earlier][0] == "END":
            break
        if code[earlier][0] == "JLAST":
            following.append(labels["DONE"])
            break
    return following


def allocated(program):
    # Names that are never live at once share a register, because a register
    # costs its flops, its write selection and its read terms. Each name joins
    # the register that grows the read ports least, and a register is named
    # after its first member, so that the model can run the shared program.
    code = program.code

    def accessed(operation):
        reads, writes = kalman_ucode.accesses(operation)
        return ({name for name in reads if isinstance(name, str) and general(name)},
                {name for name in writes if isinstance(name, str) and general(name)})

    following = [successors(program, index) for index in range(len(code))]
    live = [set() for _ in code]
    changed = True
    while changed:
        changed = False
        for index in reversed(range(len(code))):
            reads, writes = accessed(code[index])
            after = set().union(*[live[later] for later in following[index]])
            entering = reads | (after - writes)
            if entering != live[index]:
                live[index], changed = entering, True

    names = sorted({name for operation in code for name in set.union(*accessed(operation))},
                   key=lambda name: kalman_ucode.REGISTERS[name])
    clashes = {name: set() for name in names}
    for index, operation in enumerate(code):
        after = set().union(*[live[later] for later in following[index]])
        for written in accessed(operation)[1]:
            for other in after - {written}:
                clashes[written].add(other)
                clashes[other].add(written)

    classes = {name: set() for name in names}
    for op, *fields in code:
        unit = {"MUL": "MUL", "RCP": "OTHER", "STS": "OTHER"}.get(op, "ADDER")
        operands = [fields[1]] if op == "RCP" else fields[1:3] if op in ("MUL", "ADD", "SUB", "ADDW", "SUBW", "STS") else []
        for position, name in enumerate(operands):
            if name in classes:
                classes[name].add((unit, position))

    members, uses, register_of = [], [], {}
    for name in sorted(names, key=lambda name: (-len(clashes[name]), kalman_ucode.REGISTERS[name])):
        best = None
        for number, group in enumerate(members):
            if clashes[name] & set(group):
                continue
            growth = len(classes[name] - uses[number])
            if best is None or growth < best[0]:
                best = (growth, number)
        if best is None:
            members.append([])
            uses.append(set())
            best = (0, len(members) - 1)
        members[best[1]].append(name)
        uses[best[1]] |= classes[name]
        register_of[name] = best[1]

    leader = {number: min(group, key=lambda name: kalman_ucode.REGISTERS[name]) for number, group in enumerate(members)}
    rename = {name: leader[register_of[name]] for name in names}

    def renamed(operation):
        op, *fields = operation
        return (op, *[rename.get(field, field) if isinstance(field, str) else field for field in fields])

    program.code = [renamed(operation) for operation in code]
    program.shared = sorted(sorted(group, key=lambda name: kalman_ucode.REGISTERS[name]) for group in members
                            if len(group) > 1)
    return program


def stale_at_first(program):
    # Work that issued ahead of JLAST or in a dropped tail leaves registers and
    # exponent registers behind, which is harmless only while FIRST writes each
    # of them before it reads it. E[0] is never written and reads as 0.
    code = program.code

    def accessed(operation):
        reads, writes = kalman_ucode.accesses(operation)
        kept = [name for name in reads + writes
                if general(name) and name != ("E", 0) and not (isinstance(name, tuple) and name[0] == "W")]
        return {name for name in reads if name in kept}, {name for name in writes if name in kept}

    following = [successors(program, index) for index in range(len(code))]
    live = [set() for _ in code]
    changed = True
    while changed:
        changed = False
        for index in reversed(range(len(code))):
            reads, writes = accessed(code[index])
            entering = reads | (set().union(*[live[later] for later in following[index]]) - writes)
            if entering != live[index]:
                live[index], changed = entering, True
    return sorted(str(name) for name in live[program.labels["FIRST"]])


def oriented(program):
    # Operand order of a product or sum does not change its value, so the
    # operands are swapped where that lets each read port reach fewer
    # registers. A seeded local search keeps the ROM reproducible.
    code = list(program.code)

    def size(code):
        return sum(bin(bits).count("1") for bits in read_sets_of(code))

    random = Random(1)
    choices = [index for index, (op, *fields) in enumerate(code) if op in COMMUTATIVE and fields[1] != fields[2]]
    best = size(code)
    for _ in range(20 * len(choices)):
        index = random.choice(choices)
        op, d, a, b, *rest = code[index]
        trial = code[:index] + [(op, d, b, a, *rest)] + code[index + 1:]
        trial_size = size(trial)
        if trial_size <= best:
            code, best = trial, trial_size
    program.code = code
    return program


def program_errors(program):
    # The ROM's program must give exactly the results of the model's own.
    errors = []
    reference = kalman_ucode.build()
    random = Random(7)
    context = channel.context_of(channel.reset_registers())
    for trial in range(10):
        entries = [(int(random.random() > 0.15), random.randrange(-1 << 23, 1 << 23),
                    random.randrange(-1 << 20, 1 << 20), random.randrange(1 << 18, 1 << 22))
                   for _ in range(random.randrange(1, 33))]
        if kalman.forward(context, entries, program) != kalman.forward(context, entries, reference):
            errors.append("trial %d" % trial)
    return errors


def rom_words():
    program = oriented(allocated(scheduled()))
    stale = stale_at_first(program)
    if stale:
        raise SystemExit("FIRST reads %s before writing it" % ", ".join(stale))
    errors = program_errors(program)
    if errors:
        raise SystemExit("shared registers or operand order change the result: %s" % ", ".join(errors))
    words = kalman_ucode.assemble(program)
    # A read of four words may run up to seven words past the last END.
    if len(words) + 2 * BANKS > DEPTH:
        raise SystemExit("program of %d words does not fit the ROM" % len(words))
    for name in ("FIRST", "NEXT"):
        if name not in program.labels:
            raise SystemExit("program has no label %s" % name)
    if program.code[-1][0] != "END":
        raise SystemExit("program does not close with END")
    # LDM reads the queue head a cycle after issue, and an END in the same
    # issue window would have released the head by then.
    for address, (op, *_) in enumerate(program.code):
        if op in ("SHR", "SHL"):
            raise SystemExit("%s at %d has no datapath in the forward filter" % (op, address))
        if op == "END" and any(earlier[0] == "LDM" for earlier in program.code[max(0, address - 3):address]):
            raise SystemExit("LDM within three words before the END at %d" % address)
    size = -(-(len(words) + 2 * BANKS) // BANKS) * BANKS
    return program, with_waits(program, words + [END_WORD] * (size - len(words)))


def bank_case(program, words, bank, half):
    lines = []
    rows = len(words) // BANKS
    for row in range(half * HALF_ROWS, min(rows, (half + 1) * HALF_ROWS)):
        address = row * BANKS + bank
        word = words[address]
        text = "END (fill)" if address >= len(program.code) else " ".join(str(field) for field in program.code[address])
        lines.append("      6'd%-3d: half_word[%d][%d] = %d'h%09x;  // %3d %s"
                     % (row - half * HALF_ROWS, bank, half, WIDTH, word, address, text))
    return lines


# Read ports by operand: adder a and b, reciprocal or store a and b, multiplier a and b.
PORT_CLASSES = (("ADDER", 1), ("ADDER", 2), ("OTHER", 1), ("OTHER", 2), ("MUL", 1), ("MUL", 2))
READ_NAMES = ("READ_ADDER_A", "READ_ADDER_B", "READ_OTHER_A", "READ_OTHER_B", "READ_MUL_A", "READ_MUL_B")
WRITE_NAMES = (("MUL", "WRITE_PRODUCT"), ("ADDER", "WRITE_ADDER"), ("RCP", "WRITE_RECIPROCAL"))


def read_sets(program):
    return read_sets_of(program.code)


def read_sets_of(code):
    # The registers that each read port can be asked for, so that its multiplexer
    # leaves out the rest of the register file.
    sets = [0] * len(PORT_CLASSES)
    for op, *fields in code:
        unit = {"MUL": "MUL", "RCP": "OTHER", "STS": "OTHER"}.get(op, "ADDER")
        if op == "RCP":
            operands = [fields[1]]
        elif op in ("MUL", "ADD", "SUB", "ADDW", "SUBW", "STS"):
            operands = fields[1:3]
        else:
            continue
        for index, name in enumerate(operands):
            number = kalman_ucode.REGISTERS[name]
            if number < 56:
                sets[PORT_CLASSES.index((unit, index + 1))] |= 1 << number
    return sets


def write_sets(program):
    # The registers that each result source can write.
    sets = {"MUL": 0, "ADDER": 0, "RCP": 0}
    for op, *fields in program.code:
        unit = "ADDER" if op in kalman_ucode.ADDER_OPS else op
        if unit in sets:
            sets[unit] |= 1 << kalman_ucode.REGISTERS[fields[0]]
    return sets


def render_sets(program):
    out = []
    out.append("// Generated by scripts/gen_kalman_rom.py from model/kalman_ucode.py, do not edit.")
    out.append("package bdm_kalman_sets;")
    out.append("")
    out.append("  // REGISTERS READ BY EACH PORT")
    for name, bits in zip(READ_NAMES, read_sets(program)):
        out.append("  localparam logic [55:0] %-16s = 56'h%014x;" % (name, bits))
    out.append("")
    out.append("  // REGISTERS WRITTEN BY EACH RESULT")
    sets = write_sets(program)
    for unit, name in WRITE_NAMES:
        out.append("  localparam logic [55:0] %-16s = 56'h%014x;" % (name, sets[unit]))
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def render(program, words):
    out = []
    out.append("// Generated by scripts/gen_kalman_rom.py from model/kalman_ucode.py, do not edit.")
    out.append("module bdm_kalman_rom (")
    out.append("  input  logic [%d:0]  rows," % (BANKS * 7 - 1))
    out.append("  input  logic [1:0]   offset,")
    out.append("  output logic [%d:0] words," % (BANKS * WIDTH - 1))
    out.append("  output logic [8:0]   first_address,")
    out.append("  output logic [8:0]   next_address")
    out.append(");")
    out.append("")
    out.append("  // ENTRY POINTS")
    out.append("  assign first_address = 9'd%d;" % program.labels["FIRST"])
    out.append("  assign next_address = 9'd%d;" % program.labels["NEXT"])
    out.append("")
    out.append("  // BANK ROWS")
    out.append("  // Word n sits in row n / 4 of bank n mod 4, so four consecutive words come")
    out.append("  // from four banks. The caller gives the row of each bank and the bank of")
    out.append("  // the first word.")
    out.append("  // Bits 35 to 32 hold the cycles that the word waits after the word before it.")
    out.append("  logic [6:0]  bank_row [%d];" % BANKS)
    out.append("  logic [%d:0] bank_word [%d];" % (WIDTH - 1, BANKS))
    out.append("")
    for bank in range(BANKS):
        out.append("  assign bank_row[%d] = rows[%d +: 7];" % (bank, 7 * bank))
    out.append("  logic [%d:0] half_word [%d][2];" % (WIDTH - 1, BANKS))
    for bank in range(BANKS):
        for half in range(2):
            out.append("")
            out.append("  // BANK %d, %s HALF" % (bank, ("LOWER", "UPPER")[half]))
            out.append("  always_comb begin")
            out.append("    case (bank_row[%d][5:0])" % bank)
            out.extend(bank_case(program, words, bank, half))
            out.append("      default: half_word[%d][%d] = %d'h%09x;" % (bank, half, WIDTH, END_WORD))
            out.append("    endcase")
            out.append("  end")
        out.append("")
        out.append("  assign bank_word[%d] = half_word[%d][bank_row[%d][6]];" % (bank, bank, bank))
    out.append("")
    out.append("  // WORDS IN ADDRESS ORDER")
    out.append("  for (genvar slot = 0; slot < %d; slot++) begin : g_word" % BANKS)
    out.append("    assign words[slot*%d +: %d] = bank_word[2'(offset + 2'(slot))];" % (WIDTH, WIDTH))
    out.append("  end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl", "bdm_kalman_rom.sv"))
    parser.add_argument("--sets", default=os.path.join(ROOT, "rtl", "bdm_kalman_sets.sv"))
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    arguments = parser.parse_args()
    program, words = rom_words()
    texts = {arguments.out: render(program, words), arguments.sets: render_sets(program)}
    if arguments.check:
        stale = 0
        for path, text in texts.items():
            with open(path) as existing:
                if existing.read() != text:
                    print("%s is out of date with model/kalman_ucode.py" % path)
                    stale = 1
        return stale
    for path, text in texts.items():
        with open(path, "w") as out:
            out.write(text)
    print("%s: %d words, FIRST %d, NEXT %d" % (arguments.out, len(program.code), program.labels["FIRST"],
                                              program.labels["NEXT"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
