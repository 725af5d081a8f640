"""Reference scenario: four carriers through a travelling-wave tube amplifier with memory."""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import nlic_model
import tables

SAMPLE_RATE = 16.625e6
OVERSAMPLING = 2
DRIVE_DB = -10.0
CN_DB = 24.0
JITTER = 0.03
COMPOSITE_RMS = 130.0
X_RMS = 5600.0


class Carrier:
    def __init__(self, modulation, baud, frequency, level_db, offset_hz, estimate_error_hz, phase, timing):
        self.modulation = modulation
        self.baud = baud
        self.frequency = frequency
        self.level_db = level_db
        self.offset_hz = offset_hz
        self.estimate_error_hz = estimate_error_hz
        self.phase = phase
        self.timing = timing

    @property
    def samples_per_symbol(self):
        return SAMPLE_RATE / self.baud


REFERENCE_CARRIERS = [
    Carrier(tables.MOD_QPSK, 1.5e6, -2.0e6, 0.0, 140.0, 12.0, 0.9, 0.37),
    Carrier(tables.MOD_8PSK, 1.0e6, 0.3e6, -1.5, -95.0, -8.0, -2.3, 0.81),
    Carrier(tables.MOD_16APSK, 0.5e6, 1.6e6, -3.5, 60.0, 5.0, 2.0, 0.12),
    Carrier(tables.MOD_32APSK, 0.25e6, -0.6e6, -5.0, -180.0, -15.0, -0.4, 0.55),
]


class Amplifier:
    """Wiener-Hammerstein tube model at the oversampled rate: filter, Saleh AM/AM and AM/PM, filter."""

    def __init__(self, drive_db=DRIVE_DB):
        self.input_filter = np.array([1.0, 0.10 - 0.06j, -0.03 + 0.02j])
        self.output_filter = np.array([1.0, -0.07 + 0.05j, 0.025j])
        self.alpha_amplitude = 2.0
        self.beta_amplitude = 1.0
        self.alpha_phase = 0.5
        self.beta_phase = 1.0
        self.drive_db = drive_db

    def __call__(self, signal):
        driven = np.convolve(signal, self.input_filter)[:len(signal)]
        radius = np.abs(driven)
        gain = self.alpha_amplitude / (1 + self.beta_amplitude * radius ** 2)
        rotation = self.alpha_phase * radius ** 2 / (1 + self.beta_phase * radius ** 2)
        compressed = driven * gain * np.exp(1j * rotation)
        return np.convolve(compressed, self.output_filter)[:len(signal)]


def rrc_pulse(t, beta=tables.ROLL_OFF):
    # We cut the transmit pulse at eight symbols, as the block's table is cut, so that the figures
    # show the block's arithmetic and not a pulse mismatch.
    t = np.asarray(t, float)
    result = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * beta)) < 1e-9
    other = ~(centre | edge)
    v = t[other]
    result[other] = (np.sin(np.pi * v * (1 - beta)) + 4 * beta * v * np.cos(np.pi * v * (1 + beta))) / (
        np.pi * v * (1 - (4 * beta * v) ** 2))
    result[centre] = tables.rrc_pulse(0.0)
    result[edge] = tables.rrc_pulse(1 / (4 * beta))
    result[np.abs(t) > 4] = 0.0
    return result


def lowpass(taps, cutoff):
    k = np.arange(taps) - (taps - 1) / 2
    window = 0.42 - 0.5 * np.cos(2 * np.pi * np.arange(taps) / (taps - 1)) + 0.08 * np.cos(
        4 * np.pi * np.arange(taps) / (taps - 1))
    response = 2 * cutoff * np.sinc(2 * cutoff * k) * window
    return response / response.sum()


