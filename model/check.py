import math
import os
import sys

import numpy as np

import channel
import gen_cases
import cordic
import kalman
import kalman_ucode
import ped
import replay
import waveform

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# CORDIC
def cordic_errors(phase_function):
    rng = np.random.default_rng(1)
    errors = []
    for angle in rng.uniform(-math.pi, math.pi, 4000):
        real = int(round((1 << 20) * 0.999 * math.cos(angle)))
        imag = int(round((1 << 20) * 0.999 * math.sin(angle)))
        exact = math.atan2(imag, real) / (2 * math.pi) * (1 << 24)
        error = (phase_function(real, imag) - exact + (1 << 23)) % (1 << 24) - (1 << 23)
        if abs(error) > 100:
            errors.append("phase of (%d, %d) off by %.0f LSB" % (real, imag, error))
    return errors


def bad_cordic(real, imag):
    return (cordic.phase(real, imag) + 200) % (1 << 24)


# RECIPROCAL
def reciprocal_errors(function):
    rng = np.random.default_rng(2)
    errors = []
    for value in list(rng.integers(1, 1 << 23, 4000)) + [1, 2, 3, (1 << 23) - 1, 1 << 22]:
        value = int(value)
        result, lead = function(value)
        product = value * result / 2.0 ** (23 + lead)
        if not (1 - 2.0 ** -21 <= product <= 1 + 2.0 ** -22) or not 1 << 22 <= result < 1 << 23:
            errors.append("reciprocal of %d gives %d, %d" % (value, result, lead))
    return errors


def bad_reciprocal(value):
    result, lead = kalman.reciprocal(value)
    return result - (value & 1) * 8, lead


# DETECTOR SCALING
def detector_errors(measure):
    rng = np.random.default_rng(3)
    errors = []
    for _ in range(300):
        half = int(rng.integers(1, 8))
        scale = 2.0 ** rng.uniform(3, 15)
        run = [(int(np.clip(rng.normal() * scale, -32768, 32767)), int(np.clip(rng.normal() * scale, -32768, 32767)))
               for _ in range(2 * (2 * half + 1))]
        _, _, gardner, power = ped.accumulate(run, 0x4B3A, half)
        _, ted, power24 = measure(run, 0x4B3A, half)
        if not 0 <= power24 < 1 << 23 or not -(1 << 23) <= ted < 1 << 23:
            errors.append("scaled sums out of 24 bits")
        elif power > 1 << 22 and abs(ted / power24 - gardner / power) > 1e-5 * (1 + abs(gardner / power)):
            errors.append("ratio E24 / W24 differs from E / W")
    return errors


def bad_measure(run, pattern, half):
    phase, ted, power = ped.measure(run, pattern, half)
    return phase, ted, power >> 1


# FORWARD FILTER AGAINST FLOATING POINT
def float_filter(transition, prior, noise, values, wrap_cycles):
    size = len(prior)
    state = np.zeros(size)
    covariance = np.diag(prior)
    process = np.zeros((size, size))
    process[-1, -1] = noise
    estimates, gains = [], []
    for value in values:
        gain = covariance[:, 0] / (covariance[0, 0] + 1)
        innovation = value - state[0]
        if wrap_cycles:
            innovation = (innovation + 0.5) % 1 - 0.5
        state = state + gain * innovation
        covariance = covariance - np.outer(gain, covariance[0])
        estimates.append(state.copy())
        predicted = transition @ covariance @ transition.T + process
        gains.append(covariance @ transition.T @ np.linalg.inv(predicted))
        state = transition @ state
        covariance = predicted
    return estimates, gains


