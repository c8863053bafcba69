#!/usr/bin/env python3
"""Random testbench cases of Huesca-SICD, drawn from a seed through the reference model."""

import argparse
import dataclasses
import math
import os
import sys

import numpy as np

import gen_cases
import sicd_model as model
from gen_cases import Case, Stream, start_of, total_samples, window_end
from sicd_model import Config

# field: least, largest, usual range
FIELDS = {
    "threshold": (0, 0xFFFFF, (5000, 25000)),
    "carrier_kp": (0, 15, (0, 2)),
    "carrier_kf": (0, 15, (7, 10)),
    "timing_kt": (0, 15, (3, 5)),
    "soft_scale": (0, 255, (4, 12)),
    "iteration_limit": (0, 15, (1, 4)),
    "decoder_timeout": (0, 0xFFFFF, (2500, 8000)),
}
FIELD_WEIGHTS = (0.1, 0.1, 0.2, 0.6)

# Answers are kept this far from the time-out edge, so that the bench's own
# gaps, floods and queueing on the re-encoded port never move one across it.
# A time-out under TIMEOUT_MARGIN + 10 cycles leaves no room, and every answer
# of such a window stays silent.
TIMEOUT_MARGIN = 1000

# Tags that stay out cost the whole time-out, so they are drawn only below this.
WAIT_LIMIT = 60000

# draw kinds and their weights
KINDS = {"plain": 0.60, "limit": 0.12, "long": 0.03, "held": 0.15, "window_cycles": 0.02, "config_flood": 0.05,
         "clipped": 0.03}

# odd answers
FAILED, SILENT, SHORT, TWICE, UNKNOWN, LATE, TIMED_OUT = ("failed", "silent", "short", "twice", "unknown", "late",
                                                         "timed out")
ODD = (FAILED, SILENT, SHORT, TWICE, UNKNOWN, LATE, TIMED_OUT)
# Short answers count twice, because the bench spreads them over nine lengths
ODD_WEIGHTS = (0.125, 0.125, 0.25, 0.125, 0.125, 0.125, 0.125)


class Invalid(Exception):
    """A draw that breaks a rule of the model's files; the generator draws again."""


def log_uniform(rng, low, high):
    return int(round(math.exp(rng.uniform(math.log(low), math.log(high)))))


def draw_field(rng, name, notes):
    least, largest, usual = FIELDS[name]
    pick = rng.choice(4, p=FIELD_WEIGHTS)
    if pick == 0:
        value = least
    elif pick == 1:
        value = largest
    elif pick == 2:
        value = log_uniform(rng, least + 1, largest - 1) if largest > 255 else int(rng.integers(least + 1, largest))
    else:
        value = int(rng.integers(usual[0], usual[1] + 1))
    notes.append(f"{name} {value}")
    return value


