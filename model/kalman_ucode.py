import sys

# OPERATIONS
OPCODES = {
    "MUL": 0, "ADD": 1, "SUB": 2, "ADDW": 3, "SUBW": 4, "SHR": 5, "SHL": 6, "RCP": 7,
    "LDC": 8, "LDM": 9, "STS": 10, "JNV": 11, "JMP": 12, "JLAST": 13, "END": 14,
}

# CONTEXT AND MEASUREMENT FIELDS
CONTEXT_FIELDS = {
    "TED_GAIN": 0, "P0_THETA": 1, "P0_OMEGA": 2, "P0_ALPHA": 3, "Q_ALPHA": 4,
    "P0_TAU": 5, "P0_DELTA": 6, "Q_DELTA": 7,
}
MEASUREMENT_FIELDS = {"PHASE": 0, "TED": 1, "POWER": 2}

# READ-ONLY CONSTANTS
CONSTANTS = {
    56: ("ZERO", 0),
    57: ("ONE12", 1 << 12),       # 1.0 in the format of P00, T00, Y00 and V00
    58: ("ONE16", 1 << 16),       # 1.0 beside q Z before the reciprocal
    59: ("ONE18", 1 << 18),       # 1.0 in the smoother gain
    60: ("NEG18", -(1 << 18)),
    61: ("HALF14", 1 << 13),      # 0.5 in G02
    62: ("NEG14", -(1 << 14)),    # -1.0 in G12
    63: ("UNIT", 1),              # MUL by UNIT is a rounding shift that pairs with other products
}

# REGISTERS
# Registers that carry one quantity from block to block, with its fraction bits
PERSISTENT = [
    ("TH", 24), ("OM", 24), ("AL", 28), ("TA", 21), ("DE", 26),
    ("K0", 21), ("K1", 21), ("K2", 21), ("KT0", 21), ("KT1", 21),
    ("P00", 12), ("P01", 15), ("P02", 18), ("P11", 18), ("P12", 21), ("P22", 24),
    ("T00", 12), ("T01", 15), ("T11", 18),
    ("Y00", 12), ("Y01", 9), ("Y02", 6), ("Y11", 6), ("Y12", 3), ("Y22", 0),
    ("V00", 12), ("V01", 9), ("V11", 6),
    ("QA", 24), ("QD", 18), ("GAIN", 20), ("NEG13", 13), ("NEG1", 0),
]
TEMPORARY = [
    "W", "RW", "PH", "NU", "ED", "EG", "ZT", "NUT",
    "X0", "X1", "X2", "X3", "X4", "X5", "X6", "X7", "X8", "X9",
    "C0", "C1", "C2", "C3", "C4",
]

REGISTERS = {}
for number, (name, _) in enumerate(PERSISTENT):
    REGISTERS[name] = number
for name in TEMPORARY:
    REGISTERS[name] = len(REGISTERS)
for number, (name, _) in CONSTANTS.items():
    REGISTERS[name] = number
assert len(PERSISTENT) + len(TEMPORARY) <= 56

# EXPONENT REGISTERS
E_NONE, E_POWER, E_GAIN, E_GAIN_T, E_GAMMA, E_GAMMA_T, E_PRIOR = range(7)


class Program:
    def __init__(self):
        self.code = []
        self.labels = {}

    def label(self, name):
        self.labels[name] = len(self.code)

    def emit(self, op, *fields):
        self.code.append((op,) + fields)

    def mul(self, d, a, b, sh, e=E_NONE):
        self.emit("MUL", d, a, b, sh, e)

    def add(self, d, a, b):
        self.emit("ADD", d, a, b)

    def sub(self, d, a, b):
        self.emit("SUB", d, a, b)

    def addw(self, d, a, b):
        self.emit("ADDW", d, a, b)

    def subw(self, d, a, b):
        self.emit("SUBW", d, a, b)

    def rcp(self, d, a, e):
        self.emit("RCP", d, a, e)

    def ldc(self, d, field):
        self.emit("LDC", d, field)

    def ldm(self, d, field):
        self.emit("LDM", d, field)

    def sts(self, word, low, high):
        self.emit("STS", word, low, high)

    def jump(self, op, target):
        self.emit(op, target)

    def end(self):
        self.emit("END")


