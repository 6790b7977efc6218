import kalman_ucode as ucode
from fixed import rnd, sat, wrap, sext

RCP_CYCLES = 14
MUL_CYCLES = 3
MAX_RECIPROCAL = (1 << 23) - 1


def reciprocal(value):
    if value <= 0:
        return MAX_RECIPROCAL, 0
    lead = value.bit_length() - 1
    normal = value << (22 - lead)
    return min((1 << 45) // normal, MAX_RECIPROCAL), lead


class KalmanUnit:
    def __init__(self, context, program=None):
        self.context = context
        self.program = program or ucode.build()
        self.registers = [0] * 64
        self.exponents = [0] * 8
        for number, (_, value) in ucode.CONSTANTS.items():
            self.registers[number] = value

    def read(self, name):
        return self.registers[ucode.REGISTERS[name]]

    def write(self, name, value):
        number = ucode.REGISTERS[name]
        assert number < 56
        assert -(1 << 23) <= value < (1 << 23)
        self.registers[number] = value

    def run(self, entry, measurement, last, words):
        labels = self.program.labels
        valid, phase, ted, power = measurement
        fields = {"PHASE": phase, "TED": ted, "POWER": power}
        pc = labels[entry]
        while True:
            op, *args = self.program.code[pc]
            pc += 1
            if op == "MUL":
                d, a, b, sh, e = args
                self.write(d, sat(rnd(self.read(a) * self.read(b), sh + self.exponents[e]), 24))
            elif op in ("ADD", "SUB"):
                d, a, b = args
                value = self.read(a) + self.read(b) if op == "ADD" else self.read(a) - self.read(b)
                self.write(d, sat(value, 24))
            elif op in ("ADDW", "SUBW"):
                d, a, b = args
                value = self.read(a) + self.read(b) if op == "ADDW" else self.read(a) - self.read(b)
                self.write(d, wrap(value, 24))
            elif op == "SHR":
                d, a, sh = args
                self.write(d, rnd(self.read(a), sh))
            elif op == "SHL":
                d, a, sh = args
                self.write(d, sat(self.read(a) << sh, 24))
            elif op == "RCP":
                d, a, e = args
                value, lead = reciprocal(self.read(a))
                self.write(d, value)
                self.exponents[e] = lead
            elif op == "LDC":
                d, field = args
                self.write(d, sext(self.context[field.lower()], 24))
            elif op == "LDM":
                d, field = args
                self.write(d, fields[field])
            elif op == "STS":
                w, a, b = args
                words[w] = (sext(self.read(b), 32), sext(self.read(a), 32))
            elif op == "JNV":
                if not valid:
                    pc = labels[args[0]]
            elif op == "JMP":
                pc = labels[args[0]]
            elif op == "JLAST":
                if last:
                    pc = labels[args[0]]
            elif op == "END":
                return
            else:
                raise ValueError(op)


def forward(context, measurements, program=None):
    # measurements: one (valid, phase, ted24, power24) for each block 0 .. K-1
    unit = KalmanUnit(context, program)
    store = []
    for block, measurement in enumerate(measurements):
        words = {}
        last = block == len(measurements) - 1
        unit.run("FIRST" if block == 0 else "NEXT", measurement, last, words)
        store.append(words)
    return store


def issue_class(op):
    if op == "MUL":
        return "multiply"
    if op in ("ADD", "SUB", "ADDW", "SUBW", "SHR", "SHL"):
        return "adder"
    return "other"


def schedule(entry, valid, last, multipliers=2, paired=False):
    # Issue-timing estimate, in order. Up to the multiplier count of consecutive independent MULs
    # issue together. With paired issue, an adder operation, a MUL group and one other operation
    # (RCP, LDC, LDM, STS, jump) may also share a cycle, still in program order.
    program = ucode.build()
    labels = program.labels
    ready = {}
    exponent_ready = [0] * 8
    reciprocal_free = 0
    cycle = 0
    used = {}
    group_dests = []
    pc = labels[entry]
    while True:
        op, *args = program.code[pc]
        pc += 1
        sources, dest, latency, exponent_in, exponent_out = [], None, 1, 0, 0
        if op == "MUL":
            dest, a, b, _, exponent_in = args
            sources, latency = [a, b], MUL_CYCLES
        elif op in ("ADD", "SUB", "ADDW", "SUBW"):
            dest, a, b = args
            sources = [a, b]
        elif op in ("SHR", "SHL"):
            dest, a, _ = args
            sources = [a]
        elif op == "RCP":
            dest, a, exponent_out = args
            sources, latency = [a], RCP_CYCLES
        elif op in ("LDC", "LDM"):
            dest = args[0]
        elif op == "STS":
            sources = [args[1], args[2]]
        kind = issue_class(op)
        start = max([cycle] + [ready.get(name, 0) for name in sources]
                    + [ready.get(dest, 0) if dest else 0, exponent_ready[exponent_in]])
        if op == "RCP":
            start = max(start, reciprocal_free)
        if start == cycle:
            if kind == "multiply":
                if used.get(kind, 0) >= multipliers or set(sources) & set(group_dests):
                    start += 1
            elif used.get(kind, 0) >= 1:
                start += 1
            if not paired and any(count for other, count in used.items() if other != kind):
                start = max(start, cycle + 1)
        if start > cycle:
            cycle, used, group_dests = start, {}, []
        used[kind] = used.get(kind, 0) + 1
        if kind == "multiply":
            group_dests.append(dest)
        if dest:
            ready[dest] = start + latency
        if op == "RCP":
            reciprocal_free = start + RCP_CYCLES
            exponent_ready[exponent_out] = start + RCP_CYCLES
        if op == "JNV" and not valid or op == "JMP" or op == "JLAST" and last:
            pc = labels[args[0]]
        elif op == "END":
            return max([cycle + 1] + list(ready.values()))
