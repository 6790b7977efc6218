import math
import sys

import numpy as np

import channel
import replay
import waveform

SYMBOL_RATE = 29.4e6
TRIALS = 24


def errors(soft, values, pilot):
    soft = np.array([complex(i, q) for i, q in soft])
    wrong = (np.sign(soft.real) != np.sign(values.real)) | (np.sign(soft.imag) != np.sign(values.imag))
    return int(np.sum(wrong & ~pilot))


def run(rng, symbols, period, impairments_of, writes=()):
    registers = channel.reset_registers()
    channel.write_register(registers, channel.ADDRESSES["pilot_period"], period)
    for address, data in writes:
        channel.write_register(registers, address, data)
    context = channel.context_of(registers)
    half, pattern = context["pilot_half"], context["pilot_pattern"]
    phase_errors, timing_errors, decisions, genie_decisions, data_symbols = [], [], 0, 0, 0
    for _ in range(TRIALS):
        impairments = impairments_of(rng)
        values, pilot = waveform.symbols_of_burst(rng, symbols, period, half, pattern)
        samples = waveform.samples_of_burst(rng, values, 2 * symbols, impairments)
        marks = [bool(pilot[index // 2]) for index in range(2 * symbols)]
        soft, _, points = channel.demodulate(samples, marks, context)

        index = np.arange(symbols)
        true_timing = impairments.timing_at(index)
        true_phase = impairments.phase_at(index + true_timing / 2)
        phase = np.array([point[0] for point in points]) / 2.0 ** 32
        timing = np.array([point[1] for point in points]) / 2.0 ** 29
        phase_errors.append((phase - true_phase + 0.5) % 1 - 0.5)
        timing_errors.append(timing - true_timing)

        # The same replay arithmetic at the true phase and timing gives the reference error rate
        genie = [replay.soft_symbol(samples, symbol, int(round(true_phase[symbol] * 2.0 ** 32)) % (1 << 32),
                                    int(round(true_timing[symbol] * 2.0 ** 29)), context["out_shift"])
                 for symbol in range(symbols)]
        decisions += errors(soft, values, pilot)
        genie_decisions += errors(genie, values, pilot)
        data_symbols += int(np.sum(~pilot))
    phase_errors = np.concatenate(phase_errors)
    timing_errors = np.concatenate(timing_errors)
    return {
        "phase_rms": math.sqrt(np.mean(phase_errors ** 2)),
        "phase_mean": float(np.mean(phase_errors)),
        "timing_rms": math.sqrt(np.mean(timing_errors ** 2)),
        "timing_mean": float(np.mean(timing_errors)),
        "ser": decisions / data_symbols,
        "genie": genie_decisions / data_symbols,
        "symbols": data_symbols,
    }


def draw(snr_db, period, frequency, rate, offset, drift):
    # frequency in cycles per period, rate in cycles per period squared, drift in samples per period
    def impairments_of(rng):
        return waveform.Impairments(
            amplitude=8000.0, phase=float(rng.uniform(0, 1)), frequency=frequency / period,
            rate=rate / period ** 2, offset=offset, drift=drift / period, snr_db=snr_db)
    return impairments_of


def line(label, result):
    print("%-34s %8.4f %8.2f %8.4f %8.4f %9.2e %9.2e" % (
        label, result["phase_rms"], result["phase_rms"] * 360, result["timing_rms"], result["timing_mean"],
        result["ser"], result["genie"]))


def main():
    rng = np.random.default_rng(2024)
    print("%d bursts of 1,024 symbols a row, roll-off %.2f, default registers unless stated" % (
        TRIALS, waveform.ROLL_OFF))
    print("%-34s %8s %8s %8s %8s %9s %9s" % ("condition", "ph cyc", "ph deg", "tau rms", "tau bias",
                                           "SER", "genie SER"))

    # Nominal impairments at two pilot periods and three SNRs
    for period in (64, 32):
        for snr_db in (6, 8, 10):
            result = run(rng, 1024, period, draw(snr_db, period, 0.02 * period / 64, 0.0002 * (period / 64) ** 2,
                                                 0.2, 0.005 * period / 64))
            line("P=%d SNR %d dB nominal" % (period, snr_db), result)

    # Larger frequency and Doppler rate
    result = run(rng, 1024, 64, draw(10, 64, 0.1, 0.002, 0.2, 0.005))
    line("P=64 10 dB freq 0.1, rate 0.002", result)

    # Timing offset range, no drift
    for offset in (0.0, 0.2, 0.3, 0.4, 0.5, 0.6, 0.8):
        result = run(rng, 1024, 64, draw(10, 64, 0.02, 0.0, offset, 0.0))
        line("P=64 10 dB offset %.1f" % offset, result)

    # Drift up to the format limit of 1/8 sample per period
    for drift in (0.02, 0.06, 0.1):
        result = run(rng, 1024, 64, draw(10, 64, 0.02, 0.0, -0.3, drift))
        line("P=64 10 dB offset -0.3 drift %.2f" % drift, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