def next_block(p, valid):
    # Each copy is straight code for a valid or a missing measurement, so that its issue
    # order can mix the measurement updates into the predictions.
    p.label("NEXT_VALID" if valid else "NEXT_MISSING")

    # PHASE MEASUREMENT UPDATE
    if valid:
        p.ldm("W", "POWER")
        p.rcp("RW", "W", E_POWER)
        p.ldm("PH", "PHASE")
        p.ldm("ED", "TED")
        p.subw("NU", "PH", "TH")
        p.mul("X0", "K0", "NU", 21)
        p.mul("X1", "K1", "NU", 21)
        p.mul("X2", "K2", "NU", 17)
        p.mul("EG", "ED", "GAIN", 20)
        p.addw("TH", "TH", "X0")
        p.add("OM", "OM", "X1")
        p.add("AL", "AL", "X2")
    p.sts(0, "TH", "OM")

    # Phase prediction, theta before omega
    p.mul("X3", "AL", "UNIT", 5)
    p.mul("X4", "AL", "UNIT", 4)
    p.addw("TH", "TH", "OM")
    p.addw("TH", "TH", "X3")
    p.add("OM", "OM", "X4")

    # TIMING MEASUREMENT UPDATE
    if valid:
        p.mul("ZT", "EG", "RW", 2, E_POWER)
        p.sub("NUT", "ZT", "TA")
        p.mul("X5", "KT0", "NUT", 21)
        p.mul("X6", "KT1", "NUT", 16)
        p.add("TA", "TA", "X5")
        p.add("DE", "DE", "X6")
    p.sts(1, "TA", "AL")
    p.sts(2, "DE", "ZERO")
    p.sts(3, "TH", "OM")
    p.mul("X7", "DE", "UNIT", 5)
    p.add("TA", "TA", "X7")
    p.sts(4, "TA", "AL")
    p.sts(5, "DE", "ZERO")

    # Nobody reads the smoother gain of a burst's last block
    p.jump("JLAST", "DONE")

    # COVARIANCE AND INFORMATION UPDATE
    # With unit measurement noise the first row of the updated covariance equals the gains.
    if valid:
        p.mul("X3", "K1", "P01", 18)
        p.mul("X4", "K1", "P02", 18)
        p.mul("X5", "K2", "P02", 15)
        p.mul("X8", "KT1", "T01", 18)
        p.mul("P00", "K0", "UNIT", 9)
        p.mul("P01", "K1", "UNIT", 6)
        p.mul("P02", "K2", "UNIT", 3)
        p.mul("T00", "KT0", "UNIT", 9)
        p.mul("T01", "KT1", "UNIT", 6)
        p.add("Y00", "Y00", "ONE12")
        p.add("V00", "V00", "ONE12")
        p.sub("P11", "P11", "X3")
        p.sub("P12", "P12", "X4")
        p.sub("P22", "P22", "X5")
        p.sub("T11", "T11", "X8")
    else:
        p.label("UPDATE_SKIPPED")   # prediction without an update

    # TIMING INFORMATION PREDICTION, Z' = F^-T V F^-1, kept in V00, V01, V11
    p.mul("X0", "V00", "UNIT", 3)
    p.mul("X1", "V01", "UNIT", 3)
    p.sub("V01", "V01", "X0")
    p.sub("V11", "V11", "X1")
    p.mul("X2", "V01", "UNIT", 3)
    p.sub("V11", "V11", "X2")
    p.mul("C0", "QD", "V11", 8)
    p.mul("C1", "QD", "V01", 7)
    p.add("X3", "C0", "ONE16")
    p.rcp("C2", "X3", E_GAMMA_T)

    # PHASE INFORMATION PREDICTION, Z = F^-T Y F^-1, kept in Y
    # Z22 = Y22 - Y12 + Y02 / 2 + Y11 - ... is formed first so that its reciprocal starts early.
    p.mul("X0", "Y12", "UNIT", 3)
    p.mul("X1", "Y02", "UNIT", 7)
    p.mul("X2", "Y11", "UNIT", 3)
    p.mul("X3", "Y01", "UNIT", 7)
    p.mul("X4", "Y01", "UNIT", 3)
    p.mul("X5", "Y00", "UNIT", 7)
    p.sub("Y22", "Y22", "X0")
    p.sub("Y12", "Y12", "X2")
    p.sub("Y02", "Y02", "X4")
    p.mul("X6", "Y00", "UNIT", 3)
    p.add("Y22", "Y22", "X1")
    p.add("Y12", "Y12", "X3")
    p.add("Y02", "Y02", "X5")
    p.sub("Y11", "Y11", "X4")
    p.mul("X7", "Y12", "UNIT", 3)
    p.mul("X8", "Y02", "UNIT", 7)
    p.sub("Y01", "Y01", "X6")
    p.mul("X9", "Y02", "UNIT", 3)
    p.sub("Y22", "Y22", "X7")
    p.add("Y22", "Y22", "X8")
    p.mul("C3", "QA", "Y22", 8)
    p.mul("X0", "Y01", "UNIT", 3)
    p.add("X1", "C3", "ONE16")
    p.rcp("C4", "X1", E_GAMMA)
    p.sub("Y12", "Y12", "X9")
    p.sub("Y11", "Y11", "X0")

    # COVARIANCE PREDICTION, N = F P F^T + Q
    p.mul("X0", "T11", "UNIT", 3)
    p.mul("X1", "P22", "UNIT", 3)
    p.mul("X2", "P22", "UNIT", 4)
    p.mul("X3", "P12", "UNIT", 4)
    p.add("X4", "T01", "X0")
    p.add("T01", "T01", "X4")
    p.add("X5", "P12", "X2")
    p.add("P12", "P12", "X1")
    p.add("X6", "P11", "X3")
    p.mul("X7", "T01", "UNIT", 3)
    p.mul("X8", "X5", "UNIT", 3)
    p.mul("X9", "X5", "UNIT", 2)
    p.mul("X0", "X6", "UNIT", 3)
    p.mul("T01", "X4", "UNIT", 0)
    p.add("T00", "T00", "X7")
    p.add("X1", "P02", "X8")
    p.add("P11", "P11", "X9")
    p.add("X2", "P01", "X0")
    p.add("X3", "P02", "X1")
    p.mul("P02", "X1", "UNIT", 0)
    p.mul("X4", "X3", "UNIT", 4)
    p.mul("X5", "X1", "UNIT", 3)
    p.add("X4", "X4", "P01")
    p.add("P01", "X2", "X5")
    p.add("X4", "X4", "X2")
    p.mul("X6", "X4", "UNIT", 3)
    p.add("P22", "P22", "QA")
    p.add("T11", "T11", "QD")
    p.add("P00", "P00", "X6")

    # NEXT GAINS, K = N[:, 0] / (N00 + 1)
    p.add("X7", "T00", "ONE12")
    p.rcp("X8", "X7", E_GAIN_T)
    p.add("X0", "P00", "ONE12")
    p.rcp("X9", "X0", E_GAIN)

    # TIMING SMOOTHER GAIN, H = F^-1 - [-1, 1]^T u^T with u = q z / (1 + q Z11)
    p.mul("X0", "C1", "C2", 4, E_GAMMA_T)
    p.mul("X1", "C0", "C2", 0, E_GAMMA_T)
    p.mul("X2", "C1", "C2", 9, E_GAMMA_T)
    p.mul("X3", "C0", "C2", 10, E_GAMMA_T)
    p.mul("X4", "X0", "V01", 20)
    p.mul("X5", "X0", "V11", 20)
    p.mul("X6", "X1", "V11", 23)
    p.mul("X7", "C0", "C2", 5, E_GAMMA_T)
    p.sub("V00", "V00", "X4")
    p.sub("V01", "V01", "X5")
    p.sub("V11", "V11", "X6")
    p.add("X2", "ONE18", "X2")
    p.add("X3", "NEG13", "X3")
    p.mul("X0", "X0", "NEG1", 0)
    p.sub("X7", "ONE18", "X7")
    p.sts(11, "X3", "X0")
    p.sts(12, "X7", "ZERO")

    # PHASE SMOOTHER GAIN, G = F^-1 - [1/2, -1, 1]^T u^T
    p.mul("C0", "QA", "Y02", 10)
    p.mul("C1", "QA", "Y12", 7)
    p.mul("X0", "C0", "C4", 5, E_GAMMA)
    p.mul("X1", "C1", "C4", 5, E_GAMMA)
    p.mul("X3", "C3", "C4", 1, E_GAMMA)
    p.mul("X4", "C0", "C4", 10, E_GAMMA)
    p.mul("X5", "C1", "C4", 10, E_GAMMA)
    p.mul("X6", "C3", "C4", 10, E_GAMMA)
    p.mul("X7", "C0", "C4", 9, E_GAMMA)
    p.mul("C2", "C1", "C4", 9, E_GAMMA)
    p.sub("X4", "ONE18", "X4")
    p.sub("X5", "NEG18", "X5")
    p.sub("X6", "HALF14", "X6")
    p.sts(6, "X4", "X5")
    p.sts(7, "X6", "X7")
    p.mul("X4", "C3", "C4", 9, E_GAMMA)
    p.mul("X5", "C3", "C4", 5, E_GAMMA)
    p.add("C2", "ONE18", "C2")
    p.add("X4", "NEG14", "X4")
    p.sts(8, "C2", "X4")
    p.mul("X6", "X0", "NEG1", 0)
    p.mul("X7", "X1", "NEG1", 0)
    p.sts(9, "X6", "X7")
    p.sub("X5", "ONE18", "X5")
    p.sts(10, "X5", "X2")
    p.mul("X4", "X0", "Y02", 16)
    p.mul("X5", "X0", "Y12", 16)
    p.mul("X6", "X0", "Y22", 16)
    p.mul("X7", "X1", "Y12", 19)
    p.mul("C0", "X1", "Y22", 19)
    p.mul("C1", "X3", "Y22", 22)
    p.sub("Y00", "Y00", "X4")
    p.sub("Y01", "Y01", "X5")
    p.sub("Y02", "Y02", "X6")
    p.sub("Y11", "Y11", "X7")
    p.sub("Y12", "Y12", "C0")
    p.sub("Y22", "Y22", "C1")

    # Next gains
    p.mul("K0", "P00", "X9", 2, E_GAIN)
    p.mul("K1", "P01", "X9", 5, E_GAIN)
    p.mul("K2", "P02", "X9", 8, E_GAIN)
    p.mul("KT0", "T00", "X8", 2, E_GAIN_T)
    p.mul("KT1", "T01", "X8", 5, E_GAIN_T)

    p.end()