def draw_code(rng, bits, usual, notes, name):
    pick = rng.choice(4, p=(0.1, 0.1, 0.4, 0.4))
    if pick == 0:
        value = 0
    elif pick == 1:
        value = (1 << bits) - 1
    elif pick == 2:
        value = int.from_bytes(rng.bytes(bits // 8), "little")
    else:
        value = usual
    notes.append(f"{name} {'zeros' if value == 0 else 'ones' if value == (1 << bits) - 1 else 'random'}")
    return value


def draw_config(rng, notes, preamble=None, data_code=None, **fixed):
    values = {}
    for name in FIELDS:
        values[name] = fixed[name] if name in fixed else draw_field(rng, name, notes)
    for name in fixed:
        notes.append(f"{name} {fixed[name]}")
    if preamble is None:
        preamble = draw_code(rng, 512, gen_cases.PREAMBLE_ONE, notes, "preamble")
    if data_code is None:
        data_code = draw_code(rng, 16, gen_cases.DATA_ONE, notes, "data_code")
    return Config(preamble=preamble, data_code=data_code, **values)


def config_words(rng, config):
    """Beats of a packet, with random reserved bits."""
    words = config.beats()
    words[8] |= int(rng.integers(0, 16)) << 60
    words[9] |= int(rng.integers(0, 1 << 44)) << 20
    return words


def bad_packet(rng):
    """Beats of a packet of the wrong length: TLAST on beat 0 to 8, or 11 to 14 beats."""
    length = int(rng.choice([*range(1, 10), *range(11, 15)]))
    return [(model.CONFIG, int(b == length - 1), int.from_bytes(rng.bytes(8), "little")) for b in range(length)]


def good_packet(rng, config):
    return [(model.CONFIG, int(b == 9), word) for b, word in enumerate(config_words(rng, config))]


# window plan

@dataclasses.dataclass
class Window:
    packets: list = dataclasses.field(default_factory=list)
    placement: str = "before"
    bursts: int = 0
    amplitudes: tuple = (18, 60)
    policy: str = "truth"
    odd_rate: float = 0.0
    after: str = "wait"
    prefill_pace: int = 0
    prefill_beats: int = 0
    hold: tuple = None
    phase: float = None
    config: Config = None


def plan_windows(rng, kind, notes):
    windows = []

    def new_config(**fixed):
        config_notes = []
        config = draw_config(rng, config_notes, **fixed)
        notes.append("  config: " + ", ".join(config_notes))
        return config

    if kind == "limit":
        limit = int(rng.integers(0, 16))
        window = Window(bursts=min(limit + 2, 17), policy="first_only", amplitudes=(25, 60))
        window.packets.append(("good", new_config(iteration_limit=limit, threshold=5000, decoder_timeout=4000)))
        windows.append(window)
    elif kind == "long":
        for limit in (15, 15, 4):
            window = Window(bursts=17, policy="first_only", amplitudes=(25, 60))
            window.packets.append(("good", new_config(iteration_limit=limit, threshold=5000, decoder_timeout=3000)))
            windows.append(window)
    elif kind == "clipped":
        # Bursts clipped at -128 on every chip of all-ones codes, which is what
        # drives the re-estimated segment gains into saturation
        window = Window(bursts=2, policy="first_only", amplitudes=(180, 220), phase=0.0)
        window.packets.append(("good", new_config(preamble=(1 << 512) - 1, data_code=0xFFFF, threshold=200000,
                                                  soft_scale=8, iteration_limit=1, decoder_timeout=4000)))
        windows.append(window)
    elif kind == "window_cycles":
        window = Window(bursts=1, policy="silent", amplitudes=(30, 50))
        window.packets.append(("good", new_config(decoder_timeout=0xFFFFF, threshold=8000, iteration_limit=2)))
        windows.append(window)
    else:
        count = int(rng.choice([1, 2, 3, 4], p=(0.25, 0.35, 0.25, 0.15)))
        if kind == "held":
            count = int(rng.integers(4, 7))
        for number in range(count):
            window = Window(bursts=int(rng.choice(10, p=(0.05, 0.1, 0.15, 0.15, 0.15, 0.12, 0.1, 0.08, 0.05, 0.05))))
            window.policy = str(rng.choice(["truth", "all_fail", "first_only"], p=(0.8, 0.1, 0.1)))
            window.odd_rate = float(rng.choice([0.0, 0.15, 0.4], p=(0.4, 0.4, 0.2)))
            if rng.random() < 0.1:
                window.amplitudes = (100, 200)
            if number == 0 or rng.random() < 0.4:
                window.packets.append(("good", new_config()))
                window.placement = str(rng.choice(["before", "interleaved", "mid"], p=(0.4, 0.3, 0.3)))
                if number == 0 and window.placement == "mid":
                    window.placement = "before"
            if rng.random() < 0.3:
                for _ in range(int(rng.integers(1, 3))):
                    window.packets.insert(0, ("bad", None))
            if kind == "config_flood" and number == count - 1:
                window.packets.insert(0, ("flood", None))
            if number + 1 < count:
                window.after = str(rng.choice(["wait", "prefill", "overrun"], p=(0.65, 0.25, 0.1)))
                window.prefill_pace = int(rng.choice([0, 1, 5, 20, 40, 60]))
                window.prefill_beats = int(rng.integers(100, 1301))
            windows.append(window)
        if kind == "held":
            first = int(rng.integers(0, 2))
            span = int(rng.integers(2, 6))
            span = min(span, count - first - 1)
            soft = rng.random() < 0.4
            windows[first].hold = ("soft", 0) if soft else ("status", None)
            if soft:
                windows[first].bursts = 1
                windows[first].odd_rate = 0.0
            for number in range(first, first + span):
                windows[number].after = "overrun" if number > first else "wait"
            windows[first + span].after = "wait"
            notes.append(f"  hold at window {first} ({'first soft packet' if soft else 'status packet'}), "
                         f"{span} windows at full rate behind it")

    # the active set of each window, by the configuration port's own rules
    port = model.ConfigPort()
    active = Config()
    for window in windows:
        for kind_of, config in window.packets:
            if kind_of == "good":
                for _, last, word in good_packet(np.random.default_rng(0), config):
                    port.take(word, last)
            else:
                port.take(0, 1)
        if port.complete:
            active = Config.from_beats(port.shadow)
        window.config = active
    return windows


# bursts

def draw_bursts(rng, windows, notes):
    placed = []
    bursts = []
    for number, window in enumerate(windows):
        config = window.config
        specs = []
        for _ in range(20000):
            if len(specs) == window.bursts:
                break
            start = float(start_of(number, int(rng.integers(model.ACCEPT_FIRST, model.ACCEPT_LAST + 1))))
            start += float(rng.choice([0.0, 0.25, 0.5, 0.75, 0.15]))
            if any(abs(start - other) < 40 or gen_cases.aligned(start, other) for other in placed):
                continue
            amplitude = float(rng.uniform(*window.amplitudes))
            frequency = float(rng.uniform(-0.002, 0.002)) if rng.random() < 0.85 else float(rng.uniform(-0.05, 0.05))
            phase = float(rng.uniform(-180, 180))
            # A strong burst near a whole quarter turn clips on I or Q alone,
            # which is what drives a segment gain into saturation.
            if amplitude > 100 and rng.random() < 0.5:
                phase = float(rng.choice([-90.0, 0.0, 90.0, 180.0])) + float(rng.uniform(-5, 5))
            if window.phase is not None:
                phase = window.phase + float(rng.uniform(-2, 2))
                frequency = 0.0
                start = float(int(start))
            specs.append((start, amplitude, phase, frequency))
            placed.append(start)
        drawn = gen_cases.bursts_from(rng, specs, config)
        if window.phase is not None:
            for burst in drawn:
                burst.bits[:64] = [0] * 64
        bursts += drawn
        notes.append(f"  window {number}: {len(specs)} bursts, amplitudes {window.amplitudes[0]} to "
                     f"{window.amplitudes[1]}, decoder {window.policy}, odd answers {window.odd_rate:.2f}, "
                     f"configuration {window.placement} with {[kind for kind, _ in window.packets]}, "
                     f"then {window.after}")
    return bursts


# decoder

class RandomDecoder(gen_cases.Decoder):
    """The stand-in decoder with drawn delays, policies and odd answers."""

    def __init__(self, bursts, rng, windows):
        super().__init__(bursts, rng)
        self.windows = windows
        self.odd = {}

    def __call__(self, request):
        rng = self.generator
        window = self.windows[request.window] if request.window < len(self.windows) else Window()
        config = window.config
        timeout = config.decoder_timeout
        burst = self.match(request)
        hard = model.hard_bits(request.soft)
        errors = sum(a != b for a, b in zip(hard, burst.bits)) if burst else None
        good = burst is not None and errors <= gen_cases.DECODER_ERRORS
        if window.policy == "all_fail":
            good = False
        elif window.policy == "first_only":
            good = request.tag & 7 == 0
        bits = burst.bits if good and burst else hard
        action = model.ANSWER
        after = 0
        answers = timeout >= TIMEOUT_MARGIN + 10
        delay = log_uniform(rng, 1, min(20000, timeout - TIMEOUT_MARGIN - 9)) if answers else 1
        odd = None
        if window.policy == "silent" or not answers:
            odd = SILENT
        elif rng.random() < window.odd_rate:
            odd = str(rng.choice(ODD, p=ODD_WEIGHTS))
            if odd in (SILENT, SHORT, TIMED_OUT) and timeout > WAIT_LIMIT:
                odd = FAILED
        if odd == FAILED:
            good = False
            bits = hard
        elif odd == SILENT:
            action = model.SILENT
        elif odd == SHORT:
            action = model.SHORT
        elif odd == TWICE:
            action = model.TWICE
        elif odd == UNKNOWN:
            action = model.UNKNOWN_FIRST
        elif odd == LATE:
            action = model.LATE
            after = int(rng.integers(1, 13))
            delay = int(rng.integers(1, 101))
        elif odd == TIMED_OUT:
            delay = timeout + int(rng.integers(TIMEOUT_MARGIN, 8 * TIMEOUT_MARGIN))
        self.odd[len(self.log)] = odd
        self.log.append((request, burst, errors, good, action))
        return model.Answer(action, delay, model.renc_words(request.tag, good, bits), after)


# rules of the model's files

def check_draw(run, decoder):
    """Raise Invalid where an odd answer could land after its window's status packet,
    or where the model's timing-free reading of an answer may not hold."""
    packets = []
    for record in run.details:
        steps = record["iterations"]
        for number, step in enumerate(steps):
            subtracted = any("changed" in burst for burst in step["bursts"])
            followed = number + 1 < len(steps)
            for position, burst in enumerate(step["bursts"]):
                packets.append({"window": record["window"], "followed": followed, "safe": followed or subtracted,
                                "last": position == len(step["bursts"]) - 1, "burst": burst,
                                "timeout": record["config"].decoder_timeout})
    for index, packet in enumerate(packets):
        answer = packet["burst"]["answer"]
        odd = decoder.odd.get(index)
        if odd == TWICE and not packet["safe"]:
            raise Invalid(f"doubled answer of packet {index} in an iteration that ends its window at once")
        if odd == LATE:
            target = index + answer.after
            if target >= len(packets) or not packets[target]["safe"]:
                raise Invalid(f"late answer of packet {index} lands where the window can end before it")
        if odd == TIMED_OUT and not (packet["last"] and packet["followed"]):
            raise Invalid(f"timed-out answer of packet {index} is not the last of an iteration followed by a search")
        if answer.action == model.ANSWER and odd != TIMED_OUT and answer.delay + 9 >= packet["timeout"]:
            raise Invalid(f"answer of packet {index} within reach of the time-out")


# streams

def build_stream(rng, windows, bursts, noise, seed):
    stream = Stream(*gen_cases.render(bursts, len(windows), noise, seed))

    def packets_of(window):
        entries = []
        for kind, config in window.packets:
            if kind == "good":
                entries += good_packet(rng, config)
            elif kind == "bad":
                entries += bad_packet(rng)
            else:
                entries += [(model.CONFIG, 1, int(rng.integers(0, 1 << 62)))] * 260
        return entries

    for number, window in enumerate(windows):
        entries = packets_of(window)
        if window.placement == "interleaved":
            # configuration beats among the first sample beats of the window
            for entry in entries:
                target = min(stream.sent + 4 * int(rng.integers(0, 40)), window_end(number) - 4)
                if target > stream.sent:
                    stream.samples_to(target)
                stream.entries.append(entry)
        elif window.placement == "before":
            stream.entries += entries
        stream.fill(number)
        if window.hold:
            stream.hold(number, window.hold[1])

        following = windows[number + 1] if number + 1 < len(windows) else None
        if following and following.placement == "mid":
            stream.entries += packets_of(following)
            following.placement = "placed"
        if window.after == "overrun":
            continue
        if window.after == "prefill" and following:
            stream.pace(window.prefill_pace)
            stream.samples_to(stream.sent + 4 * window.prefill_beats)
            stream.pace(0)
        stream.wait(number)
    return stream


def draw_case(seed, attempt, notes):
    rng = np.random.default_rng([seed, attempt])
    kind = str(rng.choice(list(KINDS), p=list(KINDS.values())))
    notes.append(f"seed {seed}, attempt {attempt}, kind {kind}")
    windows = plan_windows(rng, kind, notes)
    bursts = draw_bursts(rng, windows, notes)
    noise = float(rng.choice([3.0, 3.0, 3.0, 1.0, 8.0]))
    notes.append(f"  noise {noise}")
    stream = build_stream(rng, windows, bursts, noise, int(rng.integers(1 << 31)))
    decoder = RandomDecoder(bursts, rng, windows)
    case = Case(f"random_{seed}", f"random case of seed {seed}", bursts, len(windows), stream.entries, decoder,
                total_samples(len(windows)), None)
    return case


def generate(seed, notes, attempts=40):
    for attempt in range(attempts):
        attempt_notes = []
        case = draw_case(seed, attempt, attempt_notes)
        model.saturations.clear()
        run = model.Sicd(case.decoder, keep_details=True)
        try:
            run.run(case.entries)
            check_draw(run, case.decoder)
        except (Invalid, AssertionError) as error:
            notes.append(f"seed {seed}, attempt {attempt} drawn again: {error or 'a rule of the model'}")
            continue
        notes += attempt_notes
        return case, run
    raise SystemExit(f"seed {seed}: no valid draw in {attempts} attempts")


def cover_lines(case, run):
    lines = []
    for name in ("correlator square", "de-rotated symbol", "nco frequency", "timing accumulator", "soft decision",
                 "segment gain", "subtraction"):
        lines.append(f"COVER sat_{name.replace(' ', '_').replace('-', '_')} {model.saturations[name]}")
    return lines


# Kept seeds whose first draw came from rules of the generator that changed
# while the campaign was built. Their stimulus is kept as it was drawn, and
# the model's files are written again from it.
KEPT = "stimulus kept as first drawn"


def kept_stimulus(directory):
    path = os.path.join(directory or "", "smp.hex")
    if not directory or not os.path.exists(path):
        return False
    with open(path) as handle:
        return KEPT in handle.readline()


def replay_kept(seed, directory):
    entries = model.read_entries(os.path.join(directory, "smp.hex"))
    answers = iter(model.read_answers(os.path.join(directory, "renc.hex")))
    model.saturations.clear()
    run = model.Sicd(lambda request: next(answers), keep_details=True)
    run.run(entries)
    case = Case(f"random_{seed}", f"random case of seed {seed}, {KEPT}", [], len(run.status_packets), entries,
                gen_cases.Decoder([], None), 0, None)
    return case, run


def open_note(run):
    """Header note of the windows whose counts the bench checks by its own rule."""
    names = []
    for bit, name in ((model.OPEN_CONFIG, "configuration errors"), (model.OPEN_DROPPED, "dropped")):
        windows = sorted(window for window, bits in run.open_counts.items() if bits & bit)
        if windows:
            names.append(f"{name} of windows {', '.join(str(window) for window in windows)}")
    return f", bench counts {' and '.join(names)}" if names else ""


def main():
    parser = argparse.ArgumentParser(description="Draw a random Huesca-SICD testbench case from a seed")
    parser.add_argument("seed", type=int)
    parser.add_argument("--out", required=True, help="case folder")
    parser.add_argument("--kept", help="folder of a kept seed, whose stimulus is replayed if it was kept as drawn")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    notes = []
    if kept_stimulus(arguments.kept):
        case, run = replay_kept(arguments.seed, arguments.kept)
        header = f"// random case of seed {arguments.seed}, {KEPT}{open_note(run)}; do not edit"
    else:
        case, run = generate(arguments.seed, notes)
        header = f"// generated by model/gen_random.py {arguments.seed}{open_note(run)}; do not edit"
    run.status_packets = run.marked_status()
    gen_cases.write_case(case, run, arguments.out, header)
    if not arguments.quiet:
        print("\n".join(notes))
        if case.bursts:
            print(gen_cases.summary(case, run))
        print("\n".join(cover_lines(case, run)))
    sys.stdout.flush()


if __name__ == "__main__":
    main()
