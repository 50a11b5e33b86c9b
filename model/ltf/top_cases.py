# =============================================================================
# top_cases.py  Vector cases for the DAQ, cut and missing-slot tests
# =============================================================================

import argparse

from .control_cases import CASES as CONTROL_CASES
from .system import REG_ACC_DELAY, REG_CUT, REG_DEC_DELAY, REG_W, REG_WIN_OFF, cut_words
from .formats import TYPE_CANDIDATE, input_payload
from .tracks import record_of
from .vectors import Case, _count, _require, smoke

BURST_EVENT_SLOT = 20
BURST_ACCEPTS = 17


def daq_burst(seed, slots=None):
    """Seventeen accepts on consecutive BCs, every slot of both links busy."""
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13, REG_ACC_DELAY: 8}
    case = Case("daq_burst", seed, 64, sectors=(2, 9, 18, 27), timing=timing)
    sectors = ((2, 9), (18, 27))
    k = case.timing["K"]
    first = 8 * BURST_EVENT_SLOT + 4
    events = [first + i for i in range(BURST_ACCEPTS)]

    # Each read slot carries an event of the burst whose window holds it,
    # taken from opposite ends on the two chains
    turn = [0, 0]
    for n in range(2, 52):
        r = n + k
        for chain in (0, 1):
            open_events = [tag for tag in events
                           if 0 <= r - (tag // 8 + timing[REG_WIN_OFF]) < timing[REG_W]]
            if open_events:
                index = turn[chain] % len(open_events)
                tag = open_events[index if chain == 0 else -1 - index]
                turn[chain] += 1
            else:
                tag = case.event_tag(n)
            kind = ("six", "five", "six_stray", "four", "three")[(n + chain) % 5]
            case.put(chain, n, case.candidate(kind, tag, sectors[chain][n % 2]), note=kind)

    for tag in events:
        case.accept_event(tag)
    result = case.run()
    _require(len(result.daq) == BURST_ACCEPTS, f"{BURST_ACCEPTS} records")
    _require(sum(1 for record in result.daq if record[11] > 0) >= 12,
             "candidates in most burst records")
    return case


# Cut limits, all ones at the width of each register field
FIELDS = ("invpt", "tanl", "z0", "chi2")
FIELD_MAX = dict(invpt=8191, tanl=4095, z0=4095, chi2=4095)


def _cut_stream(name, seed):
    """Tracks from both chains, two slots sharing each tag."""
    case = Case(name, seed, 64, sectors=(4, 11, 20, 29))
    sectors = ((4, 11), (20, 29))
    # Two slots share a tag, so four tracks can count in one decision
    for n in range(2, 50):
        if n % 2 == 0:
            tag = case.event_tag(n, lag=2)
        for chain in (0, 1):
            kind = ("six", "five", "six_stray", "four", "six", "five_stray")[(n + chain) % 6]
            case.put(chain, n, case.candidate(kind, tag, sectors[chain][n % 2]), note=kind)
    result = case.run()
    members = [candidate for candidate in result.candidates()
               if not candidate["track"]["default"] and not candidate["duplicate"]
               and not candidate["late"]]
    return case, members


def _limit(candidate, field):
    return abs(candidate["track"][field])


def _decisions(members, cut):
    """Tags whose decision the cut sets, from the tracks that count."""
    counts = {}
    for candidate in members:
        if all(_limit(candidate, field) <= cut[field + "_max"] for field in FIELDS):
            tag = candidate["fields"]["tag"]
            counts[tag] = counts.get(tag, 0) + 1
    return {tag for tag, count in counts.items() if cut["mult"] and count >= cut["mult"]}


def _moved(cut, field, value):
    other = dict(cut)
    other[field] = value
    return other


def _at(candidate, mult=1):
    return dict(mult=mult, **{field + "_max": _limit(candidate, field) for field in FIELDS})


def _equal_cut(members, negative=False):
    """Every limit equal to one track, each limit deciding a bit."""
    order = sorted(members, key=lambda c: -sum(c["track"][field] < 0 for field in FIELDS[:3]))
    for candidate in (order if negative else members):
        cut = _at(candidate)
        chosen = _decisions(members, cut)
        if all(_limit(candidate, field) > 0
               and _decisions(members, _moved(cut, field + "_max", _limit(candidate, field) - 1)) != chosen
               for field in FIELDS):
            return candidate, cut
    raise AssertionError("case lacks a track that decides a cut at all four limits")


def _below_cut(members, field, skip=()):
    """One limit one below a track, the others equal to it."""
    for candidate in members:
        if id(candidate) in skip or _limit(candidate, field) == 0:
            continue
        cut = _at(candidate)
        cut[field + "_max"] -= 1
        if _decisions(members, _moved(cut, field + "_max", _limit(candidate, field))) != _decisions(members, cut):
            return candidate, cut
    raise AssertionError(f"case lacks a track that decides a cut one below its {field}")


def _full(mult):
    return dict(mult=mult, **{field + "_max": FIELD_MAX[field] for field in FIELDS})


def _largest(members, mult):
    return dict(mult=mult, **{field + "_max": max(_limit(c, field) for c in members) for field in FIELDS})


def _program(case, cuts, log=True):
    for j, cut in enumerate(cuts):
        for offset, word in enumerate(cut_words(**cut)):
            case.board.write(REG_CUT + 4 * j + offset, word, log=log)


def _bit(result, j):
    return tuple(frame["decisions"][bc] >> j & 1 for frame in result.frames for bc in range(8))


def _check_edges(case, cuts, edges):
    """Each edge, moved by its step in the model, changes its decision bit."""
    result = case.run()
    for j, field, value in edges:
        moved = list(cuts)
        moved[j] = _moved(cuts[j], field, value)
        _program(case, moved, log=False)
        _require(_bit(case.run(), j) != _bit(result, j), f"cut {j} that {field} {value} would change")
    _program(case, cuts, log=False)
    return case.run()


def cuts(seed, slots=None):
    """Limits equal to a track, one below it, the largest values and all ones."""
    case, members = _cut_stream("cuts", seed)
    used = set()
    equal, equal_cut = _equal_cut(members)
    used.add(id(equal))
    chosen = [equal_cut]
    for field in FIELDS:
        candidate, cut = _below_cut(members, field, used)
        used.add(id(candidate))
        chosen.append(cut)

    def median(field):
        return sorted(_limit(candidate, field) for candidate in members)[len(members) // 2]

    chosen += [_largest(members, 2), _moved(_full(3), "chi2_max", median("chi2")),
               _moved(_full(2), "invpt_max", median("invpt"))]

    edges = [(0, field + "_max", chosen[0][field + "_max"] - 1) for field in FIELDS]
    edges += [(1 + i, field + "_max", chosen[1 + i][field + "_max"] + 1) for i, field in enumerate(FIELDS)]
    edges += [(6, "mult", 2), (7, "mult", 1)]
    _program(case, chosen)
    case.board.counters["late_tracks"] = 0
    result = _check_edges(case, chosen, edges)
    for j in (0, 5, 6, 7):
        _require(set(_bit(result, j)) == {0, 1}, f"decision bit {j} both set and clear")
    _require(_count(result, lambda candidate: True) > 60, "candidates")
    return case


def cuts_zero(seed, slots=None):
    """Zero limits, mult 0, and limits equal to tracks of negative values."""
    case, members = _cut_stream("cuts_zero", seed)
    chosen = [_moved(_full(1), field + "_max", 0) for field in FIELDS]
    chosen.append(_full(0))
    equal, equal_cut = _equal_cut(members, negative=True)
    chosen += [equal_cut, _largest(members, 1), _full(1)]

    edges = [(j, field + "_max", FIELD_MAX[field]) for j, field in enumerate(FIELDS)]
    edges += [(4, "mult", 1)]
    edges += [(5, field + "_max", equal_cut[field + "_max"] - 1) for field in FIELDS]
    _program(case, chosen)
    case.board.counters["late_tracks"] = 0
    result = _check_edges(case, chosen, edges)
    _require(any(equal["track"][field] < 0 for field in FIELDS[:3]), "a negative value at a limit")
    for j in range(5, 8):
        _require(set(_bit(result, j)) == {0, 1}, f"decision bit {j} both set and clear")
    return case


def dec_miss(seed, slots=None):
    """The smoke stream with missing slots of four causes, in and out of accepted windows."""
    case = smoke(seed)
    case.name = "dec_miss"
    timing = case.timing

    def window(tag):
        first = (tag >> 3) + timing["win_off"] - timing["K"]
        return range(first, first + timing["W"])

    accepted = [bc - timing["acc_delay"] for bc in case.accepts]
    inside = {n for tag in accepted for n in window(tag)}

    def candidate_slots(chain):
        return [n for n in range(case.slots) if case.frames[chain][n] >> 272 & 0xFF == TYPE_CANDIDATE
                and "error" not in (case.plan[chain][n] or "")]

    def mark(chain, n, payload, note):
        case.frames[chain][n] = payload
        case.plan[chain][n] = f"{case.plan[chain][n]}, {note}"

    # CRC: one stub bit of the middle candidate of the event over three slots
    spanning = [n for n in range(case.slots) if case.plan[0][n] == "spanning event"]
    middle = spanning[1]
    mark(0, middle, case.frames[0][middle] ^ 1 << 100, "CRC error")

    # Type inside another accepted window, on chain B
    busy_b = {n for n in range(case.slots) if "error" in (case.plan[1][n] or "")}
    typed = next(n for n in candidate_slots(1)
                 if n in inside and not any(n in window(tag) and busy_b & set(window(tag)) for tag in accepted))
    record = case.frames[1][typed] >> 16 & (1 << 256) - 1
    mark(1, typed, input_payload(typed, 0x02, record), "type error")

    # Sector and slot number outside every accepted window
    outside_a = [n for n in candidate_slots(0) if n not in inside and n > middle]
    outside_b = [n for n in candidate_slots(1) if n not in inside and n > middle]
    sector_slot = outside_a[0]
    number_slot = next(n for n in outside_b if n != sector_slot)
    tag = case.frames[0][sector_slot] >> 260 & 0xFFF
    mark(0, sector_slot, input_payload(sector_slot, TYPE_CANDIDATE,
                                       record_of(case.candidate("six", tag, 17))), "sector error")
    record = case.frames[1][number_slot] >> 16 & (1 << 256) - 1
    mark(1, number_slot, input_payload(number_slot + 8, TYPE_CANDIDATE, record), "slot number error")

    result = case.run()
    spanning_tag = case.frames[0][spanning[0]] >> 260 & 0xFFF
    decision = result.frame((spanning_tag >> 3) + timing["dec_delay"])
    _require(decision["status"] & 0x28 == 0x08 and decision["tracks"][0] >> 95 & 1,
             "dec_miss_a beside a present chain A track in the decision frame of the corrupted event")
    flags = [daq[3] for daq in result.daq]
    _require(any(flag & 0x2 for flag in flags) and any(flag & 0x4 for flag in flags),
             "records with dec_miss_a and with dec_miss_b")
    _require(any(flag & 0x6 == 0 for flag in flags), "a record without a missing slot")
    counters = result.counters
    _require(counters[0]["sector_errors"] == 1 and counters[1]["type_errors"] == 1, "a sector and a type error")
    _require(counters[0]["crc_errors"] == 2 and counters[1]["crc_errors"] == 1, "three CRC errors")
    return case


DAQ_RATE_HZ = 50000
DAQ_RATE_SLOTS = 4000


def daq_rate(seed, slots=None):
    """Poisson accepts at 50 kHz over a busy stream, each event with members."""
    slots = slots or DAQ_RATE_SLOTS
    case = Case("daq_rate", seed, slots + 24, sectors=(3, 12, 17, 30))
    sectors = ((3, 12), (17, 30))
    timing = case.timing
    low = timing["win_off"] - timing["K"]
    kinds = ["six", "five", "six_stray", "four", "six", "three", "five_stray"]

    for n in range(2, slots):
        for chain in (0, 1):
            kind = kinds[int(case.rng.integers(0, len(kinds)))]
            case.put(chain, n, case.candidate(kind, case.event_tag(n), sectors[chain][n % 2]), note=kind)

    # Accept times drawn with exponential gaps of 1/50 kHz, one BC at most once
    mean_gap_bc = 1.0 / (DAQ_RATE_HZ * 25e-9)
    bc = float(timing["acc_delay"] + 80)
    accepts = []
    while True:
        bc += case.rng.exponential(mean_gap_bc)
        event = int(bc) - timing["acc_delay"]
        if event // 8 + low + 1 >= slots - 8:
            break
        if accepts and int(bc) == accepts[-1]:
            continue
        accepts.append(int(bc))
        n = event // 8 + low
        for chain in (0, 1):
            case.put(chain, n + chain, case.candidate("six", event % 4096, sectors[chain][(n + chain) % 2]),
                     note="accepted event")
    case.accepts = accepts
    result = case.run()
    _require(len(result.daq) == len(accepts), f"{len(accepts)} records")
    _require(sum(1 for record in result.daq if record[11] > 0) == len(accepts),
             "candidates in every record")
    return case


CASES = {"daq_burst": daq_burst, "cuts": cuts, "cuts_zero": cuts_zero, "dec_miss": dec_miss,
         "daq_rate": daq_rate, **CONTROL_CASES}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ltf.top_cases")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    case = CASES[args.case](args.seed)
    case.write(args.out)
    result = case.result
    print(f"{args.case}: {case.slots} slots, {len(result.frames)} frames, "
          f"{_count(result, lambda candidate: True)} candidates, {len(result.daq)} DAQ records -> {args.out}")


if __name__ == "__main__":
    main()