def write_program():
    p = Program()

    # BLOCK 0: PRIOR AND ZERO STATE
    p.label("FIRST")
    p.ldc("P00", "P0_THETA")
    p.rcp("X0", "P00", E_GAIN)
    p.ldc("T00", "P0_TAU")
    p.ldc("P11", "P0_OMEGA")
    p.ldc("P22", "P0_ALPHA")
    p.ldc("T11", "P0_DELTA")
    p.ldc("QA", "Q_ALPHA")
    p.ldc("QD", "Q_DELTA")
    p.ldc("GAIN", "TED_GAIN")
    p.sub("NEG13", "ZERO", "HALF14")
    p.sub("NEG1", "ZERO", "UNIT")
    for name in ("TH", "OM", "AL", "TA", "DE", "P01", "P02", "P12", "T01", "Y01", "Y02", "Y12", "V01",
                 "K1", "K2", "KT1"):
        p.add(name, "ZERO", "ZERO")

    # Information matrices start as the inverse of the diagonal prior, 1 / x = r 2^-(23 + b)
    p.mul("Y00", "X0", "ONE16", 15, E_GAIN)
    for variance, information in (("T00", "V00"), ("P11", "Y11"), ("P22", "Y22"), ("T11", "V11")):
        p.rcp("X0", variance, E_PRIOR)
        p.mul(information, "X0", "ONE16", 15, E_PRIOR)

    # Gains of block 0, K = P0[:, 0] / (P0_00 + 1)
    p.add("X1", "P00", "ONE12")
    p.rcp("X2", "X1", E_GAIN)
    p.add("X3", "T00", "ONE12")
    p.rcp("X4", "X3", E_GAIN_T)
    p.mul("K0", "P00", "X2", 2, E_GAIN)
    p.mul("KT0", "T00", "X4", 2, E_GAIN_T)

    p.label("NEXT")
    p.jump("JNV", "NEXT_MISSING")
    next_block(p, True)
    next_block(p, False)

    p.label("DONE")
    p.end()
    return p