class Scenario:
    """Signals of one run, from block sample `first` (negative, for the fill frames) up to `length`."""

    def __init__(self, carriers, length, seed, first=-1100, drive_db=DRIVE_DB, cn_db=CN_DB,
                 jitter=JITTER, composite_rms=COMPOSITE_RMS, x_rms=X_RMS):
        self.carriers = carriers
        self.length = length
        self.first = first
        self.random = np.random.default_rng(seed)
        self.amplifier = Amplifier(drive_db)
        self.cn_db = cn_db
        self.jitter = jitter
        self.composite_rms = composite_rms
        self.x_rms = x_rms
        self.symbols = []
        self.centres = []
        self.build()

    def build(self):
        rate = OVERSAMPLING
        guard = 64
        start = self.first - guard
        count = (self.length - self.first + 2 * guard) * rate
        times = start + np.arange(count) / rate
        composite = np.zeros(count, complex)
        powers = [10 ** (carrier.level_db / 10) for carrier in self.carriers]
        scale = math.sqrt(10 ** (self.amplifier.drive_db / 10) / sum(powers))

        for carrier, power in zip(self.carriers, powers):
            points = np.array(tables.unit_constellation(carrier.modulation))
            energy = np.mean(np.abs(points) ** 2)
            period = carrier.samples_per_symbol
            first_symbol = math.floor((start - carrier.timing * period) / period) - 5
            last_symbol = math.ceil((times[-1] - carrier.timing * period) / period) + 5
            indices = np.arange(first_symbol, last_symbol + 1)
            centres = (indices + carrier.timing) * period
            symbols = self.random.integers(0, len(points), len(indices))
            baseband = np.zeros(count, complex)
            span = 4 * period
            for centre, symbol in zip(centres, symbols):
                low = max(0, int(math.ceil((centre - span - start) * rate)))
                high = min(count, int(math.floor((centre + span - start) * rate)) + 1)
                if low >= high:
                    continue
                offsets = (times[low:high] - centre) / period
                baseband[low:high] += points[symbol] * rrc_pulse(offsets)
            baseband /= math.sqrt(energy)
            frequency = (carrier.frequency + carrier.offset_hz) / SAMPLE_RATE
            carrier_wave = np.exp(1j * (2 * np.pi * frequency * times + carrier.phase))
            composite += scale * math.sqrt(power) * baseband * carrier_wave
            self.symbols.append(symbols)
            self.centres.append(centres)

        # Tube, front-end filter and decimation
        output = self.amplifier(composite)
        front = lowpass(63, 0.46 / rate)
        delay = (len(front) - 1) // 2
        filtered = np.convolve(output, front)[delay:delay + count]
        filtered_input = np.convolve(composite, front)[delay:delay + count]
        keep = slice(guard * rate, (guard + self.length - self.first) * rate, rate)
        self.output = filtered[keep]
        self.input = filtered_input[keep]

        # Receiver gain, noise and quantization
        gain = self.composite_rms / np.sqrt(np.mean(np.abs(self.output) ** 2))
        noise_rms = self.composite_rms * 10 ** (-self.cn_db / 20)
        noise = noise_rms / math.sqrt(2) * (self.random.standard_normal(len(self.output))
                                            + 1j * self.random.standard_normal(len(self.output)))
        self.gain = gain
        self.noise = noise
        self.received = gain * self.output + noise
        self.comp_i = np.clip(np.round(self.received.real), -2048, 2047).astype(int)
        self.comp_q = np.clip(np.round(self.received.imag), -2048, 2047).astype(int)

    def composite(self):
        """Composite from demodulator sample 0 on, marked on every 2048th sample."""
        offset = -self.first
        return [(1 if (n % 2048) == 0 else 0, int(self.comp_i[n + offset]), int(self.comp_q[n + offset]))
                for n in range(self.length)]

    def decisions(self, carrier_index, from_sample, to_sample):
        """Decisions of the symbols whose centres lie in [from_sample, to_sample), with timing jitter."""
        centres = self.centres[carrier_index]
        symbols = self.symbols[carrier_index]
        chosen = (centres >= from_sample) & (centres < to_sample)
        jitter = self.random.normal(0.0, self.jitter, chosen.sum())
        phases = np.round(64 * (centres[chosen] + jitter)).astype(int) % (1 << 17)
        return [(int(symbol), int(phase)) for symbol, phase in zip(symbols[chosen], phases)]

    def decision_centres(self, carrier_index, from_sample, to_sample):
        centres = self.centres[carrier_index]
        return centres[(centres >= from_sample) & (centres < to_sample)]

    def registers(self, delay=600, control=0x1FF, step=0x0CA8, loop=0x1810):
        """Register writes as software would make them from the first pass's estimates."""
        powers = [10 ** (carrier.level_db / 10) for carrier in self.carriers]
        total = sum(powers)
        writes = []
        for c, carrier in enumerate(self.carriers):
            base = nlic_model.ADDRESS_CARRIER + 16 * c
            frequency = (carrier.frequency + carrier.offset_hz + carrier.estimate_error_hz) / SAMPLE_RATE
            freq = round(frequency * (1 << 32)) % (1 << 32)
            rate = round(carrier.baud / SAMPLE_RATE * (1 << 16))
            period = round(64 * SAMPLE_RATE / carrier.baud)
            points = [complex(*point) for point in tables.CONSTELLATIONS[carrier.modulation]]
            point_rms = math.sqrt(sum(abs(p) ** 2 for p in points) / len(points))
            shaped_rms = point_rms * tables.SHAPE_PEAK / (512 * tables.rrc_pulse(0))
            target = self.x_rms * math.sqrt(powers[c] / total)
            amp = min(4095, round(2048 * target / shaped_rms))
            writes += [(base, freq), (base + 4, rate), (base + 8, period),
                       (base + 12, amp | carrier.modulation << 12)]
        writes.append((nlic_model.ADDRESS_STEP, step))
        writes.append((nlic_model.ADDRESS_LOOP, loop))
        writes.append((nlic_model.ADDRESS_DELAY, delay))
        writes.append((nlic_model.ADDRESS_CONTROL, control))
        return writes


