# =============================================================================
# vectors.py  Test-vector cases for the top-level testbench
# =============================================================================

import argparse
import os

import numpy as np

from .coeffs import build_coefficients, kphi_tables, ram_images
from .formats import INPUT_SYNC, TYPE_CANDIDATE, TYPE_IDLE, input_payload, lanes, unpack_track
from .geometry import Geometry
from .system import (Board, REG_CONTROL, REG_CUT, REG_DEC_DELAY, REG_DUP_SHARED,
                     REG_SCORE, REG_W, REG_WIN_OFF, cut_words, score_word)
from .tracks import ALL_LAYERS, make_candidate, record_of

# -----------------------------------------------------------------------------
# Standard register settings
# -----------------------------------------------------------------------------

SCORE_RULE = {
    8: dict(a=6),
    6: dict(a=6, offset=40),
    4: dict(a=6, b=7, b_en=1, offset=80),
}

CUTS = [
    dict(invpt_max=8191, tanl_max=4095, z0_max=4095, chi2_max=4095, mult=1),
    dict(invpt_max=1000, tanl_max=4095, z0_max=4095, chi2_max=200, mult=1),
    dict(invpt_max=8191, tanl_max=512, z0_max=4095, chi2_max=4095, mult=1),
    dict(invpt_max=8191, tanl_max=4095, z0_max=300, chi2_max=4095, mult=1),
    dict(invpt_max=8191, tanl_max=4095, z0_max=4095, chi2_max=4095, mult=2),
    dict(invpt_max=8191, tanl_max=4095, z0_max=4095, chi2_max=40, mult=1),
    dict(invpt_max=1500, tanl_max=4095, z0_max=4095, chi2_max=4095, mult=2),
    dict(invpt_max=8191, tanl_max=4095, z0_max=4095, chi2_max=4095, mult=0),
]

KINDS = {
    "six": dict(hitmap=ALL_LAYERS),
    "five": dict(drop=1),
    "four": dict(drop=2),
    "three": dict(drop=3),
    "six_stray": dict(hitmap=ALL_LAYERS, strays=1),
    "five_stray": dict(drop=1, strays=1),
}