# ISSUE ORDER
# The program is written in a readable order and then reordered inside each block between
# labels and jumps. Every register, exponent register and state word keeps its order of
# writes and reads, so the results are those of the written order.
BOUNDARIES = ("JNV", "JMP", "JLAST", "END")
WINDOW = 4
ADDER_OPS = ("ADD", "SUB", "ADDW", "SUBW", "LDC", "LDM")

# Cycles from the issue of a producer to the first issue of a consumer. The adder and
# the store take their operands a cycle later than the multipliers, so they see a
# result one cycle sooner. The reciprocal reads with the multipliers but also takes
# an adder result straight from the adder.
LATENCY = {
    ("MUL", "late"): 3, ("MUL", "early"): 4, ("MUL", "reciprocal"): 4,
    ("ADDER", "late"): 1, ("ADDER", "early"): 2, ("ADDER", "reciprocal"): 1,
    ("RCP", "late"): 15, ("RCP", "early"): 15, ("RCP", "reciprocal"): 15,
}
RCP_BUSY = 15


def unit_of(operation):
    op = operation[0]
    if op == "MUL":
        return "multiply"
    if op in ADDER_OPS:
        return "adder"
    if op in BOUNDARIES:
        return "control"
    return "other"


def read_timing(operation):
    return {"MUL": "early", "RCP": "reciprocal"}.get(operation[0], "late")


