import numpy as np

ROLL_OFF = 0.35
PULSE_SPAN = 12                   # symbols each side of a pulse centre


def raised_cosine(t):
    # t in symbols
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / safe
    return np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * ROLL_OFF)), value)


class Impairments:
    def __init__(self, amplitude=8000.0, phase=0.0, frequency=0.0, rate=0.0, offset=0.0, drift=0.0,
                 snr_db=None):
        self.amplitude = amplitude    # peak of one component of a pilot symbol, in LSB
        self.phase = phase            # cycles at time 0
        self.frequency = frequency    # cycles per symbol
        self.rate = rate              # cycles per symbol squared
        self.offset = offset          # samples, symbol instant of symbol 0 is at sample offset
        self.drift = drift            # samples per symbol
        self.snr_db = snr_db          # symbol power over complex noise power per sample

    def phase_at(self, symbol):
        return self.phase + self.frequency * symbol + 0.5 * self.rate * symbol * symbol

    def timing_at(self, symbol):
        return self.offset + self.drift * symbol


def pilot_symbol(pattern, index):
    return -1.0 if (pattern >> index) & 1 else 1.0


def symbols_of_burst(rng, symbols, period, half, pattern):
    # QPSK data with pilot blocks at every multiple of the period; components are +-1
    data = rng.choice([-1.0, 1.0], size=(symbols, 2))
    values = data[:, 0] + 1j * data[:, 1]
    pilot = np.zeros(symbols, dtype=bool)
    for start in range(0, symbols, period):
        for index in range(2 * half + 1):
            if start + index < symbols:
                values[start + index] = pilot_symbol(pattern, index) * (1 + 1j)
                pilot[start + index] = True
    return values, pilot


def samples_of_burst(rng, values, count, impairments):
    # Matched-filter output at two samples per symbol, quantised to 16 bits
    symbols = len(values)
    times = np.arange(count) / 2.0
    output = np.zeros(count, dtype=complex)
    for symbol in range(symbols):
        centre = symbol + impairments.timing_at(symbol) / 2.0
        near = np.abs(times - centre) <= PULSE_SPAN
        output[near] += values[symbol] * raised_cosine(times[near] - centre)
    output *= impairments.amplitude * np.exp(2j * np.pi * impairments.phase_at(times))
    if impairments.snr_db is not None:
        power = 2.0 * impairments.amplitude ** 2
        sigma = np.sqrt(power / 10 ** (impairments.snr_db / 10) / 2.0)
        output += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i = np.clip(np.round(output.real), -32768, 32767).astype(int)
    q = np.clip(np.round(output.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]
