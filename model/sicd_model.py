#!/usr/bin/env python3
"""Bit-exact reference model of Huesca-SICD."""

import argparse
import collections
import dataclasses
import math
import os
import sys

import numpy as np

# window geometry
WINDOW = 16384
ADVANCE = 5464
SEARCH_FIRST = 5470
SEARCH_LAST = 11258
ACCEPT_FIRST = 5472
ACCEPT_LAST = 11256
SUPPRESS = 2
PEAKS = 8

# burst format
PREAMBLE_CHIPS = 512
SYMBOL_CHIPS = 16
PREAMBLE_SYMBOLS = 32
DATA_SYMBOLS = 128
SYMBOLS = PREAMBLE_SYMBOLS + DATA_SYMBOLS
CHIPS = SYMBOLS * SYMBOL_CHIPS
BURST_SAMPLES = 2 * CHIPS
SEGMENTS = 5
SEGMENT_SYMBOLS = 32
SOFT_WORDS = 32
RENC_WORDS = 8

# stream entry kinds
SAMPLE, CONFIG, WAIT, PACE, RESET, HOLD = range(6)

# hold entry: window in bits 15:0, and with HOLD_SOFT the iteration in bits
# 19:16 whose first soft packet is held instead of the status packet
HOLD_SOFT = 1 << 20

# status beat 1 bits of a case file: the testbench checks the window's
# dropped or configuration-error count by its own rule, not against the file
OPEN_DROPPED = 1 << 62
OPEN_CONFIG = 1 << 63

# decoder answer actions
ANSWER, SILENT, SHORT, TWICE, UNKNOWN_FIRST, LATE = range(6)

saturations = collections.Counter()


# arithmetic

def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def limit(x, low, high, name):
    if x > high:
        saturations[name] += 1
        return high
    if x < low:
        saturations[name] += 1
        return low
    return x


def sat(x, bits, name):
    return limit(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1, name)


def sgn(x):
    return 1 if x >= 0 else -1


def sine_table():
    table = []
    for i in range(1024):
        value = 511 * math.sin(2 * math.pi * i / 1024) + 0.5
        # An entry this close to a rounding edge could come out differently
        # from another table generator, so refuse it rather than guess.
        fraction = value - math.floor(value)
        assert 1e-9 < fraction < 1 - 1e-9
        table.append(math.floor(value))
    return table


SINE = sine_table()


def chips_of(code, count):
    return [1 - 2 * ((code >> i) & 1) for i in range(count)]


# configuration

@dataclasses.dataclass
class Config:
    preamble: int = 0
    data_code: int = 0
    threshold: int = 0xFFFFF
    carrier_kp: int = 0
    carrier_kf: int = 0
    timing_kt: int = 0
    soft_scale: int = 0
    iteration_limit: int = 1
    decoder_timeout: int = 0xFFFFF

    def beats(self):
        words = [(self.preamble >> (64 * b)) & (2**64 - 1) for b in range(8)]
        words.append(self.data_code & 0xFFFF
                     | (self.threshold & 0xFFFFF) << 16
                     | (self.carrier_kp & 15) << 36
                     | (self.carrier_kf & 15) << 40
                     | (self.timing_kt & 15) << 44
                     | (self.soft_scale & 255) << 48
                     | (self.iteration_limit & 15) << 56)
        words.append(self.decoder_timeout & 0xFFFFF)
        return words

    @classmethod
    def from_beats(cls, words):
        preamble = 0
        for b in range(8):
            preamble |= words[b] << (64 * b)
        fields = words[8]
        return cls(preamble=preamble,
                   data_code=fields & 0xFFFF,
                   threshold=(fields >> 16) & 0xFFFFF,
                   carrier_kp=(fields >> 36) & 15,
                   carrier_kf=(fields >> 40) & 15,
                   timing_kt=(fields >> 44) & 15,
                   soft_scale=(fields >> 48) & 255,
                   iteration_limit=(fields >> 56) & 15,
                   decoder_timeout=words[9] & 0xFFFFF)

    def preamble_chips(self):
        return chips_of(self.preamble, PREAMBLE_CHIPS)

    def data_chips(self):
        return chips_of(self.data_code, SYMBOL_CHIPS)

    def chip_values(self):
        data = self.data_chips()
        return self.preamble_chips() + data * DATA_SYMBOLS