def filter_errors(forward):
    errors = []
    phase_transition = np.array([[1, 1, 0.5], [0, 1, 1], [0, 0, 1.0]])
    timing_transition = np.array([[1, 1], [0, 1.0]])
    context = channel.context_of(channel.reset_registers())
    context["q_alpha"] = 1 << 9
    context["q_delta"] = 1 << 8
    rng = np.random.default_rng(4)
    blocks = 32
    phases = (0.3 + 0.02 * np.arange(blocks) + 0.0004 * np.arange(blocks) ** 2 / 2
              + 0.01 * rng.standard_normal(blocks)) % 1
    timings = 0.2 + 0.01 * np.arange(blocks) + 0.05 * rng.standard_normal(blocks)
    entries = []
    for phase, timing in zip(phases, timings):
        phase24 = int(round(phase * (1 << 24))) % (1 << 24)
        phase24 -= (phase24 >> 23) << 24
        ted = int(round(timing / (context["ted_gain"] / 2.0 ** 20) * (1 << 21)))
        entries.append((1, phase24, ted, 1 << 21))
    store = forward(context, entries)
    measured_phase = [entry[1] / 2.0 ** 24 for entry in entries]
    measured_timing = [entry[2] / entry[3] * context["ted_gain"] / 2.0 ** 20 for entry in entries]
    phase_prior = [context["p0_theta"] / 2.0 ** 12, context["p0_omega"] / 2.0 ** 18, context["p0_alpha"] / 2.0 ** 24]
    timing_prior = [context["p0_tau"] / 2.0 ** 12, context["p0_delta"] / 2.0 ** 18]
    phase_estimates, phase_gains = float_filter(phase_transition, phase_prior, context["q_alpha"] / 2.0 ** 24,
                                                measured_phase, True)
    timing_estimates, timing_gains = float_filter(timing_transition, timing_prior, context["q_delta"] / 2.0 ** 18,
                                                  measured_timing, False)
    for block, words in enumerate(store):
        theta = words[0][1] / 2.0 ** 24
        omega = words[0][0] / 2.0 ** 24
        alpha = words[1][0] / 2.0 ** 28
        tau = words[1][1] / 2.0 ** 21
        delta = words[2][1] / 2.0 ** 26
        expected = phase_estimates[block]
        if abs((theta - expected[0] + 0.5) % 1 - 0.5) > 2e-4 or abs(omega - expected[1]) > 2e-4 \
                or abs(alpha - expected[2]) > 2e-5:
            errors.append("block %d phase state differs from floating point" % block)
        if abs(tau - timing_estimates[block][0]) > 2e-3 or abs(delta - timing_estimates[block][1]) > 2e-4:
            errors.append("block %d timing state differs from floating point" % block)
        if block == blocks - 1:
            continue
        fields = []
        for word in range(6, 13):
            fields += [words[word][1], words[word][0]]
        shifts = [18, 18, 14, 18, 18, 14, 22, 22, 18, 18, 13, 23, 18]
        values = [field / 2.0 ** shift for field, shift in zip(fields, shifts)]
        expected = list(phase_gains[block].flatten()) + list(timing_gains[block].flatten())
        worst = max(abs(value - reference) for value, reference in zip(values, expected))
        if worst > 3e-3:
            errors.append("block %d smoother gain differs from floating point by %.4f" % (block, worst))
    return errors


def bad_forward(context, entries):
    context = dict(context, p0_omega=context["p0_omega"] >> 2)
    return kalman.forward(context, entries)


# MICROPROGRAM
def order_errors(program):
    # The issue order must give exactly the results of the written order
    errors = []
    rng = np.random.default_rng(7)
    context = channel.context_of(channel.reset_registers())
    written = kalman_ucode.build(reorder=False)
    for trial in range(20):
        entries = [(int(rng.random() > 0.15), int(rng.integers(-1 << 23, 1 << 23)), int(rng.integers(-1 << 20, 1 << 20)),
                    int(rng.integers(1 << 18, 1 << 22))) for _ in range(int(rng.integers(1, 33)))]
        if kalman.forward(context, entries, program) != kalman.forward(context, entries, written):
            errors.append("trial %d: issue order changes the result" % trial)
    return errors


def bad_order():
    program = kalman_ucode.build()
    first = program.labels["UPDATE_SKIPPED"]
    program.code[first:first + 40] = list(reversed(program.code[first:first + 40]))
    return program


def program_errors(program):
    errors = []
    if not {"FIRST", "NEXT", "DONE"} <= set(program.labels):
        errors.append("entry labels missing")
    if len(program.code) > 1024:
        errors.append("program longer than the 10-bit jump target")
    for op, *fields in program.code:
        if op == "MUL" and not 0 <= fields[3] < 64:
            errors.append("shift out of range in %s" % (fields,))
        for field in fields:
            if isinstance(field, str) and field in kalman_ucode.REGISTERS:
                if kalman_ucode.REGISTERS[field] >= 56 and field == fields[0] and op not in ("STS",):
                    errors.append("write to read-only register %s" % field)
    if not any(op == "JLAST" for op, *_ in program.code):
        errors.append("no JLAST")
    return errors


def bad_program():
    program = kalman_ucode.build()
    program.code.append(("ADD", "ZERO", "ZERO", "ZERO"))
    return program


# FARROW AND DEROTATION
def interpolation_errors(farrow):
    errors = []
    for mu in range(0, 4096, 97):
        for slope in (-3000, 17, 2500):
            taps = [1000 + slope * k for k in range(-1, 3)]
            exact = 1000 + slope * mu / 4096
            if abs(farrow(taps, mu) - exact) > 2:
                errors.append("linear taps at mu %d give %d, not %.1f" % (mu, farrow(taps, mu), exact))
    for index in range(1024):
        c, s = replay.cosine_sine(index << 22)
        if abs(math.hypot(c, s) - 8191) > 1.0 or abs((math.atan2(s, c) / (2 * math.pi) * 1024 - index
                                                      + 512) % 1024 - 512) > 0.02:
            errors.append("cosine and sine at index %d" % index)
    return errors