def configure(board, geometry, timing=None):
    for address, value in (timing or {}).items():
        board.write(address, value)
    tables = kphi_tables(geometry)
    board.load_kphi(0, tables)
    board.load_kphi(1, tables)
    for dof, rule in SCORE_RULE.items():
        board.write(REG_SCORE[dof], score_word(**rule))
    board.write(REG_DUP_SHARED, 4)
    for j, cut in enumerate(CUTS):
        for k, word in enumerate(cut_words(**cut)):
            board.write(REG_CUT + 4 * j + k, word)


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, slots, sectors, timing=None):
        self.name = name
        self.seed = seed
        self.slots = slots
        self.rng = np.random.default_rng(seed)
        self.geometry = Geometry()
        self.sectors = sorted(sectors)
        self.board = Board()
        self.coefsets = build_coefficients(self.geometry, self.sectors)
        for engine in (0, 1):
            self.board.load_ram(engine, ram_images(self.coefsets, engine))
        configure(self.board, self.geometry, timing)
        self.board.write(REG_CONTROL, 1)
        self.timing = self.board.timing()
        self.frames = [[input_payload(n, TYPE_IDLE, 0) for n in range(slots)] for _ in (0, 1)]
        self.plan = [[None] * slots for _ in (0, 1)]
        self.accepts = []

    def event_tag(self, n, lag=None):
        """A tag whose window holds the read slot of sender slot n."""
        low = self.timing["win_off"] - self.timing["K"]
        if lag is None:
            lag = low + int(self.rng.integers(0, self.timing["W"]))
        return (8 * (n - lag) + int(self.rng.integers(0, 8))) % 4096

    def candidate(self, kind, tag, sector, track=None):
        spec = KINDS[kind]
        hitmap = spec.get("hitmap", ALL_LAYERS)
        if "drop" in spec:
            dropped = self.rng.choice(6, size=spec["drop"], replace=False)
            hitmap = ALL_LAYERS & ~sum(1 << int(L) for L in dropped)
        present = [L for L in range(6) if hitmap >> L & 1]
        strays = tuple(int(L) for L in self.rng.choice(present, size=spec.get("strays", 0),
                                                     replace=False))
        return make_candidate(self.rng, self.geometry, tag, sector, hitmap, strays, track)

    def put(self, chain, n, candidate, note=""):
        self.frames[chain][n] = input_payload(n, TYPE_CANDIDATE, record_of(candidate))
        self.plan[chain][n] = note

    def corrupt(self, chain, n):
        self.frames[chain][n] ^= 1
        self.plan[chain][n] = (self.plan[chain][n] or "idle") + ", CRC error"

    def accept_event(self, tag):
        self.accepts.append(tag + self.timing["acc_delay"])

    def run(self):
        self.result = self.board.run(self.frames[0], self.frames[1], self.accepts)
        return self.result

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        result = self.result
        timing = self.timing
        last = len(result.frames) - 1

        # Register values and the seed are hex, counts and frame numbers decimal.
        meta = [("case", self.name), ("seed", f"{self.seed:x}"), ("slots", self.slots)]
        meta += [(key, f"{timing[key]:x}") for key in
                 ("K", "C", "dec_delay", "W", "win_off", "acc_delay", "dup_shared")]
        meta += [("latency_cycles", self.board.latency_cycles()),
                 ("first_checked_frame", 0), ("last_checked_frame", last)]
        _lines(directory, "meta.txt", (f"{key} {value}" for key, value in meta))

        _lines(directory, "settings.txt",
               (f"{address:06x} {data:08x}" for address, data in self.board.writes))

        for engine, name in ((0, "coef_a.txt"), (1, "coef_b.txt")):
            rows = []
            for sector in self.sectors:
                if sector // 16 != engine:
                    continue
                for ram in range(40):
                    for local in range(64):
                        address = (sector % 16) * 64 + local
                        word = self.board.rams[engine][ram][address]
                        rows.append(f"{ram} {address:03x} {word:05x}")
            _lines(directory, name, rows)

        for chain, name in ((0, "link_a.txt"), (1, "link_b.txt")):
            _lines(directory, name,
                   (f"{n} " + " ".join(f"{word:020x}" for word in lanes(payload, INPUT_SYNC))
                    for n, payload in enumerate(self.frames[chain])))

        _lines(directory, "accepts.txt", (str(bc) for bc in sorted(self.accepts)))
        _lines(directory, "expected_out.txt",
               (f"{n} " + " ".join(f"{word:020x}" for word in result.lane_words(n))
                for n in range(last + 1)))
        _lines(directory, "expected_daq.txt",
               (" ".join(f"{byte:02x}" for byte in record) for record in result.daq))
        _lines(directory, "summary.txt", self.summary())

    def summary(self):
        result = self.result
        lines = []
        for frame in result.frames:
            parts = [f"{frame['number']:4d} status {frame['status']:02x}",
                     "dec " + "".join(f"{byte:02x}" for byte in frame["decisions"])]
            for chain, word in zip("AB", frame["tracks"]):
                if word:
                    track = unpack_track(word)
                    parts.append(f"{chain} p{track['pattern']:02d} tag{track['tag']:02x} "
                                 f"s{track['sector']:02d} chi2 {track['chi2']:4d}"
                                 + (" late" if track["late"] else ""))
            r = frame["number"] - 4
            if r >= 0:
                for chain in (0, 1):
                    n = r - self.timing["K"]
                    if 0 <= n < self.slots and self.plan[chain][n]:
                        parts.append(f"{'AB'[chain]}: {self.plan[chain][n]}")
            lines.append("  ".join(parts))
        lines.append(f"late_tracks {result.late_tracks}")
        lines.append(f"parity_errors {result.parity_errors}")
        for chain in (0, 1):
            lines.append(f"link {'AB'[chain]} {result.counters[chain]}")
        return lines