def producer_of(operation):
    return "ADDER" if operation[0] in ADDER_OPS else operation[0]


def accesses(operation):
    op, *fields = operation
    if op == "MUL":
        return [fields[1], fields[2], ("E", fields[4])], [fields[0]]
    if op in ("ADD", "SUB", "ADDW", "SUBW"):
        return [fields[1], fields[2]], [fields[0]]
    if op == "RCP":
        return [fields[1]], [fields[0], ("E", fields[2])]
    if op in ("LDC", "LDM"):
        return [], [fields[0]]
    if op == "STS":
        return [fields[1], fields[2]], [("W", fields[0])]
    return [], []


def order_accesses(operation):
    # A JLAST inside a stretch follows the stores of words 0 to 5 and goes ahead
    # of the stores of the smoother gains, so that the last block writes exactly
    # the words of the written order.
    op, *fields = operation
    if op == "JLAST":
        return [("W", word) for word in range(6)], [("JLAST",)]
    reads, writes = accesses(operation)
    if op == "STS" and fields[0] >= 6:
        reads = reads + [("JLAST",)]
    return reads, writes


def issue_order(block, multipliers=2, occupied=None):
    count = len(block)
    before = [[] for _ in range(count)]
    last_writer, readers = {}, {}
    for index, operation in enumerate(block):
        reads, writes = order_accesses(operation)
        for name in reads:
            if name in last_writer:
                before[index].append((last_writer[name], "read"))
        for name in writes:
            if name in last_writer:
                before[index].append((last_writer[name], "write"))
            for reader in readers.get(name, []):
                before[index].append((reader, "order"))
        for name in reads:
            readers.setdefault(name, []).append(index)
        for name in writes:
            last_writer[name] = index
            readers[name] = []

    def distance(earlier, later, dependence):
        if dependence == "order" or "JLAST" in (block[earlier][0], block[later][0]):
            return 0
        if block[earlier][0] == "STS":
            return 1
        timing = read_timing(block[later]) if dependence == "read" else "late"
        return LATENCY[(producer_of(block[earlier]), timing)]

    after = [[] for _ in range(count)]
    for index in range(count):
        for earlier, kind in before[index]:
            after[earlier].append((index, kind))
    # JLAST and everything before it go first, because they are all that the
    # last block of a burst waits for.
    priority = [0] * count
    for index in reversed(range(count)):
        paths = [priority[later] + distance(index, later, kind) for later, kind in after[index]]
        if block[index][0] == "JLAST":
            own = 16 * count
        elif block[index][0] == "STS":
            own = 1
        else:
            own = LATENCY[(producer_of(block[index]), "late")]
        priority[index] = max(paths + [own])

    # Cycle by cycle, fill one adder slot, the multipliers and one other slot with the
    # most critical operations that are ready, at most a window of words a cycle.
    issued, order = {}, []
    cycle, reciprocal_free = 0, 0
    while len(order) < count:
        slots = {"adder": 1, "multiply": multipliers, "other": 1, "control": 1}
        if cycle == 0 and occupied:
            for unit, taken in occupied.items():
                slots[unit] -= taken
        room = WINDOW
        progress = True
        while progress and room:
            progress = False
            candidates = []
            for index in range(count):
                if index in issued or slots[unit_of(block[index])] == 0:
                    continue
                ready = True
                for earlier, dependence in before[index]:
                    if earlier not in issued:
                        ready = False
                    elif issued[earlier] + distance(earlier, index, dependence) > cycle:
                        ready = False
                if block[index][0] == "RCP" and reciprocal_free > cycle:
                    ready = False
                if ready:
                    candidates.append((-priority[index], index))
            if candidates:
                _, index = min(candidates)
                issued[index] = cycle
                order.append(index)
                slots[unit_of(block[index])] -= 1
                room -= 1
                if block[index][0] == "RCP":
                    reciprocal_free = cycle + RCP_BUSY
                progress = True
        cycle += 1
    return [block[index] for index in order]