class ConfigPort:
    """Shadow set, complete flag and length check of the configuration packets."""

    def __init__(self):
        self.shadow = Config().beats()
        self.complete = False
        self.beat = 0
        self.open = False
        self.counted = False
        self.errors = 0

    def take(self, data, last):
        if not self.open:
            self.open = True
            self.beat = 0
            self.counted = False
            self.complete = False
        if self.beat < 10:
            self.shadow[self.beat] = data
        elif not self.counted:
            self.counted = True
            self.errors += 1
        if last:
            if self.beat == 9:
                self.complete = True
            elif self.beat < 9:
                self.errors += 1
            self.open = False
        self.beat += 1


# search

def correlate(window_i, window_q, preamble):
    """Energies of the searched lags, indexed by lag - SEARCH_FIRST."""
    count = SEARCH_LAST - SEARCH_FIRST + 1
    energy = np.zeros(count, np.int64)
    for g in range(8):
        sum_i = np.zeros(count, np.int64)
        sum_q = np.zeros(count, np.int64)
        for i in range(64 * g, 64 * g + 64):
            start = SEARCH_FIRST + 2 * i
            if preamble[i] > 0:
                sum_i += window_i[start:start + count]
                sum_q += window_q[start:start + count]
            else:
                sum_i -= window_i[start:start + count]
                sum_q -= window_q[start:start + count]
        for coherent in (sum_i, sum_q):
            square = (coherent * coherent + 512) >> 10
            saturations["correlator square"] += int(np.count_nonzero(square > 65535))
            energy += np.minimum(square, 65535)
    return energy


def segment_sums(window_i, window_q, lag, preamble):
    """Coherent sums and narrowed squares of one lag, for the debug dump."""
    rows = []
    for g in range(8):
        sum_i = sum(preamble[i] * int(window_i[lag + 2 * i]) for i in range(64 * g, 64 * g + 64))
        sum_q = sum(preamble[i] * int(window_q[lag + 2 * i]) for i in range(64 * g, 64 * g + 64))
        rows.append((sum_i, sum_q, min(rnd(sum_i * sum_i, 10), 65535), min(rnd(sum_q * sum_q, 10), 65535)))
    return rows


def stronger(a, b):
    return a[0] > b[0] or (a[0] == b[0] and a[1] < b[1])


def rank(energy, threshold, listed=()):
    """Peaks (energy, lag) of the accepted range, at most eight, strongest first."""
    peaks = []
    for lag in range(ACCEPT_FIRST, ACCEPT_LAST + 1):
        candidate = (int(energy[lag - SEARCH_FIRST]), lag)
        if candidate[0] < threshold:
            continue
        neighbours = [(int(energy[other - SEARCH_FIRST]), other)
                      for other in range(lag - SUPPRESS, lag + SUPPRESS + 1) if other != lag]
        if not all(stronger(candidate, neighbour) for neighbour in neighbours):
            continue
        if any(abs(lag - other) <= SUPPRESS for other in listed):
            continue
        peaks.append(candidate)
    return sorted(peaks, key=lambda peak: (-peak[0], peak[1]))[:PEAKS]


def rank_self_test():
    """Rank three small energy profiles with known answers and return the failures."""
    failures = []
    energy = np.zeros(SEARCH_LAST - SEARCH_FIRST + 1, np.int64)

    def place(lag, value):
        energy[lag - SEARCH_FIRST] = value

    # a weak burst at 9,000 against a cluster at 5,999 to 6,002
    for lag, value in ((5999, 12), (6000, 60), (6001, 100), (6002, 61), (9000, 11)):
        place(lag, value)
    for number in range(6):
        place(7000 + 100 * number, 20 + number)
    expected = [(100, 6001)] + [(25 - number, 7500 - 100 * number) for number in range(6)] + [(11, 9000)]
    result = rank(energy, 10)
    if result != expected:
        failures.append(f"cluster: expected {expected}, got {result}")

    # eight listed residues and a weak new burst
    energy[:] = 0
    residues = [5600 + 400 * number for number in range(8)]
    for number, lag in enumerate(residues):
        place(lag + 1, 500 + number)
    place(10000, 40)
    result = rank(energy, 10, [lag + (number % 3) for number, lag in enumerate(residues)])
    if result != [(40, 10000)]:
        failures.append(f"listed: expected [(40, 10000)], got {result}")

    # equal neighbours give the lower lag
    energy[:] = 0
    place(8600, 90)
    place(8601, 90)
    result = rank(energy, 10)
    if result != [(90, 8600)]:
        failures.append(f"equal pair: expected [(90, 8600)], got {result}")
    return failures


# despread and tracking

def interpolate(window, x):
    n = x >> 2
    f = x & 3
    return ((4 - f) * window[n] + f * window[n + 1] + 2) >> 2


