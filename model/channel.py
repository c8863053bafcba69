"""Spread-ALOHA bursts on the return link, as 8-bit samples."""

import dataclasses

import numpy as np

import sicd_model as model


@dataclasses.dataclass
class Burst:
    start: float
    amplitude: float
    phase: float = 0.0
    frequency: float = 0.0
    bits: list = None
    preamble: int = 0
    data_code: int = 0
    pulse: str = "triangle"
    note: str = ""

    @property
    def end(self):
        return self.start + model.BURST_SAMPLES

    def chip_values(self):
        """Complex chip values c * D of the whole burst."""
        preamble = np.array(model.chips_of(self.preamble, model.PREAMBLE_CHIPS), float)
        data = np.array(model.chips_of(self.data_code, model.SYMBOL_CHIPS), float)
        bits = np.array(self.bits).reshape(model.DATA_SYMBOLS, 2)
        symbols = (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
        values = np.empty(model.CHIPS, complex)
        values[:model.PREAMBLE_CHIPS] = preamble * (1 + 1j)
        values[model.PREAMBLE_CHIPS:] = (symbols[:, None] * data[None, :]).ravel()
        return values


def random_bits(generator):
    return [int(b) for b in generator.integers(0, 2, 2 * model.DATA_SYMBOLS)]


def render(bursts, length, noise, generator, quiet=()):
    """Samples 0 to length - 1 as 8-bit I and Q arrays.

    Chip k of a burst peaks at sample start + 2k. The triangle pulse joins
    neighbouring chip peaks linearly, and the rectangular pulse holds chip k
    over samples start + 2k to start + 2k + 2.
    """
    signal = np.zeros(length, complex)
    for burst in bursts:
        values = burst.chip_values()
        first = max(int(np.floor(burst.start)) - 2, 0)
        last = min(int(np.ceil(burst.start)) + model.BURST_SAMPLES + 2, length)
        times = np.arange(first, last, dtype=float)
        position = (times - burst.start) / 2
        index = np.floor(position).astype(int)
        if burst.pulse == "rect":
            inside = (index >= 0) & (index < model.CHIPS)
            wave = np.where(inside, values[np.clip(index, 0, model.CHIPS - 1)], 0)
        else:
            fraction = position - index
            here = np.where((index >= 0) & (index < model.CHIPS), values[np.clip(index, 0, model.CHIPS - 1)], 0)
            after = np.where((index + 1 >= 0) & (index + 1 < model.CHIPS),
                             values[np.clip(index + 1, 0, model.CHIPS - 1)], 0)
            wave = (1 - fraction) * here + fraction * after
        rotation = np.exp(1j * (burst.phase + 2 * np.pi * burst.frequency * (times - burst.start)))
        signal[first:last] += burst.amplitude * wave * rotation

    sigma = np.full(length, float(noise))
    for first, last in quiet:
        sigma[first:last] = 0
    signal += sigma * (generator.standard_normal(length) + 1j * generator.standard_normal(length))

    samples_i = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    samples_q = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return samples_i, samples_q


def sample_beats(samples_i, samples_q, first, last):
    """Sample beats of samples first to last - 1, four to a beat, oldest in bits 15:0."""
    beats = []
    for start in range(first, last, 4):
        word = 0
        for lane in range(4):
            word |= (int(samples_i[start + lane]) & 0xFF | (int(samples_q[start + lane]) & 0xFF) << 8) << (16 * lane)
        beats.append(word)
    return beats
