from dataclasses import dataclass, field

import numpy as np

from model.codes import get_code

DEFAULT_PILOT = 0x034776C7
PILOT_LENGTH = 32
ROLLOFF = 0.35
PULSE_SPAN = 16           # symbols each side of a pulse's centre
SAMPLE_LIMIT = 2047


def pilot_symbols(pattern=DEFAULT_PILOT):
    bits = [(pattern >> (31 - position)) & 1 for position in range(PILOT_LENGTH)]
    return 1.0 - 2.0 * np.array(bits, dtype=float)


def raised_cosine(t, rolloff=ROLLOFF):
    """Transmit and matched filter together, t in symbols, 1 at t = 0."""
    t = np.asarray(t, dtype=float)
    edge = 1.0 / (2.0 * rolloff)
    near_edge = np.isclose(np.abs(t), edge)
    denominator = np.where(near_edge, 1.0, 1.0 - (2.0 * rolloff * t) ** 2)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t) / denominator
    return np.where(near_edge, np.pi / 4.0 * np.sinc(edge), pulse)


def root_raised_cosine(t, rolloff=ROLLOFF):
    t = np.asarray(t, dtype=float)
    pulse = np.empty_like(t)
    centre = np.isclose(t, 0.0)
    quarter = np.isclose(np.abs(t), 1.0 / (4.0 * rolloff))
    other = ~(centre | quarter)
    pulse[centre] = 1.0 - rolloff + 4.0 * rolloff / np.pi
    angle = np.pi / (4.0 * rolloff)
    pulse[quarter] = rolloff / np.sqrt(2.0) * (
        (1 + 2 / np.pi) * np.sin(angle) + (1 - 2 / np.pi) * np.cos(angle))
    u = t[other]
    pulse[other] = (np.sin(np.pi * u * (1 - rolloff)) + 4 * rolloff * u * np.cos(np.pi * u * (1 + rolloff))) / (
        np.pi * u * (1 - (4 * rolloff * u) ** 2))
    return pulse


@dataclass
class Frame:
    n: int
    information: np.ndarray
    codeword: np.ndarray
    first_symbol: int            # symbol index of the frame's first pilot symbol


@dataclass
class Uplink:
    """Symbol sequence of idle stretches and transfer frames."""

    pilot: int = DEFAULT_PILOT
    symbols: list = field(default_factory=list)
    frames: list = field(default_factory=list)

    def add_idle(self, count):
        self.symbols.extend([0.0] * count)

    def add_frame(self, n, rng, zero=False):
        code = get_code(n)
        information = rng.integers(0, 2, code.k).astype(np.uint8)
        if zero:
            information[:] = 0
        codeword = code.encode(information)
        self.frames.append(Frame(n, information, codeword, len(self.symbols)))
        self.symbols.extend(pilot_symbols(self.pilot))
        self.symbols.extend(1.0 - 2.0 * codeword.astype(float))


@dataclass
class ChannelSettings:
    ebn0_db: float = None        # None for no noise
    amplitude: float = 1000.0    # symbol-centre amplitude in LSB
    frequency: float = 0.0       # carrier offset, cycles per symbol
    phase_degrees: float = 0.0
    phase_steps: list = field(default_factory=list)    # (symbol, degrees) added from that symbol on
    timing: float = 0.0          # fractional delay of the symbols, in symbols
    clock_ppm: float = 0.0       # sample clock fast by this much
    rate: float = 0.5


def noise_sigma(settings):
    """Standard deviation of each of I and Q at the matched-filter output."""
    if settings.ebn0_db is None:
        return 0.0
    esn0 = 10.0 ** (settings.ebn0_db / 10.0) * settings.rate
    return settings.amplitude / np.sqrt(2.0 * esn0)


def matched_filter_noise(count, sigma, rng):
    """White noise through the root-raised-cosine filter, kept at two samples a symbol."""
    taps = root_raised_cosine(np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1) / 2.0)
    taps /= np.sqrt(np.sum(taps ** 2))
    length = count + len(taps) - 1
    white = rng.normal(0.0, sigma, length) + 1j * rng.normal(0.0, sigma, length)
    return np.convolve(white, taps, mode="valid")


def sample_times(symbol_count, settings):
    spacing = 0.5 / (1.0 + settings.clock_ppm * 1e-6)
    count = int(np.floor((symbol_count - 1) / spacing)) + 1
    return np.arange(count) * spacing


def render_signal(uplink, settings):
    """Noise-free matched-filter output at the sample times."""
    symbols = np.array(uplink.symbols, dtype=complex)
    times = sample_times(len(symbols), settings)

    signal = np.zeros(len(times), dtype=complex)
    nearest = np.round(times - settings.timing).astype(int)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = nearest + offset
        valid = (index >= 0) & (index < len(symbols))
        pulse = raised_cosine(times[valid] - settings.timing - index[valid])
        signal[valid] += symbols[index[valid]] * pulse
    signal *= settings.amplitude

    # The carrier is applied after the matched filter. At the offsets used here (well
    # below 1e-3 cycles a symbol) the difference is far below the noise.
    phase = 2.0 * np.pi * settings.frequency * times + np.radians(settings.phase_degrees)
    for symbol, degrees in settings.phase_steps:
        phase += np.where(times >= symbol, np.radians(degrees), 0.0)
    return signal * np.exp(1j * phase)


def render_noise(count, settings, rng):
    sigma = noise_sigma(settings)
    if sigma == 0:
        return np.zeros(count, dtype=complex)
    return matched_filter_noise(count, sigma, rng)


def render(uplink, settings, rng):
    """Complex matched-filter output at the sample times, before quantization."""
    signal = render_signal(uplink, settings)
    return signal + render_noise(len(signal), settings, rng)


def quantize(signal):
    """12-bit I and Q, rounded and saturated."""
    real = np.clip(np.round(signal.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    imaginary = np.clip(np.round(signal.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    return real, imaginary


def sample_words(real, imaginary):
    """smp_data words, I in [23:12] and Q in [11:0]."""
    return ((real & 0xFFF) << 12) | (imaginary & 0xFFF)


def ideal_symbols(real, imaginary, frame, scale=16):
    """Buffered symbols of one frame's codeword taken at the ideal symbol centres."""
    first = 2 * (frame.first_symbol + PILOT_LENGTH)
    centres = slice(first, first + 2 * frame.n, 2)
    return [(int(i_part) * scale, int(q_part) * scale)
            for i_part, q_part in zip(real[centres], imaginary[centres])]