@dataclasses.dataclass
class Symbol:
    tau: int
    theta: int
    phase: int
    frequency: int
    accumulator: int
    on_time: tuple
    early: tuple
    late: tuple
    derotated: tuple
    decision: tuple
    carrier_error: int
    timing_error: int
    soft: tuple


@dataclasses.dataclass
class Despread:
    lag: int
    soft: list
    segment_tau: list
    symbols: list


def despread_symbol(window_i, window_q, lag, chips, m, tau):
    on_i = on_q = early_i = early_q = late_i = late_q = 0
    for j in range(SYMBOL_CHIPS):
        k = SYMBOL_CHIPS * m + j
        c = chips[k]
        x = 4 * lag + 8 * k + tau
        on_i += c * interpolate(window_i, x)
        on_q += c * interpolate(window_q, x)
        early_i += c * interpolate(window_i, x - 4)
        early_q += c * interpolate(window_q, x - 4)
        late_i += c * interpolate(window_i, x + 4)
        late_q += c * interpolate(window_q, x + 4)
    return (on_i, on_q), (early_i, early_q), (late_i, late_q)


ARCTANGENTS = (8192, 4836, 2555, 1297, 651, 326, 163, 81)


def acquire_phase(first, second):
    """Carrier phase of preamble symbols 0 and 1, in 1/65,536 of a turn."""
    total_i = first[0] + second[0]
    total_q = first[1] + second[1]

    # remove the known symbol (+1, +1)
    a = total_i + total_q
    b = total_q - total_i

    # vectoring CORDIC, quadrant first
    z = 0
    if a < 0:
        a, b, z = -a, -b, 32768
    for i, step in enumerate(ARCTANGENTS):
        if b >= 0:
            a, b, z = a + (b >> i), b - (a >> i), z + step
        else:
            a, b, z = a - (b >> i), b + (a >> i), z - step
    return z & 0xFFFF


def despread(window_i, window_q, lag, config):
    chips = config.chip_values()
    phase = frequency = accumulator = 0
    carrier_errors = []
    timing_errors = []
    symbols = []
    soft = []
    for m in range(SYMBOLS):

        # timing correction of symbol m - 3
        if m >= 3:
            accumulator = limit(accumulator - rnd(timing_errors[m - 3], config.timing_kt), -1024, 1023,
                                "timing accumulator")

        # acquired phase, then carrier corrections of symbol m - 3
        if m == 4:
            phase = acquire_phase(symbols[0].on_time, symbols[1].on_time)
        if m >= 7:
            frequency = sat(frequency + rnd(carrier_errors[m - 3], config.carrier_kf), 16, "nco frequency")
            phase = (phase + frequency + rnd(carrier_errors[m - 3], config.carrier_kp)) & 0xFFFF
        tau = accumulator >> 8
        theta = phase >> 6

        s, early, late = despread_symbol(window_i, window_q, lag, chips, m, tau)

        # de-rotation
        cosine = SINE[(theta + 256) & 1023]
        sine = SINE[theta]
        z_i = sat(rnd(s[0] * cosine, 9) + rnd(s[1] * sine, 9), 13, "de-rotated symbol")
        z_q = sat(rnd(s[1] * cosine, 9) - rnd(s[0] * sine, 9), 13, "de-rotated symbol")

        # decisions and loop errors
        if m < PREAMBLE_SYMBOLS:
            decision = (1, 1)
        else:
            decision = (sgn(z_i), sgn(z_q))
        carrier_errors.append(decision[0] * z_q - decision[1] * z_i)
        timing_errors.append(abs(early[0]) + abs(early[1]) - abs(late[0]) - abs(late[1]))

        values = ()
        if m >= PREAMBLE_SYMBOLS:
            values = (sat(rnd(z_i * config.soft_scale, 8), 6, "soft decision"),
                      sat(rnd(z_q * config.soft_scale, 8), 6, "soft decision"))
            soft.append(values)
        symbols.append(Symbol(tau, theta, phase, frequency, accumulator, s, early, late, (z_i, z_q),
                              decision, carrier_errors[-1], timing_errors[-1], values))
    segment_tau = [symbols[SEGMENT_SYMBOLS * g + SEGMENT_SYMBOLS - 1].tau for g in range(SEGMENTS)]
    return Despread(lag, soft, segment_tau, symbols)


# cancellation

def symbol_decisions(bits):
    """Preamble and re-encoded symbols as (+1 or -1, +1 or -1), bit 0 as +1."""
    decisions = [(1, 1)] * PREAMBLE_SYMBOLS
    for m in range(DATA_SYMBOLS):
        decisions.append((1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]))
    return decisions