def _lines(directory, name, rows):
    with open(os.path.join(directory, name), "w") as handle:
        for row in rows:
            handle.write(row + "\n")


def _count(result, test):
    return sum(1 for candidate in result.candidates() if test(candidate))


def _require(condition, message):
    if not condition:
        raise AssertionError(f"case lacks {message}")


def record_of_tag(result, tag):
    for record in result.daq:
        if int.from_bytes(record[8:10], "big") == tag:
            return record
    raise AssertionError(f"no DAQ record of tag {tag}")


def check_decisions_toggle(result, bits):
    for j in bits:
        values = {frame["decisions"][bc] >> j & 1
                  for frame in result.frames for bc in range(8)}
        _require(values == {0, 1}, f"a toggling decision bit {j}")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def smoke(seed, slots=None):
    case = Case("smoke", seed, 64, sectors=(3, 12, 17, 30))
    sectors = ((3, 12), (17, 30))
    rotation = ["six", "five", "six_stray", "four", "six", "three", "five_stray",
                "six", "five", "six"]
    idle = ({0, 1, 9, 40}, {0, 1, 22, 41})
    tags = {}

    for n in range(2, 48):
        for chain in (0, 1):
            if n in idle[chain]:
                continue
            kind = rotation[(n + 3 * chain) % len(rotation)]
            if chain == 1 and n % 4 == 0 and n in tags:
                tag = tags[n]
            else:
                tag = case.event_tag(n, lag=3)
            tags.setdefault(n, tag)
            sector = sectors[chain][n % 2]
            case.put(chain, n, case.candidate(kind, tag, sector), note=kind)

    # event spanning three slots on link A
    spanning = case.event_tag(28, lag=2)
    for n in (28, 29, 30):
        case.put(0, n, case.candidate("six", spanning, 3), note="spanning event")

    # duplicate pair on link B
    first = case.candidate("six", case.event_tag(12, lag=2), 17)
    second = dict(first)
    fields = dict(first["fields"])
    stubs = list(fields["stubs"])
    for layer in (1, 4):
        stubs[layer] = (stubs[layer][0] + 3, stubs[layer][1] - 2)
    fields["stubs"] = stubs
    second["fields"] = fields
    case.put(1, 12, first, note="duplicate pair, first")
    case.put(1, 13, second, note="duplicate pair, second")

    # two CRC errors
    case.corrupt(0, 20)
    case.corrupt(1, 33)

    # accepts: spanning event, duplicate event, window with a CRC error,
    # a two-chain event and an event without candidates
    case.accept_event(spanning)
    case.accept_event(fields["tag"])
    case.accept_event(8 * 17 + 1)
    case.accept_event(tags[24])
    used = {case.frames[chain][n] >> 260 & 0xFFF for chain in (0, 1) for n in range(64)}
    empty = min(tag for tag in range(8 * 30, 8 * 31) if tag not in used)
    case.accept_event(empty)

    result = case.run()
    _require(_count(result, lambda c: c["fields"]["hitmap"] == ALL_LAYERS) > 0, "six-layer")
    for layers in (3, 4, 5):
        _require(_count(result, lambda c: bin(c["fields"]["hitmap"]).count("1") == layers) > 0,
                 f"{layers}-layer candidates")
    _require(_count(result, lambda c: c["duplicate"]) == 1, "exactly one duplicate")
    _require(result.counters[0]["crc_errors"] + result.counters[1]["crc_errors"] == 2,
             "two CRC errors")
    _require(record_of_tag(result, spanning)[11] >= 3, "the spanning event in DAQ")
    _require(record_of_tag(result, empty)[11] == 0, "an accept without candidates")
    check_decisions_toggle(result, range(7))
    return case