def bad_farrow(taps, mu):
    return replay.farrow(taps, mu) + 3 * (mu > 2048)


# STREAM RULES
def stream_errors(run_channel):
    errors = []
    rng = np.random.default_rng(6)
    registers = channel.reset_registers()
    channel.write_register(registers, 0x05, 8)
    channel.write_register(registers, 0x06, 40)

    def burst(symbols, sob=True, eob=True, pilot=True):
        values, pilots = waveform.symbols_of_burst(rng, symbols, 64, 3, 0x4B3A)
        samples = waveform.samples_of_burst(rng, values, 2 * symbols, waveform.Impairments(snr_db=20))
        return [(i, q, int(sob and n == 0), int(eob and n == 2 * symbols - 1), int(pilot and pilots[n // 2]))
                for n, (i, q) in enumerate(samples)]

    stream = burst(20) + burst(12, eob=False) + burst(20) + burst(50) + [(1, 1, 0, 1, 1)] + burst(4) + burst(9)
    writes = [(0, 0x05, 8), (0, 0x06, 40)]
    model = run_channel(stream, writes)
    expected = {"DELIVERED": 3, "DROP_MALFORMED": 3, "STRAY_MARKS": 2, "BAD_PILOT_RUNS": 1}
    for name, value in expected.items():
        if model.counters[name] != value:
            errors.append("%s is %d, expected %d" % (name, model.counters[name], value))
    headers = [beat for beat in model.beats if beat >> 21]
    if [header >> 16 & 15 for header in headers] != [0, 1, 2]:
        errors.append("sequence numbers of delivered bursts")
    return errors


def bad_channel(stream, writes):
    model = channel.Channel().run(stream, writes)
    model.counters["STRAY_MARKS"] -= 1
    return model


# CASE FILES
def case_errors(folder):
    errors = []
    names = ["stim.hex", "ring.hex", "expect.hex", "bursts.txt", "status.txt", "GENERATED"]
    for name in names:
        if not os.path.isfile(os.path.join(folder, name)):
            return ["%s missing in %s" % (name, folder)]
    stim = open(os.path.join(folder, "stim.hex")).read().split()
    expect = open(os.path.join(folder, "expect.hex")).read().split()
    if any(len(line) != 11 or int(line, 16) >> 35 & 1 for line in stim):
        errors.append("stimulus line format")
    if any(len(line) != 6 for line in expect):
        errors.append("expected beat format")
    if len(stim) > 20000:
        errors.append("more than 20,000 samples")
    for line in open(os.path.join(folder, "bursts.txt")):
        first, last, symbols, blocks, delivered, first_beat, beats = map(int, line.split())
        if delivered:
            header = int(expect[first_beat], 16)
            if not header >> 21 or header & 0x7FF != symbols or beats != symbols + 1 \
                    or not int(expect[first_beat + beats - 1], 16) >> 20 & 1:
                errors.append("burst at sample %d does not match its beats" % first)
    status = dict(line.split() for line in open(os.path.join(folder, "status.txt")))
    if set(status) != set(channel.COUNTERS):
        errors.append("status counters")
    return errors


def run_check(name, function, good, bad):
    found = function(*good)
    planted = function(*bad)
    if found:
        print("FAIL %s: %s" % (name, "; ".join(found[:3])))
        return False
    if not planted:
        print("FAIL %s: a corrupted input was not caught" % name)
        return False
    print("pass %s" % name)
    return True


def main():
    cases = os.path.join(ROOT, "tests", "cases")
    folders = [os.path.join(cases, build.__name__) for build in gen_cases.CASES]
    checks = [
        ("cordic", cordic_errors, (cordic.phase,), (bad_cordic,)),
        ("reciprocal", reciprocal_errors, (kalman.reciprocal,), (bad_reciprocal,)),
        ("detector scaling", detector_errors, (ped.measure,), (bad_measure,)),
        ("forward filter and smoother gain", filter_errors, (kalman.forward,), (bad_forward,)),
        ("microprogram", program_errors, (kalman_ucode.build(),), (bad_program(),)),
        ("issue order", order_errors, (kalman_ucode.build(),), (bad_order(),)),
        ("farrow and derotation", interpolation_errors, (replay.farrow,), (bad_farrow,)),
        ("stream rules", stream_errors, (lambda s, w: channel.Channel().run(s, w),), (bad_channel,)),
    ]
    results = [run_check(*check) for check in checks]
    if not folders:
        print("FAIL case files: none under tests/cases")
        results.append(False)
    for folder in folders:
        broken = os.path.join(ROOT, "tests", "cases", "README.rst")
        results.append(run_check("case files " + os.path.basename(folder), case_errors, (folder,), (broken,)))
    print("MODEL CHECK %s" % ("PASS" if all(results) else "FAIL"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