def reestimate(window_i, window_q, lag, segment_tau, bits, config):
    chips = config.chip_values()
    decisions = symbol_decisions(bits)
    gains = []
    sums = []
    for g in range(SEGMENTS):
        total_i = total_q = 0
        for m in range(SEGMENT_SYMBOLS * g, SEGMENT_SYMBOLS * g + SEGMENT_SYMBOLS):
            s_i, s_q = despread_symbol(window_i, window_q, lag, chips, m, segment_tau[g])[0]
            d_i, d_q = decisions[m]
            total_i += d_i * s_i + d_q * s_q
            total_q += d_i * s_q - d_q * s_i
        sums.append((total_i, total_q))
        gains.append((sat(rnd(total_i, 10), 8, "segment gain"), sat(rnd(total_q, 10), 8, "segment gain")))
    return gains, sums


def subtract(window_i, window_q, lag, segment_tau, gains, bits, config):
    """Replica subtraction in place. Returns the number of samples changed."""
    chips = config.chip_values()
    decisions = symbol_decisions(bits)
    first = ((lag - 2) >> 3) * 8
    last = ((lag + BURST_SAMPLES - 1) >> 3) * 8 + 7
    changed = 0
    for n in range(first, last + 1):
        g = min(max((n - lag) >> 10, 0), SEGMENTS - 1)
        k = (4 * (n - lag) - segment_tau[g] + 4) >> 3
        if k < 0 or k >= CHIPS:
            continue
        d_i, d_q = decisions[k >> 4]
        h_i, h_q = gains[k >> 9]
        c = chips[k]
        replica_i = c * (d_i * h_i - d_q * h_q)
        replica_q = c * (d_i * h_q + d_q * h_i)
        new_i = sat(window_i[n] - replica_i, 8, "subtraction")
        new_q = sat(window_q[n] - replica_q, 8, "subtraction")
        changed += (new_i != window_i[n]) or (new_q != window_q[n])
        window_i[n] = new_i
        window_q[n] = new_q
    return changed


# packets

def soft_header(tag, lag, energy, iteration, window, abort=False):
    return (tag & 0xFF | (lag & 0x3FFF) << 8 | (energy & 0xFFFFF) << 22
            | (iteration & 15) << 42 | (window & 0xFFFF) << 46 | int(abort) << 63)


def soft_words(soft):
    words = []
    for j in range(SOFT_WORDS):
        word = 0
        for u in range(4):
            value_i, value_q = soft[4 * j + u]
            word |= (value_i & 0xFF) << (16 * u) | (value_q & 0xFF) << (16 * u + 8)
        words.append(word)
    return words


def renc_words(tag, crc_good, bits):
    words = [tag & 0xFF | int(crc_good) << 8]
    for j in range(RENC_WORDS):
        word = 0
        for b in range(32):
            word |= bits[32 * j + b] << b
        words.append(word)
    return words