def latency(seed, slots=None):
    case = Case("latency", seed, 80, sectors=(5, 10, 21, 26))
    for n in range(64):
        for chain in (0, 1):
            sector = (5, 10, 21, 26)[2 * chain + n % 2]
            case.put(chain, n, case.candidate("six", case.event_tag(n, lag=3), sector),
                     note="six")
    case.accept_event((8 * 20 + 3) % 4096)
    case.accept_event((8 * 40 + 6) % 4096)
    result = case.run()
    _require(_count(result, lambda c: True) == 128, "128 candidates")
    return case


def event_window(seed, slots=None):
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    case = Case("event_window", seed, 80, sectors=(0, 15, 16, 31), timing=timing)
    sectors = ((0, 15), (16, 31))
    events = (2, 14, 26, 38, 50)

    for event in events:
        for chain in (0, 1):
            bc = int(case.rng.integers(0, 8))
            tag = 8 * event + bc
            start = event + timing[REG_WIN_OFF] - case.timing["K"]
            span = range(start, start + 10)
            for k, n in enumerate(span):
                kind = ("six", "five", "six_stray", "four")[k % 4]
                note = "late" if k >= 8 else "in window"
                case.put(chain, n, case.candidate(kind, tag, sectors[chain][k % 2]), note=note)
        case.accept_event(8 * event + bc)

    # more than 16 candidates for one event: on time but outside its window
    crowded = 8 * events[2] + 1
    for chain in (0, 1):
        start = events[2] + timing[REG_WIN_OFF] - case.timing["K"]
        for n in range(start - 2, start + 8):
            case.put(chain, n, case.candidate("six", crowded, sectors[chain][n % 2]),
                     note="crowded event")
    case.accept_event(crowded)

    # a track 40 slots early counts as late
    case.put(0, 70, case.candidate("six", 8 * 108 + 2, 0), note="early, late by the mod rule")
    case.corrupt(1, 30)

    result = case.run()
    _require(result.late_tracks >= 2 * len(events), "late tracks")
    _require(any(record[3] >> 3 & 1 for record in result.daq), "a record over 16 candidates")
    _require(any(frame["status"] >> 2 & 1 for frame in result.frames[20:]), "dec_miss_b")
    return case


def long_case(seed, slots=None):
    slots = slots or 2000
    case = Case("long", seed, slots + 24, sectors=range(32))
    weights = {"six": 0.45, "five": 0.2, "four": 0.08, "three": 0.05,
               "six_stray": 0.12, "five_stray": 0.05, "idle": 0.05}
    kinds = list(weights)
    probabilities = np.array([weights[k] for k in kinds])
    last_tag = [None, None]
    low = case.timing["win_off"] - case.timing["K"]

    for n in range(slots):
        for chain in (0, 1):
            kind = kinds[int(case.rng.choice(len(kinds), p=probabilities))]
            if kind == "idle":
                continue
            tag = case.event_tag(n)
            if last_tag[chain] is not None and case.rng.random() < 0.3:
                lag = (n - (last_tag[chain] >> 3)) % 512
                if low <= lag < low + case.timing["W"]:
                    tag = last_tag[chain]
            sector = 16 * chain + int(case.rng.integers(0, 16))
            case.put(chain, n, case.candidate(kind, tag, sector), note=kind)
            last_tag[chain] = tag
            if case.rng.random() < 0.003:
                case.corrupt(chain, n)

    for n in range(8, slots, 100):
        case.accept_event((8 * (n + int(case.rng.integers(-4, 4))) + 3) % 4096)
    case.run()
    return case


CASES = {"smoke": smoke, "latency": latency, "event_window": event_window, "long": long_case}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ltf.vectors")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=None)
    args = parser.parse_args(argv)
    case = CASES[args.case](args.seed, args.slots)
    case.write(args.out)
    result = case.result
    print(f"{args.case}: {case.slots} slots, {len(result.frames)} frames, "
          f"{_count(result, lambda c: True)} candidates, {len(result.daq)} DAQ records, "
          f"{result.late_tracks} late -> {args.out}")


if __name__ == "__main__":
    main()
