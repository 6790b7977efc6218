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
    58: ("ONE16", 1 << 16),       # 1.0 beside q Z22 before the reciprocal
    59: ("ONE18", 1 << 18),       # 1.0 in the smoother gain
    60: ("NEG18", -(1 << 18)),
    61: ("HALF14", 1 << 13),      # 0.5 in G02
    62: ("NEG14", -(1 << 14)),    # -1.0 in G12
    63: ("C22", 1 << 22),         # scales a reciprocal back into an information entry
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
    ("QA", 24), ("QD", 18), ("GAIN", 20), ("NEG13", 13),
]
TEMPORARY = [
    "W", "RW", "PH", "NU", "ED", "RAT", "ZT", "NUT",
    "X0", "X1", "X2", "X3", "X4", "X5", "X6", "X7", "X8",
    "Z01", "Z02", "Z11", "Z12", "Z22",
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

    def shr(self, d, a, sh):
        self.emit("SHR", d, a, sh)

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


def gains(p):
    # K = N[:, 0] / (N00 + 1) for the next block, with N already in P and T
    p.add("X0", "P00", "ONE12")
    p.rcp("X1", "X0", E_GAIN)
    p.add("X2", "T00", "ONE12")
    p.rcp("X3", "X2", E_GAIN_T)
    p.mul("K0", "P00", "X1", 2, E_GAIN)
    p.mul("K1", "P01", "X1", 5, E_GAIN)
    p.mul("K2", "P02", "X1", 8, E_GAIN)
    p.mul("KT0", "T00", "X3", 2, E_GAIN_T)
    p.mul("KT1", "T01", "X3", 5, E_GAIN_T)


def build():
    p = Program()

    # BLOCK 0: PRIOR AND ZERO STATE
    p.label("FIRST")
    for name in ("TH", "OM", "AL", "TA", "DE", "P01", "P02", "P12", "T01", "Y01", "Y02", "Y12", "V01"):
        p.add(name, "ZERO", "ZERO")
    p.ldc("P00", "P0_THETA")
    p.ldc("P11", "P0_OMEGA")
    p.ldc("P22", "P0_ALPHA")
    p.ldc("T00", "P0_TAU")
    p.ldc("T11", "P0_DELTA")
    p.ldc("QA", "Q_ALPHA")
    p.ldc("QD", "Q_DELTA")
    p.ldc("GAIN", "TED_GAIN")
    p.sub("NEG13", "ZERO", "HALF14")
    gains(p)

    # The information matrices start as the inverse of the diagonal prior
    for variance, information in (("P00", "Y00"), ("P11", "Y11"), ("P22", "Y22"), ("T00", "V00"), ("T11", "V11")):
        p.rcp("X4", variance, E_PRIOR)
        p.mul(information, "X4", "C22", 21, E_PRIOR)

    # PHASE MEASUREMENT UPDATE
    p.label("NEXT")
    p.jump("JNV", "PHASE_KEPT")
    p.ldm("W", "POWER")
    p.rcp("RW", "W", E_POWER)
    p.ldm("PH", "PHASE")
    p.ldm("ED", "TED")
    p.subw("NU", "PH", "TH")
    p.mul("X0", "K0", "NU", 21)
    p.mul("X1", "K1", "NU", 21)
    p.mul("X2", "K2", "NU", 17)
    p.addw("TH", "TH", "X0")
    p.add("OM", "OM", "X1")
    p.add("AL", "AL", "X2")
    p.label("PHASE_KEPT")
    p.sts(0, "TH", "OM")

    # Phase prediction, theta before omega
    p.shr("X3", "AL", 5)
    p.shr("X4", "AL", 4)
    p.addw("TH", "TH", "OM")
    p.addw("TH", "TH", "X3")
    p.add("OM", "OM", "X4")

    # TIMING MEASUREMENT UPDATE
    p.jump("JNV", "TIMING_KEPT")
    p.mul("RAT", "ED", "RW", 2, E_POWER)
    p.mul("ZT", "RAT", "GAIN", 20)
    p.sub("NUT", "ZT", "TA")
    p.mul("X5", "KT0", "NUT", 21)
    p.mul("X6", "KT1", "NUT", 16)
    p.add("TA", "TA", "X5")
    p.add("DE", "DE", "X6")
    p.label("TIMING_KEPT")
    p.sts(1, "TA", "AL")
    p.sts(2, "DE", "ZERO")
    p.sts(3, "TH", "OM")
    p.shr("X7", "DE", 5)
    p.add("TA", "TA", "X7")
    p.sts(4, "TA", "AL")
    p.sts(5, "DE", "ZERO")

    # Nobody reads the smoother gain of a burst's last block
    p.jump("JLAST", "DONE")

    # COVARIANCE AND INFORMATION UPDATE
    p.jump("JNV", "UPDATE_SKIPPED")
    p.add("Y00", "Y00", "ONE12")
    p.add("V00", "V00", "ONE12")
    p.mul("X0", "K0", "P00", 21)
    p.mul("X1", "K0", "P01", 21)
    p.mul("X2", "K0", "P02", 21)
    p.mul("X3", "K1", "P01", 18)
    p.mul("X4", "K1", "P02", 18)
    p.mul("X5", "K2", "P02", 15)
    p.mul("X6", "KT0", "T00", 21)
    p.mul("X7", "KT0", "T01", 21)
    p.mul("X8", "KT1", "T01", 18)
    p.sub("P00", "P00", "X0")
    p.sub("P01", "P01", "X1")
    p.sub("P02", "P02", "X2")
    p.sub("P11", "P11", "X3")
    p.sub("P12", "P12", "X4")
    p.sub("P22", "P22", "X5")
    p.sub("T00", "T00", "X6")
    p.sub("T01", "T01", "X7")
    p.sub("T11", "T11", "X8")
    p.label("UPDATE_SKIPPED")

    # PHASE INFORMATION PREDICTION, Z = F^-T Y F^-1
    p.shr("X0", "Y00", 3)
    p.shr("X1", "Y01", 3)
    p.shr("X2", "Y00", 7)
    p.shr("X3", "Y11", 3)
    p.shr("X4", "Y01", 7)
    p.shr("X5", "Y12", 3)
    p.shr("X6", "Y02", 7)
    p.sub("Z01", "Y01", "X0")
    p.sub("Z02", "Y02", "X1")
    p.add("Z02", "Z02", "X2")
    p.sub("Z11", "Y11", "X1")
    p.sub("Z12", "Y12", "X3")
    p.add("Z12", "Z12", "X4")
    p.sub("Z22", "Y22", "X5")
    p.add("Z22", "Z22", "X6")
    p.shr("X0", "Z01", 3)
    p.shr("X1", "Z02", 3)
    p.shr("X2", "Z12", 3)
    p.shr("X3", "Z02", 7)
    p.sub("Z11", "Z11", "X0")
    p.sub("Z12", "Z12", "X1")
    p.sub("Z22", "Z22", "X2")
    p.add("Z22", "Z22", "X3")

    # gamma = q / (1 + q Z22), applied as u = q z / (1 + q Z22)
    p.mul("Y22", "QA", "Z22", 8)
    p.add("X4", "Y22", "ONE16")
    p.rcp("Y12", "X4", E_GAMMA)

    # TIMING INFORMATION PREDICTION
    p.shr("X5", "V00", 3)
    p.shr("X6", "V01", 3)
    p.sub("V01", "V01", "X5")
    p.sub("V11", "V11", "X6")
    p.shr("X7", "V01", 3)
    p.sub("V11", "V11", "X7")
    p.mul("RAT", "QD", "V11", 8)
    p.add("X4", "RAT", "ONE16")
    p.rcp("NUT", "X4", E_GAMMA_T)

    # COVARIANCE PREDICTION, N = F P F^T + Q
    p.shr("X0", "P22", 3)
    p.shr("X1", "P22", 4)
    p.shr("X2", "P12", 4)
    p.shr("X3", "T11", 3)
    p.add("X1", "P12", "X1")
    p.add("X0", "P12", "X0")
    p.add("X2", "P11", "X2")
    p.add("X4", "T01", "X3")
    p.add("X5", "T01", "X4")
    p.add("T01", "X4", "ZERO")
    p.add("X3", "P12", "X0")
    p.add("P12", "X0", "ZERO")
    p.shr("X1", "X1", 3)
    p.shr("X2", "X2", 3)
    p.shr("X3", "X3", 3)
    p.add("X0", "P02", "X1")
    p.add("X2", "P01", "X2")
    p.add("P11", "P11", "X3")
    p.add("X1", "P02", "X0")
    p.add("P02", "X0", "ZERO")
    p.shr("X0", "X0", 3)
    p.shr("X1", "X1", 4)
    p.add("X1", "X1", "P01")
    p.add("P01", "X2", "X0")
    p.add("X1", "X1", "X2")
    p.shr("X1", "X1", 3)
    p.shr("X5", "X5", 3)
    p.add("P00", "P00", "X1")
    p.add("T00", "T00", "X5")
    p.add("P22", "P22", "QA")
    p.add("T11", "T11", "QD")
    gains(p)

    # PHASE SMOOTHER GAIN, G = F^-1 - [1/2, -1, 1]^T u^T
    p.mul("X0", "QA", "Z02", 10)
    p.mul("X1", "QA", "Z12", 7)
    p.mul("X5", "X0", "Y12", 5, E_GAMMA)
    p.mul("X6", "X1", "Y12", 5, E_GAMMA)
    p.mul("X7", "Y22", "Y12", 1, E_GAMMA)
    p.mul("X0", "X5", "Z02", 16)
    p.mul("X1", "X5", "Z12", 16)
    p.mul("X2", "X5", "Z22", 16)
    p.mul("X3", "X6", "Z12", 19)
    p.mul("X4", "X6", "Z22", 19)
    p.mul("X8", "X7", "Z22", 22)
    p.sub("Y00", "Y00", "X0")
    p.sub("Y01", "Z01", "X1")
    p.sub("Y02", "Z02", "X2")
    p.sub("Y11", "Z11", "X3")
    p.sub("Y12", "Z12", "X4")
    p.sub("Y22", "Z22", "X8")
    p.shr("X0", "X5", 5)
    p.shr("X1", "X6", 5)
    p.shr("X2", "X7", 9)
    p.sub("X0", "ONE18", "X0")
    p.sub("X1", "NEG18", "X1")
    p.sub("X2", "HALF14", "X2")
    p.sts(6, "X0", "X1")
    p.shr("X3", "X5", 4)
    p.sts(7, "X2", "X3")
    p.shr("X0", "X6", 4)
    p.shr("X1", "X7", 8)
    p.add("X0", "ONE18", "X0")
    p.add("X1", "NEG14", "X1")
    p.sts(8, "X0", "X1")
    p.sub("X2", "ZERO", "X5")
    p.sub("X3", "ZERO", "X6")
    p.sts(9, "X2", "X3")
    p.shr("X4", "X7", 4)
    p.sub("X4", "ONE18", "X4")

    # TIMING SMOOTHER GAIN, H = F^-1 - [-1, 1]^T u^T
    p.mul("X0", "QD", "V01", 7)
    p.mul("X6", "RAT", "NUT", 0, E_GAMMA_T)
    p.mul("X5", "X0", "NUT", 4, E_GAMMA_T)
    p.mul("X2", "X6", "V11", 23)
    p.mul("X0", "X5", "V01", 20)
    p.mul("X1", "X5", "V11", 20)
    p.sub("V11", "V11", "X2")
    p.sub("V00", "V00", "X0")
    p.sub("V01", "V01", "X1")
    p.shr("X0", "X5", 5)
    p.add("X0", "ONE18", "X0")
    p.sts(10, "X4", "X0")
    p.shr("X1", "X6", 10)
    p.add("X1", "NEG13", "X1")
    p.sub("X2", "ZERO", "X5")
    p.sts(11, "X1", "X2")
    p.shr("X3", "X6", 5)
    p.sub("X3", "ONE18", "X3")
    p.sts(12, "X3", "ZERO")

    p.label("DONE")
    p.end()
    return p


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


if __name__ == "__main__":
    program = build()
    for address, word in enumerate(assemble(program)):
        print("%03x %08x  %s" % (address, word, program.code[address]))
    sys.exit(0)
