import math

import kalman
import ped
import replay
import smoother
import traj
from fixed import sext

# REGISTERS
# address: (name, bits, reset, lowest, highest)
REGISTERS = {
    0x02: ("pilot_period", 11, 64, 32, 1024),
    0x03: ("pilot_half", 3, 3, 1, 7),
    0x04: ("pilot_pattern", 15, 0x4B3A, None, None),
    0x05: ("len_min", 11, 32, 1, 1024),
    0x06: ("len_max", 11, 1024, 1, 1024),
    0x07: ("out_shift", 4, 6, None, None),
    0x08: ("ted_gain", 24, 0x0D6400, None, None),
    0x09: ("p0_theta", 24, 0x3E8000, None, None),
    0x0A: ("p0_omega", 24, 0x400000, None, None),
    0x0B: ("p0_alpha", 24, 0x080000, None, None),
    0x0C: ("q_alpha", 24, 0x000100, None, None),
    0x0D: ("p0_tau", 24, 0x040000, None, None),
    0x0E: ("p0_delta", 24, 0x004000, None, None),
    0x0F: ("q_delta", 24, 0x000040, None, None),
}
ADDRESSES = {name: address for address, (name, *_) in REGISTERS.items()}
COUNTERS = ["DELIVERED", "DROP_NO_SIDE", "DROP_MALFORMED", "DROP_OVERRUN", "STRAY_MARKS", "BAD_PILOT_RUNS"]


def reset_registers():
    return {name: reset for name, _, reset, _, _ in REGISTERS.values()}


def write_register(registers, address, data):
    if address not in REGISTERS:
        return
    name, bits, _, lowest, highest = REGISTERS[address]
    value = data & ((1 << bits) - 1)
    if lowest is not None:
        value = min(max(value, lowest), highest)
    registers[name] = value


def context_of(registers):
    context = dict(registers)
    period = registers["pilot_period"]
    context["recip_p"] = round((1 << 27) / period)
    context["recip_p2"] = round((1 << 32) / period ** 2)
    for name in ("ted_gain", "p0_theta", "p0_omega", "p0_alpha", "q_alpha", "p0_tau", "p0_delta", "q_delta"):
        context[name] = sext(registers[name], 24)
    return context


# PILOT RUNS
def pilot_runs(marks):
    # (first sample, length) of each run of consecutive pilot marks within one burst
    runs = []
    start = None
    for index, pilot in enumerate(marks):
        if pilot and start is None:
            start = index
        if not pilot and start is not None:
            runs.append((start, index - start))
            start = None
    if start is not None:
        runs.append((start, len(marks) - start))
    return runs


def measurements(samples, marks, context):
    period = context["pilot_period"]
    half = context["pilot_half"]
    length = 2 * half + 1
    symbols = len(samples) // 2
    blocks = math.ceil(symbols / period)
    entries = [(0, 0, 0, 0)] * blocks
    bad_runs = 0
    for start, count in pilot_runs(marks):
        block, remainder = divmod(start, 2 * period)
        if remainder == 0 and count == 2 * length and block < blocks:
            run = samples[start:start + count]
            phase, ted, power = ped.measure(run, context["pilot_pattern"], half)
            entries[block] = (1, phase, ted, power)
        else:
            bad_runs += 1
    return entries, bad_runs


# BURST DATA PATH
def demodulate(samples, marks, context):
    entries, _ = measurements(samples, marks, context)
    store = kalman.forward(context, entries)
    smoother.smooth(store, context["recip_p"], context["recip_p2"])
    symbols = len(samples) // 2
    points = traj.trajectory(store, symbols, context["pilot_period"], context["pilot_half"])
    soft = [replay.soft_symbol(samples, symbol, theta, tau, context["out_shift"])
            for symbol, (theta, tau) in enumerate(points)]
    return soft, store, points


def header_word(sequence, blocks, symbols):
    return (sequence & 15) << 16 | (blocks - 1) << 11 | symbols


def beat(header, last, data):
    return header << 21 | last << 20 | data


# STREAM
class Channel:
    def __init__(self):
        self.registers = reset_registers()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sequence = 0
        self.beats = []
        self.bursts = []

    def run(self, stream, ring_writes):
        # stream: list of (i, q, sob, eob, pilot); ring_writes: list of (index, address, data)
        writes = sorted(ring_writes, key=lambda write: write[0])
        burst = None
        for index, (i, q, sob, eob, pilot) in enumerate(stream):
            if sob:
                if burst is not None:
                    self.close(burst, index - 1, delivered=False)
                registers = reset_registers()
                for write_index, address, data in writes:
                    if write_index == 0 or write_index + 256 <= index:
                        write_register(registers, address, data)
                burst = {"first": index, "samples": [], "marks": [], "context": context_of(registers)}
            if burst is None:
                if eob or pilot:
                    self.counters["STRAY_MARKS"] += 1
                continue
            burst["samples"].append((i, q))
            burst["marks"].append(pilot)
            count = len(burst["samples"])
            context = burst["context"]
            symbols = count // 2
            if eob:
                self.close(burst, index, context["len_min"] <= symbols <= context["len_max"])
                burst = None
            elif count == 2 * context["len_max"]:
                self.close(burst, index, delivered=False)
                burst = None
        if burst is not None:
            self.close(burst, len(stream) - 1, delivered=False, open_at_end=True)
        return self

    def close(self, burst, last_index, delivered, open_at_end=False):
        context = burst["context"]
        samples = burst["samples"]
        symbols = len(samples) // 2
        blocks = max(1, math.ceil(symbols / context["pilot_period"]))
        _, bad_runs = measurements(samples, burst["marks"], context)
        self.counters["BAD_PILOT_RUNS"] += bad_runs
        record = [burst["first"], last_index, symbols, blocks, int(delivered), -1, 0]
        if delivered:
            soft, _, _ = demodulate(samples, burst["marks"], context)
            record[5] = len(self.beats)
            self.beats.append(beat(1, 0, header_word(self.sequence, blocks, symbols)))
            for symbol, (i, q) in enumerate(soft):
                data = (q & 0x3FF) << 10 | (i & 0x3FF)
                self.beats.append(beat(0, int(symbol == symbols - 1), data))
            record[6] = symbols + 1
            self.sequence += 1
            self.counters["DELIVERED"] += 1
        elif not open_at_end:
            self.counters["DROP_MALFORMED"] += 1
        self.bursts.append(record)
