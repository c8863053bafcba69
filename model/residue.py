#!/usr/bin/env python3
"""Power that one subtraction removes from a lone burst, by start offset."""

import argparse
import dataclasses
import math

import numpy as np

import channel
import gen_cases
import sicd_model as model

CENTRE = 8000


def measure(start, amplitude, phase, pulse, seed, config):
    """Burst power and residue power over the burst's samples, and the tau of each segment."""
    generator = np.random.default_rng(seed)
    burst = channel.Burst(start, amplitude, math.radians(phase), 0.0, channel.random_bits(generator),
                          config.preamble, config.data_code, pulse)

    # same noise with and without the burst
    with_i, with_q = channel.render([burst], model.WINDOW, 3, np.random.default_rng(seed + 1))
    bare_i, bare_q = channel.render([], model.WINDOW, 3, np.random.default_rng(seed + 1))

    energy = model.correlate(with_i, with_q, config.preamble_chips())
    lag = model.rank(energy, config.threshold)[0][1]
    values_i = with_i.tolist()
    values_q = with_q.tolist()
    result = model.despread(values_i, values_q, lag, config)
    gains, _ = model.reestimate(values_i, values_q, lag, result.segment_tau, burst.bits, config)
    model.subtract(values_i, values_q, lag, result.segment_tau, gains, burst.bits, config)

    span = slice(int(math.floor(start)) - 2, int(math.ceil(start)) + model.BURST_SAMPLES + 2)
    signal = (with_i[span] - bare_i[span]) ** 2 + (with_q[span] - bare_q[span]) ** 2
    residue = ((np.array(values_i)[span] - bare_i[span]) ** 2
               + (np.array(values_q)[span] - bare_q[span]) ** 2)
    return float(signal.sum()), float(residue.sum()), result.segment_tau


def main():
    parser = argparse.ArgumentParser(description="Subtraction depth of the reference model")
    parser.add_argument("--bursts", type=int, default=8, help="bursts for each start offset")
    parser.add_argument("--amplitude", type=float, default=30)
    parser.add_argument("--pulse", choices=("triangle", "rect"), default="triangle")
    arguments = parser.parse_args()
    config = dataclasses.replace(gen_cases.BASE, threshold=14000)
    angles = np.random.default_rng(7).uniform(-100, 100, arguments.bursts)

    totals = [0.0, 0.0]
    for quarter in range(-2, 2):
        signal = residue = 0.0
        taus = set()
        for number in range(arguments.bursts):
            start = CENTRE + 37 * number + quarter / 4
            power, left, segment_tau = measure(start, arguments.amplitude, angles[number], arguments.pulse,
                                               100 * number + quarter + 2, config)
            signal += power
            residue += left
            taus.update(segment_tau)
        totals[0] += signal
        totals[1] += residue
        print(f"start {quarter / 4:+.2f} sample: tau {' '.join(str(t) for t in sorted(taus))}, "
              f"removed {10 * math.log10(signal / residue):.1f} dB")
    print(f"all offsets: removed {10 * math.log10(totals[0] / totals[1]):.1f} dB")


if __name__ == "__main__":
    main()