def build(reorder=True):
    program = write_program()
    if not reorder:
        return program
    code = program.code
    start = 0
    starts = set(program.labels.values())
    for index in range(len(code) + 1):
        boundary = index == len(code) or code[index][0] in BOUNDARIES or (index in starts and index > start)
        if boundary:
            code[start:index] = issue_order(code[start:index])
            start = index + 1 if index < len(code) and code[index][0] in BOUNDARIES else index
    return program



def assemble(program):
    words = []
    for op, *fields in program.code:
        word = OPCODES[op] << 28
        if op in ("JNV", "JMP", "JLAST"):
            word |= program.labels[fields[0]]
        elif op == "END":
            pass
        elif op == "MUL":
            d, a, b, sh, e = fields
            word |= REGISTERS[d] << 22 | REGISTERS[a] << 16 | REGISTERS[b] << 10 | sh << 3 | e
        elif op in ("ADD", "SUB", "ADDW", "SUBW"):
            d, a, b = fields
            word |= REGISTERS[d] << 22 | REGISTERS[a] << 16 | REGISTERS[b] << 10
        elif op in ("SHR", "SHL"):
            d, a, sh = fields
            word |= REGISTERS[d] << 22 | REGISTERS[a] << 16 | sh << 3
        elif op == "RCP":
            d, a, e = fields
            word |= REGISTERS[d] << 22 | REGISTERS[a] << 16 | e
        elif op == "LDC":
            d, field = fields
            word |= REGISTERS[d] << 22 | CONTEXT_FIELDS[field] << 16
        elif op == "LDM":
            d, field = fields
            word |= REGISTERS[d] << 22 | MEASUREMENT_FIELDS[field] << 16
        elif op == "STS":
            w, a, b = fields
            word |= w << 22 | REGISTERS[a] << 16 | REGISTERS[b] << 10
        words.append(word)
    return words


def rom_module(program):
    lines = [
        "// Forward-filter microprogram ROM, generated by python3 model/kalman_ucode.py --sv.",
        "module bdm_kalman_rom (",
        "  input  logic [8:0]  addr,",
        "  output logic [31:0] data",
        ");",
        "",
        "  always_comb begin",
        "    case (addr)",
    ]
    for address, word in enumerate(assemble(program)):
        lines.append("      9'd%d: data = 32'h%08x;" % (address, word))
    lines += [
        "      default: data = 32'h%08x;" % (OPCODES["END"] << 28),
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    program = build()
    assert len(program.code) <= 512
    if sys.argv[1:] == ["--sv"]:
        sys.stdout.write(rom_module(program))
    else:
        for name in ("FIRST", "NEXT"):
            print("%s %03x" % (name, program.labels[name]))
        for address, word in enumerate(assemble(program)):
            print("%03x %08x  %s" % (address, word, program.code[address]))
    sys.exit(0)