# Cancellation measurement

METHOD = """Method. We take the tube's output before the receiver noise and quantization, at the
composite's scale, and the cleaned stream less that same noise. Each is fitted by least
squares to memory-polynomial bases of the tube's input at lags -2 to 4, first with order 1
only, then orders 1 and 3, then orders 1, 3 and 5. The third-order power is what the
order-3 terms add to the linear fit, the fifth-order power is what the order-5 terms add to
that, and "all" is everything outside the linear fit. Powers are in dB relative to the
linear fit. The cleaned stream keeps the composite's 12-bit quantization, which lands
almost wholly in "all"."""

def memory_basis(signal, orders, lags):
    columns = []
    for order in orders:
        term = signal * np.abs(signal) ** (order - 1)
        for lag in lags:
            columns.append(np.roll(term, lag))
    return np.stack(columns, axis=1)


def projection_powers(target, reference, lags=range(-2, 5)):
    """Powers of the linear part, the orthogonal third- and fifth-order parts, and the rest."""
    fits = []
    for orders in ((1,), (1, 3), (1, 3, 5)):
        basis = memory_basis(reference, orders, lags)
        solution, *_ = np.linalg.lstsq(basis, target, rcond=None)
        fits.append(basis @ solution)
    power = lambda v: float(np.mean(np.abs(v) ** 2))
    return {"linear": power(fits[0]), "third": power(fits[1] - fits[0]), "fifth": power(fits[2] - fits[1]),
            "rest": power(target - fits[2]), "distortion": power(target - fits[0])}


def cancellation(scenario, clean, window):
    """Compare the composite and the cleaned stream, both without the added noise, over `window` samples."""
    offset = -scenario.first
    begin, end = window
    reference = scenario.input[begin + offset:end + offset]
    before = scenario.gain * scenario.output[begin + offset:end + offset]
    cleaned = np.array([complex(i, q) for i, q in clean[begin:end]])
    after = cleaned - scenario.noise[begin + offset:end + offset]
    margin = slice(8, -8)
    return (projection_powers(before[margin], reference[margin]),
            projection_powers(after[margin], reference[margin]))


def db(value):
    return 10 * math.log10(value) if value > 0 else float("-inf")


def report(before, after):
    lines = ["order  before (dBc)  after (dBc)  cancellation (dB)"]
    for key, name in (("third", "3"), ("fifth", "5"), ("distortion", "all")):
        b = db(before[key] / before["linear"])
        a = db(after[key] / after["linear"])
        lines.append(f"{name:<5}  {b:12.1f}  {a:11.1f}  {b - a:17.1f}")
    return "\n".join(lines)


def reference_scenario(length, seed=2027):
    return Scenario(REFERENCE_CARRIERS, length, seed)


# STEP of each release: MU_1 = 4, MU_3 = MU_5 = 0, and in 1.1 BOOST_3 = 4 and BOOST_5 = 10
REFERENCE_STEPS = {"1.0": 0x004, "1.1": 0xA4004}
REFERENCE_STEP = REFERENCE_STEPS["1.0"]
REFERENCE_LOOP = 0x0E00
REFERENCE_DELAY = 600


def run_reference(length, seed=2027, delay=REFERENCE_DELAY, step=REFERENCE_STEP, loop=REFERENCE_LOOP,
                  measure=50000, taps=2, preload=(), control=0x1FF, observer=None, release="1.1"):
    """Run the block on the reference scenario until `length` cleaned samples and measure the last `measure`."""
    frames = length + delay + 6
    scenario = reference_scenario(frames, seed)
    decisions = [scenario.decisions(c, -delay + 1, frames) for c in range(4)]
    block = nlic_model.Block(taps, release=release)
    block.observer = observer
    config = scenario.registers(delay=delay, step=step, loop=loop, control=control) + list(preload)
    clean = block.run(scenario.composite(), decisions, config, [], [])
    before, after = cancellation(scenario, clean, (length - measure, length))
    return block, before, after