def renc_bits(words):
    return [(words[1 + b // 32] >> (b % 32)) & 1 for b in range(2 * DATA_SYMBOLS)]


def hard_bits(soft):
    bits = []
    for value_i, value_q in soft:
        bits += [int(value_i < 0), int(value_q < 0)]
    return bits


def count(value, bits):
    return min(value, (1 << bits) - 1)


@dataclasses.dataclass
class Status:
    window: int
    searches: int = 0
    despread: int = 0
    subtracted: int = 0
    failed: int = 0
    skipped: int = 0
    overrun: bool = False
    at_limit: bool = False
    dropped: int = 0
    config_errors: int = 0

    def beats(self):
        beat0 = (self.window & 0xFFFF | count(self.searches, 4) << 16 | count(self.despread, 8) << 20
                 | count(self.subtracted, 8) << 28 | count(self.failed, 8) << 36
                 | count(self.skipped, 8) << 44 | int(self.overrun) << 52 | int(self.at_limit) << 53)
        beat1 = count(self.dropped, 8) | count(self.config_errors, 8) << 8
        return [beat0, beat1]


@dataclasses.dataclass
class Answer:
    action: int
    delay: int
    words: list
    after: int = 0


@dataclasses.dataclass
class Request:
    window: int
    iteration: int
    tag: int
    lag: int
    energy: int
    soft: list


# window and sequencer

class Sicd:
    """The block seen from its ports, with the circular buffer kept across windows."""

    def __init__(self, decoder, keep_details=False):
        self.decoder = decoder
        self.keep_details = keep_details
        self.buffer_i = np.zeros(WINDOW, np.int64)
        self.buffer_q = np.zeros(WINDOW, np.int64)
        self.soft_packets = []
        self.status_packets = []
        self.answers = []
        self.details = []
        # Windows whose dropped or configuration-error count the model cannot
        # place, as status beat 1 bits OPEN_DROPPED and OPEN_CONFIG
        self.open_counts = collections.Counter()
        self.status_of = {}
        self.reset()

    def reset(self):
        self.port = ConfigPort()
        self.active = Config()
        self.samples = 0
        self.window = 0
        self.epoch = 0
        self.listed_current = []
        self.listed_previous = []
        self.dropped = 0
        self.late = []
        self.cut_answers = 0
        self.cut_window = None
        self.settled = -1
        self.hold_windows = set()
        self.void_holds = set()

    def run(self, entries):
        overruns = iter(overrun_flags(entries))
        holds = iter(hold_flags(entries))
        for kind, last, data in entries:
            if kind == SAMPLE:
                for lane in range(4):
                    sample = (data >> (16 * lane)) & 0xFFFF
                    position = (self.samples + lane) % WINDOW
                    self.buffer_i[position] = to_signed(sample & 0xFF, 8)
                    self.buffer_q[position] = to_signed(sample >> 8, 8)
                self.samples += 4
                if self.samples >= WINDOW and (self.samples - WINDOW) % ADVANCE == 0:
                    if self.port.complete:
                        self.active = Config.from_beats(self.port.shadow)
                    overrun = next(overruns)
                    skipped_by, cut = next(holds)
                    # A hold on a soft packet that its window never sent held
                    # nothing, so the windows behind it are started as usual.
                    if skipped_by is not None and skipped_by not in self.void_holds:
                        self.skip_window()
                    elif self.process_window(overrun, cut):
                        self.void_holds.add(self.window)
                    self.window = (self.window + 1) & 0xFFFF
            elif kind == CONFIG:
                errors = self.port.errors
                self.port.take(data, last)
                if self.port.errors != errors:
                    self.open_window_counts(OPEN_CONFIG)
            elif kind == WAIT:
                if data & 0xFFFF not in self.hold_windows:
                    self.settled = max(self.settled, data & 0xFFFF)
            elif kind == HOLD:
                self.hold_windows.add(data & 0xFFFF)
            elif kind == RESET:
                self.reset()

    def marked_status(self):
        """Status packets as a case file holds them, with the open counts marked."""
        packets = [list(beats) for beats in self.status_packets]
        for window, bits in self.open_counts.items():
            if window in self.status_of:
                packets[self.status_of[window]][1] |= bits
        return packets

    def open_window_counts(self, bit, first=None):
        """Mark the windows whose status packet may count an event that the
        model places in the next window, because they may not have sent
        their status packet when it happens.

        A wait entry settles every window up to its own, except a hold
        entry's window, whose wait ends at the first offer of the held packet.
        """
        first = self.settled + 1 if first is None else first
        if first >= self.window:
            return
        for window in range(first, self.window + 1):
            self.open_counts[window] |= bit

    def late_arrivals(self, iteration):
        """Count the late packets that the decoder sends after the soft packet just sent.

        A late packet always lands in a later iteration's decoder wait, where
        its epoch is stale, so it is dropped and counted in the current window.
        """
        for late in self.late:
            late["left"] -= 1
            if late["left"] == 0:
                assert (late["window"], late["iteration"]) != (self.window, iteration), "late packet in its own iteration"
                self.dropped += 1
        self.late = [late for late in self.late if late["left"] > 0]

    def process_window(self, overrun, cut=None):
        """Run one window to its end, and tell whether a hold in iteration
        cut found no such iteration.

        With cut set, the next window overruns this one in that iteration,
        after its despread and while it waits for the decoder.
        """
        config = self.active
        self.listed_previous = [lag - ADVANCE for lag in self.listed_current]
        self.listed_current = []
        if self.cut_answers:
            self.open_window_counts(OPEN_DROPPED, self.cut_window)
        self.dropped += self.cut_answers
        self.cut_answers = 0
        status = Status(self.window, overrun=overrun)
        record = {"window": self.window, "config": config, "iterations": []}
        if self.keep_details:
            self.details.append(record)

        base = (self.window * ADVANCE) % WINDOW
        positions = (base + np.arange(WINDOW)) % WINDOW
        window_i = self.buffer_i[positions].copy()
        window_q = self.buffer_q[positions].copy()
        iteration_limit = max(config.iteration_limit, 1)
        iteration = 0

        # the next window arrives during the first search, which still counts
        if overrun:
            status.searches = 1

        while not overrun:

            # search
            energy = correlate(window_i, window_q, config.preamble_chips())
            status.searches += 1
            listed = self.listed_previous + self.listed_current
            peaks = rank(energy, config.threshold, listed)
            step = {"ranked": peaks, "peaks": peaks, "bursts": [], "listed": listed}
            if self.keep_details:
                step["energy"] = energy
                step["segments"] = {lag: segment_sums(window_i, window_q, lag, config.preamble_chips())
                                    for _, lag in peaks}
            record["iterations"].append(step)
            if not peaks:
                break

            # tags and despread
            self.epoch = (self.epoch + 1) & 31
            values_i = window_i.tolist()
            values_q = window_q.tolist()
            bursts = []
            for index, (peak_energy, lag) in enumerate(peaks):
                tag = self.epoch << 3 | index
                result = despread(values_i, values_q, lag, config)
                status.despread += 1
                header = soft_header(tag, lag, peak_energy, iteration, self.window)
                self.soft_packets.append([header] + soft_words(result.soft))
                self.late_arrivals(iteration)
                answer = self.decoder(Request(self.window, iteration, tag, lag, peak_energy, result.soft))
                self.answers.append(answer)
                if answer.action == LATE:
                    self.late.append({"left": answer.after, "window": self.window, "iteration": iteration})
                bursts.append({"tag": tag, "lag": lag, "energy": peak_energy, "despread": result,
                               "answer": answer})
            step["bursts"] = bursts

            # The decoder holds this iteration's soft packet until the next
            # window has overrun this one, so its answer comes back stale,
            # after the status packets of the skipped windows. It is counted
            # in the next window that starts.
            if iteration == cut:
                assert len(bursts) == 1, "a cut iteration must have exactly one despread"
                assert bursts[0]["answer"].action in (ANSWER, SILENT), "a cut iteration's answer must be plain"
                self.cut_answers += bursts[0]["answer"].action == ANSWER
                self.cut_window = self.window
                bursts[0]["returned"] = False
                status.overrun = True
                break

            # decoder wait
            for burst in bursts:
                answer = burst["answer"]
                in_time = answer.delay + 9 < config.decoder_timeout
                names_tag = answer.words[0] & 0xFF == burst["tag"]
                self.dropped += answer.action in (SHORT, TWICE, UNKNOWN_FIRST)
                burst["returned"] = False
                if answer.action in (ANSWER, TWICE, UNKNOWN_FIRST):
                    if in_time and names_tag:
                        burst["returned"] = True
                    else:
                        self.dropped += 1
                if not burst["returned"]:
                    status.skipped += 1
                elif not answer.words[0] >> 8 & 1:
                    status.failed += 1

            # re-estimation against the window before this iteration's subtractions
            good = [burst for burst in bursts if burst["returned"] and burst["answer"].words[0] >> 8 & 1]
            for burst in good:
                burst["bits"] = renc_bits(burst["answer"].words)
                burst["gains"], burst["sums"] = reestimate(values_i, values_q, burst["lag"],
                                                           burst["despread"].segment_tau, burst["bits"], config)

            # subtraction in tag order
            for burst in good:
                burst["changed"] = subtract(values_i, values_q, burst["lag"], burst["despread"].segment_tau,
                                            burst["gains"], burst["bits"], config)
                status.subtracted += 1
                self.listed_current.append(burst["lag"])
            window_i = np.array(values_i, np.int64)
            window_q = np.array(values_q, np.int64)

            iteration += 1
            if iteration >= iteration_limit:
                status.at_limit = True
                break
            if not good:
                break

        self.buffer_i[positions] = window_i
        self.buffer_q[positions] = window_q
        self.send_status(status, record)
        return cut is not None and not status.overrun

    def skip_window(self):
        """Status packet of a window that was never started.

        The epoch and the buffer stay as they are, and the packet takes the
        drops and configuration errors counted since the last one. The list is
        emptied, because the window started before this one lies 2A behind the
        next, while the list base moves by A only.
        """
        self.listed_previous = []
        self.listed_current = []
        status = Status(self.window, overrun=True)
        record = {"window": self.window, "config": self.active, "iterations": [], "skipped": True}
        if self.keep_details:
            self.details.append(record)
        self.send_status(status, record)

    def send_status(self, status, record):
        status.dropped = self.dropped
        status.config_errors = self.port.errors
        self.dropped = 0
        self.port.errors = 0
        self.status_of[self.window] = len(self.status_packets)
        self.status_packets.append(status.beats())
        record["status"] = status


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def overrun_flags(entries):
    """One flag a window in stream order, set where the next window fills before
    anything waits for this one's status.

    The model has no clock, so it takes such a window to be overrun during its
    first search, which holds when the next window's samples come at full rate.
    """
    flags = []
    samples = 0
    window = -1
    waited = True
    for kind, _, data in entries:
        if kind == SAMPLE:
            samples += 4
            if samples >= WINDOW and (samples - WINDOW) % ADVANCE == 0:
                if not waited:
                    flags[-1] = True
                flags.append(False)
                window = (window + 1) & 0xFFFF
                waited = False
        elif kind == WAIT and data & 0xFFFF == window:
            waited = True
        elif kind == RESET:
            samples = 0
            window = -1
            waited = True
    return flags


def hold_flags(entries):
    """One pair a window in stream order: the held window whose hold skips
    this one, or None, and the iteration in which a hold cuts it, or None.

    A hold entry names the packet at which the decoder holds the soft stream,
    from its first offer until the stream reaches its next wait entry. The
    hold entry's window passes its own wait entry once the packet is offered.

    When the decoder holds a status packet, the port has room for the first
    beat of one more status packet only. So the first window that becomes
    ready during the hold is started and overrun by the second, the sequencer
    waits at its status packet, and every later window but the newest is
    skipped once the hold ends.

    When it holds the first soft packet of an iteration, the held window
    waits for the decoder in that iteration, so the first window that becomes
    ready overruns it there. The sequencer then waits to empty the soft
    buffer, and every later window but the newest is skipped.
    """
    flags = []
    samples = 0
    first = 0
    hold = None
    held = None
    span = None

    def close():
        if held & HOLD_SOFT:
            if span:
                flags[first + (held & 0xFFFF)][1] = held >> 16 & 15
            skipped = span[:-1]
        else:
            skipped = span[1:-1]
        for index in skipped:
            flags[index][0] = held & 0xFFFF

    for kind, _, data in entries:
        if kind == SAMPLE:
            samples += 4
            if samples >= WINDOW and (samples - WINDOW) % ADVANCE == 0:
                flags.append([None, None])
                if span is not None:
                    span.append(len(flags) - 1)
        elif kind == HOLD:
            hold = data
        elif kind == WAIT:
            if span is not None:
                close()
                span = None
            if hold is not None and data & 0xFFFF == hold & 0xFFFF:
                held = hold
                hold = None
                span = []
        elif kind == RESET:
            samples = 0
            first = len(flags)
            hold = None
            span = None
    if span is not None:
        close()
    return [tuple(pair) for pair in flags]


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_entries(path):
    words = read_hex(path)
    return [(word >> 68 & 15, word >> 64 & 1, word & (2**64 - 1)) for word in words[1:1 + words[0]]]


def read_answers(path):
    words = read_hex(path)
    answers = []
    for p in range(words[0]):
        block = words[1 + 10 * p:11 + 10 * p]
        answers.append(Answer(block[0] >> 40 & 15, block[0] & 0xFFFFFFFF, [w & 0xFFFFFFFF for w in block[1:]],
                              block[0] >> 32 & 0xFF))
    return answers


def replay(case_dir, keep_details=True):
    answers = iter(read_answers(os.path.join(case_dir, "renc.hex")))
    model = Sicd(lambda request: next(answers), keep_details)
    model.run(read_entries(os.path.join(case_dir, "smp.hex")))
    return model


# debug dump

def first_difference(expected, actual, name):
    for i, (a, b) in enumerate(zip(expected, actual)):
        if a != b:
            return f"{name} differs at data line {i}: file {a:x}, replay {b:x}"
    if len(expected) != len(actual):
        return f"{name} has {len(expected)} lines, replay {len(actual)}"
    return None


def dump(case_dir, window=None, tag=None, symbols=True, out=sys.stdout):
    model = replay(case_dir)
    write = out.write
    for record in model.details:
        if window is not None and record["window"] != window:
            continue
        config = record["config"]
        if record.get("skipped"):
            write(f"window {record['window']}: skipped, never started\n")
        else:
            write(f"window {record['window']}: threshold {config.threshold} kp {config.carrier_kp} "
                  f"kf {config.carrier_kf} kt {config.timing_kt} scale {config.soft_scale} "
                  f"limit {config.iteration_limit} timeout {config.decoder_timeout} "
                  f"preamble {config.preamble & 0xFFFF:04x}.. data code {config.data_code:04x}\n")
        for number, step in enumerate(record["iterations"]):
            ranked = " ".join(f"{lag}:{energy}" for energy, lag in step["ranked"])
            write(f"  iteration {number}: listed {' '.join(str(lag) for lag in step['listed']) or '-'}\n")
            write(f"    rank {ranked or '-'}\n")
            for _, lag in step["ranked"]:
                rows = " ".join(f"{c_i}/{c_q}" for c_i, c_q, _, _ in step["segments"][lag])
                write(f"    lag {lag} segment sums I/Q {rows}\n")
            dropped = [peak for peak in step["ranked"] if peak not in step["peaks"]]
            if dropped:
                write("    dropped as listed: " + " ".join(str(lag) for _, lag in dropped) + "\n")
            for burst in step["bursts"]:
                if tag is not None and burst["tag"] != tag:
                    continue
                dump_burst(burst, write, symbols)
        status = record["status"]
        beats = status.beats()
        write(f"  status {beats[0]:016x} {beats[1]:016x}: searches {status.searches} despread {status.despread} "
              f"subtracted {status.subtracted} failed {status.failed} skipped {status.skipped} "
              f"overrun {int(status.overrun)} limit {int(status.at_limit)} dropped {status.dropped} "
              f"config errors {status.config_errors}\n")
    checks = [first_difference(read_hex(os.path.join(case_dir, name))[1:], words, name)
              for name, words in (("soft.hex", sum(model.soft_packets, [])),
                                  ("status.hex", sum(model.marked_status(), [])))]
    for message in checks:
        if message:
            write(message + "\n")
    if not any(checks):
        write("replay matches soft.hex and status.hex\n")


def dump_burst(burst, write, symbols):
    result = burst["despread"]
    answer = burst["answer"]
    write(f"    tag {burst['tag']:02x} lag {burst['lag']} energy {burst['energy']} "
          f"answer action {answer.action} delay {answer.delay} crc {answer.words[0] >> 8 & 1} "
          f"returned {int(burst['returned'])}\n")
    write("      segment tau " + " ".join(str(t) for t in result.segment_tau) + "\n")
    if symbols:
        write("      m       P      F   Acc tau theta  S.I   S.Q   E.I   E.Q   L.I   L.Q   Z.I   Z.Q    e_c    e_t"
              "  soft\n")
        for m, symbol in enumerate(result.symbols):
            soft = " ".join(str(v) for v in symbol.soft)
            write(f"      {m:3d} {symbol.phase:6d} {symbol.frequency:6d} {symbol.accumulator:5d} "
                  f"{symbol.tau:3d} {symbol.theta:5d} {symbol.on_time[0]:5d} {symbol.on_time[1]:5d} "
                  f"{symbol.early[0]:5d} {symbol.early[1]:5d} {symbol.late[0]:5d} {symbol.late[1]:5d} "
                  f"{symbol.derotated[0]:5d} {symbol.derotated[1]:5d} {symbol.carrier_error:6d} "
                  f"{symbol.timing_error:6d}  {soft}\n")
    if "gains" in burst:
        for g, (gain, total) in enumerate(zip(burst["gains"], burst["sums"])):
            write(f"      segment {g}: tau {result.segment_tau[g]} G {total[0]} {total[1]} H {gain[0]} {gain[1]}\n")
        write(f"      subtraction changed {burst['changed']} samples\n")


def main():
    parser = argparse.ArgumentParser(description="Huesca-SICD reference model")
    parser.add_argument("--dump", metavar="CASE", help="replay tests/cases/CASE and print every value")
    parser.add_argument("--window", type=int, help="only this window")
    parser.add_argument("--tag", type=lambda text: int(text, 0), help="only this burst tag")
    parser.add_argument("--summary", action="store_true", help="leave out the per-symbol lines")
    parser.add_argument("--sine", action="store_true", help="print the sine table")
    parser.add_argument("--self-test", action="store_true", help="check the rank on small known profiles")
    arguments = parser.parse_args()
    if arguments.self_test:
        failures = rank_self_test()
        for message in failures:
            print("rank self-test failed: " + message)
        if failures:
            sys.exit(1)
        print("rank self-test passed")
    if arguments.sine:
        for i, value in enumerate(SINE):
            print(f"{i:4d} {value:4d} {value & 0x3FF:03x}")
    if arguments.dump:
        case_dir = arguments.dump
        if not os.path.isdir(case_dir):
            root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
            case_dir = os.path.join(root, "tests", "cases", arguments.dump)
        dump(case_dir, arguments.window, arguments.tag, not arguments.summary)


if __name__ == "__main__":
    main()
