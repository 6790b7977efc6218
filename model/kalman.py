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
    def __init__(self, context):
        self.context = context
        self.program = ucode.build()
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


def forward(context, measurements):
    # measurements: one (valid, phase, ted24, power24) for each block 0 .. K-1
    unit = KalmanUnit(context)
    store = []
    for block, measurement in enumerate(measurements):
        words = {}
        last = block == len(measurements) - 1
        unit.run("FIRST" if block == 0 else "NEXT", measurement, last, words)
        store.append(words)
    return store


def schedule(entry, valid, last, multipliers=2):
    # In-order issue; consecutive independent MULs issue together up to the multiplier count.
    program = ucode.build()
    labels = program.labels
    ready = {}
    exponent_ready = [0] * 8
    rcp_free = 0
    cycle = 0
    pc = labels[entry]
    group = []
    while True:
        op, *args = program.code[pc]
        pc += 1
        sources, dest, latency, exponent = [], None, 1, None
        if op == "MUL":
            dest, a, b, _, exponent = args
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
        start = max([cycle] + [ready.get(s, 0) for s in sources] + ([ready.get(dest, 0)] if dest else []))
        if exponent:
            start = max(start, exponent_ready[exponent])
        if op == "RCP":
            start = max(start, rcp_free)
        if op == "MUL" and group and len(group) < multipliers and start <= group[0] and dest not in group[1:] \
                and not any(s in [g for g in group[1:]] for s in sources):
            start = group[0]
            group.append(dest)
        elif op == "MUL":
            group = [start, dest]
            cycle = start + 1
        else:
            group = []
            cycle = start + 1
        if dest:
            ready[dest] = start + latency
        if op == "RCP":
            rcp_free = start + RCP_CYCLES
            exponent_ready[exponent_out] = start + RCP_CYCLES
        if op == "JNV" and not valid:
            pc = labels[args[0]]
        elif op == "JMP":
            pc = labels[args[0]]
        elif op == "JLAST" and last:
            pc = labels[args[0]]
        elif op == "END":
            return max([cycle] + list(ready.values()))