def offline_coefficients(seed=2027, length=100000, settle=30000, taps=2):
    """Least-squares kernel on the block's own basis, from a run with tracking on and adaptation off."""
    rows = []
    targets = []

    def collect(segment, n, d, phi, *rest):
        if n >= settle:
            rows.append([complex(*phi[m][order]) for m in range(taps) for order in range(3)])
            targets.append(complex(16 * d[0], 16 * d[1]))

    run_reference(length, seed, control=0x0FF, measure=1000, taps=taps, observer=collect)
    solution, *_ = np.linalg.lstsq(np.array(rows), np.array(targets), rcond=None)
    writes = []
    for index, value in enumerate(solution):
        tap, order = divmod(index, 3)
        address = nlic_model.ADDRESS_COEF + 32 * tap + 8 * order
        for part, offset in ((value.real, 0), (value.imag, 4)):
            writes.append((address + offset, nlic_model.sat(round(part * 32768), 18) & 0xFFFFFFFF))
    return writes


def describe(release="1.0"):
    names = {tables.MOD_QPSK: "QPSK", tables.MOD_8PSK: "8PSK", tables.MOD_16APSK: "16APSK", tables.MOD_32APSK: "32APSK"}
    lines = ["Reference scenario. Carriers (symbol rate, centre, level, frequency offset, error of the",
             "offset written to FREQ, phase at sample 0):"]
    for c, carrier in enumerate(REFERENCE_CARRIERS):
        lines.append(f"  {c}  {names[carrier.modulation]:<6} {carrier.baud / 1e6:4.2f} Mbaud  "
                     f"{carrier.frequency / 1e6:+5.2f} MHz  {carrier.level_db:+5.1f} dB  "
                     f"{carrier.offset_hz:+6.1f} Hz  {carrier.estimate_error_hz:+5.1f} Hz  {carrier.phase:+4.1f} rad")
    lines += [f"Tube input {-DRIVE_DB:.0f} dB below single-carrier saturation (Saleh, AM/AM 2.0 and 1.0, AM/PM",
              "0.5 and 1.0, three-tap filters before and after, simulated at twice the sample rate and",
              f"filtered to the band), noise {CN_DB:.0f} dB below the composite over the band, composite",
              f"at {COMPOSITE_RMS:.0f} rms of 2048, x at {X_RMS:.0f} rms of 32768, decision timing jitter "
              f"{JITTER} sample rms.",
              f"DELAY {REFERENCE_DELAY}, STEP 0x{REFERENCE_STEPS[release]:04X}, LOOP 0x{REFERENCE_LOOP:04X}, "
              "CONTROL 0x1FF."]
    return "\n".join(lines)


def cancellation_report(length=300000, measure=100000, seed=2027, taps=2, release="1.0", step=None):
    step = REFERENCE_STEPS[release] if step is None else step
    adaptive, before, after = run_reference(length, seed, measure=measure, taps=taps, step=step, release=release)
    lines = [f"Adapted from the reset coefficients, {length} cleaned samples, measured over the last {measure}",
             report(before, after), ""]
    preload = offline_coefficients(seed, taps=taps)
    fitted, before, after = run_reference(length, seed, measure=measure, preload=preload, taps=taps, step=step,
                                          release=release)
    lines += [f"Kernel preloaded with an offline least-squares fit, then adapted, same run length",
              report(before, after), ""]
    if release != "1.0":
        tracked, before, after = run_reference(length, seed, measure=measure, preload=preload, taps=taps,
                                               step=REFERENCE_STEPS["1.0"], release=release)
        lines += [f"Kernel preloaded as above, then adapted with STEP 0x{REFERENCE_STEPS['1.0']:04X} "
                  "(no boost), same run length",
                  report(before, after), ""]
    lines += [f"Coefficients at the end, re and im per order 1, 3, 5 and tap 0 to {taps - 1}:",
              f"  adapted   {adaptive.registers.coef}",
              f"  preloaded {fitted.registers.coef}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run the reference scenario and report the cancellation")
    parser.add_argument("--length", type=int, default=300000, help="cleaned samples to produce")
    parser.add_argument("--measure", type=int, default=100000, help="samples at the end to measure over")
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--taps", type=int, default=3, help="MEMORY_TAPS")
    parser.add_argument("--release", default="1.1", choices=nlic_model.RELEASES, help="release of the block")
    parser.add_argument("--step", type=lambda text: int(text, 0), help="STEP, in place of the release's own")
    arguments = parser.parse_args()
    print(cancellation_report(arguments.length, arguments.measure, arguments.seed, arguments.taps, arguments.release,
                              arguments.step))


if __name__ == "__main__":
    main()
