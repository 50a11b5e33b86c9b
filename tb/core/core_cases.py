#!/usr/bin/env python3
# ===========================================================================
# core_cases.py  Stimulus and expected results for the core testbench
# ===========================================================================
import argparse
import copy
import os
import random
import sys
from itertools import combinations

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

MAX_SLOTS = 4096
RESET_SCORE = (6, 0, 0, 0)
DEFAULT_PATTERN = 31

ADDR_CONTROL = 0x000002
ADDR_SCORE = {4: 0x000400, 6: 0x000401, 8: 0x000402}
ADDR_DUP = 0x000403
ADDR_LATE = 0x000404
ADDR_DUPLICATES = 0x000407
ADDR_PARITY = (0x000405, 0x000406)
ADDR_CUT = 0x000410
ADDR_KPHI = (0x001000, 0x001100)
ADDR_ROLES = 0x001200

# parity error counts that the testbench drives into core_regs
PARITY_INPUTS = (0x1234, 0xBEEF)


# ---------------------------------------------------------------------------
# Integers and formats
# ---------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def sat(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    return max(low, min(high, value))


def pack_record(tag, sector, hitmap, seed, stubs, reserved=0):
    record = tag << 244 | sector << 239 | hitmap << 233 | unsigned(seed, 8) << 225
    record |= unsigned(reserved, 33) << 192
    for layer, (phi, z) in enumerate(stubs):
        record |= (unsigned(phi, 16) << 16 | unsigned(z, 16)) << (32 * layer)
    return record


def record_fields(record):
    stubs = []
    for layer in range(6):
        word = record >> (32 * layer) & 0xFFFFFFFF
        stubs.append((signed(word >> 16, 16), signed(word, 16)))
    return dict(tag=record >> 244 & 0xFFF, sector=record >> 239 & 0x1F,
                hitmap=record >> 233 & 0x3F, seed=signed(record >> 225, 8), stubs=stubs)


def stub_word(record, layer):
    return record >> (32 * layer) & 0xFFFFFFFF


def pack_track(valid, default, late, pattern, tag, sector, invpt, phi0, tanl, z0, chi2):
    return (valid << 95 | default << 94 | late << 93 | pattern << 88 | (tag & 0xFF) << 80
            | sector << 75 | unsigned(invpt, 13) << 62 | unsigned(phi0, 13) << 49
            | unsigned(tanl, 12) << 37 | unsigned(z0, 12) << 25 | chi2 << 13)


def daq_entry(chain, record, track, lanes):
    """Candidate entry bytes 0 to 59 as one integer, byte 0 first, late flag zero."""
    flags = chain << 7 | int(track["default"]) << 6 | int(track["duplicate"]) << 5
    flags |= int(any(l["perr"] for l in lanes if l is not None)) << 3
    entry = record << 224 | flags << 216 | track["pattern"] << 208
    for k, name in enumerate(("invpt", "phi0", "tanl", "z0", "chi2")):
        entry |= unsigned(track[name], 16) << (192 - 16 * k)
    for k, l in enumerate(lanes):
        if l is not None:
            entry |= (l["dof"] << 12 | l["chi2"]) << (96 - 16 * k)
    return entry


# ---------------------------------------------------------------------------
# Patterns and lanes (section 4)
# ---------------------------------------------------------------------------

PATTERNS = [tuple(range(6))]
PATTERNS += [tuple(L for L in range(6) if L != p) for p in range(6)]
PATTERNS += [tuple(L for L in range(6) if L not in pair) for pair in combinations(range(6), 2)]


def lane_of(pid):
    if pid == 0:
        return 0
    if pid <= 6:
        return pid
    a, b = [L for L in range(6) if L not in PATTERNS[pid]]
    return (4 * (a + b + 2)) % 7


def lanes_for_hitmap(hitmap):
    layers = tuple(L for L in range(6) if hitmap >> L & 1)
    if len(layers) < 4:
        return {}
    fits = {}
    for size in (len(layers), len(layers) - 1):
        if size < 4:
            continue
        for subset in combinations(layers, size):
            pid = PATTERNS.index(subset)
            assert lane_of(pid) not in fits
            fits[lane_of(pid)] = pid
    return fits


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def score_word(a, b=0, b_en=0, offset=0):
    return offset << 16 | b_en << 8 | b << 4 | a


def cut_words(invpt_max=0, tanl_max=0, z0_max=0, chi2_max=0, mult=0):
    return [invpt_max, tanl_max, z0_max, mult << 16 | chi2_max]


class Registers:
    def __init__(self):
        self.words = {ADDR_CONTROL: 0, ADDR_SCORE[4]: 6, ADDR_SCORE[6]: 6,
                      ADDR_SCORE[8]: 6, ADDR_DUP: 0}
        for j in range(32):
            self.words[ADDR_CUT + j] = 0
        self.roles = [[r if r < 4 else 7 for r in range(12)] for _ in range(3)]
        self.late = 0
        self.duplicates = 0

    def reset(self):
        # kphi is LUT RAM and keeps its contents through a reset
        fresh = Registers()
        fresh.kphi = self.kphi
        return fresh

    def write(self, address, data):
        for chain, base in enumerate(ADDR_KPHI):
            if base <= address < base + 96:
                sector, layer = divmod(address - base, 6)
                self.kphi[chain][sector][layer] = signed(data, 18)
                return
        if ADDR_ROLES <= address < ADDR_ROLES + 48:
            size, row = divmod(address - ADDR_ROLES, 16)
            if row < 12:
                self.roles[size][row] = data & 7
            return
        # a one-field register keeps its value on a word outside its range
        if address == ADDR_DUP and data > 6:
            return
        if ADDR_CUT <= address < ADDR_CUT + 32 and (address - ADDR_CUT) % 4 != 3:
            if data >> (13 if (address - ADDR_CUT) % 4 == 0 else 12):
                return
        if address in self.words:
            self.words[address] = data & 0xFFFFFFFF
            return
        raise ValueError("no register at %06x" % address)

    def read(self, address):
        if address == 0:
            return 0x4C544631
        if address == ADDR_CONTROL:
            return self.words[ADDR_CONTROL] & 3
        if address in ADDR_SCORE.values() or address == ADDR_DUP:
            return self.words[address]
        if address == ADDR_LATE:
            return self.late
        if address == ADDR_DUPLICATES:
            return self.duplicates
        if address in ADDR_PARITY:
            return PARITY_INPUTS[ADDR_PARITY.index(address)]
        if ADDR_CUT <= address < ADDR_CUT + 32:
            mask = (0x1FFF, 0xFFF, 0xFFF, 0x30FFF)[(address - ADDR_CUT) % 4]
            return self.words[address] & mask
        for chain, base in enumerate(ADDR_KPHI):
            if base <= address < base + 96:
                sector, layer = divmod(address - base, 6)
                return unsigned(self.kphi[chain][sector][layer], 32)
        if ADDR_ROLES <= address < ADDR_ROLES + 48:
            size, row = divmod(address - ADDR_ROLES, 16)
            return self.roles[size][row] if row < 12 else 0
        return 0

    @property
    def run(self):
        return self.words[ADDR_CONTROL] & 1

    def scores(self):
        regs = {}
        for dof, address in ADDR_SCORE.items():
            w = self.words[address]
            regs[dof] = (w & 15, w >> 4 & 15, w >> 8 & 1, w >> 16)
        return regs

    def cuts(self):
        cuts = []
        for j in range(8):
            w = [self.words[ADDR_CUT + 4 * j + k] for k in range(4)]
            cuts.append(dict(invpt_max=w[0] & 0x1FFF, tanl_max=w[1] & 0xFFF,
                             z0_max=w[2] & 0xFFF, chi2_max=w[3] & 0xFFF, mult=w[3] >> 16 & 3))
        return cuts


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------

def lane(ran=0, perr=0, pattern=0, invpt=0, phi0=0, tanl=0, z0=0, d0=0, chi2=0, dof=0):
    return dict(ran=ran, perr=perr, pattern=pattern, invpt=invpt, phi0=phi0, tanl=tanl,
                z0=z0, d0=d0, chi2=chi2, dof=dof)


class SlotIn:
    """What the link receiver and the engine give for one read slot of one chain."""

    def __init__(self, strobe=True, present=False, missing=False, record=0, done=True,
                 lanes=None):
        self.strobe = strobe
        self.present = present
        self.missing = missing
        self.record = record
        self.done = done
        self.lanes = lanes if lanes is not None else [lane() for _ in range(7)]


class Segment:
    def __init__(self, slots, K=2, C=12, D=12, W=3, O=4, F=12, tail=0, pre=30, reset=False,
                 abrupt=False):
        self.slots = slots
        self.K, self.C, self.D, self.W, self.O, self.F = K, C, D, W, O, F
        self.tail, self.pre, self.reset, self.abrupt = tail, pre, reset, abrupt
        self.writes = []
        self.mid_writes = []
        self.readback = []
        self.links = [[SlotIn(present=False) for _ in range(slots)] for _ in (0, 1)]

    def write(self, address, data):
        self.writes.append((address, data & 0xFFFFFFFF))

    def write_at(self, slot, cycle, address, data):
        """A write in the running segment, issued in the given slot and cycle (1 to 18)."""
        self.mid_writes.append((slot, cycle, address, data & 0xFFFFFFFF))

    def put(self, chain, r, slot):
        self.links[chain][r] = slot


# ---------------------------------------------------------------------------
# Reference from the specification
# ---------------------------------------------------------------------------

def score(chi2, regs):
    a, b, b_en, offset = regs
    x = chi2 * 64
    return (x >> a) + ((x >> b) if b_en else 0) + offset


def select(lanes, scores):
    best, best_score = None, None
    for k, result in enumerate(lanes):
        if not result["ran"] or result["perr"]:
            continue
        value = score(result["chi2"], scores.get(result["dof"], RESET_SCORE))
        if best is None or value < best_score:
            best, best_score = k, value
    return best


def residuals(fields, kphi):
    values = []
    for layer, (phi, z) in enumerate(fields["stubs"]):
        values.append(sat(phi - ((fields["seed"] * kphi[layer]) >> 8), 18))
        values.append(z)
    return values


def passes(track, cut):
    return (abs(track["invpt"]) <= cut["invpt_max"] and abs(track["tanl"]) <= cut["tanl_max"]
            and abs(track["z0"]) <= cut["z0_max"] and track["chi2"] <= cut["chi2_max"])


def settings_by_slot(regs, seg):
    """Registers in force in each core slot. A write issued in slot s takes
    effect at the end of that slot, and run only arms at a resync."""
    table = []
    current = copy.deepcopy(regs)
    for b in range(seg.slots + 8):
        table.append(current)
        changes = [w for w in seg.mid_writes if w[0] == b]
        if changes:
            current = copy.deepcopy(current)
            for _, _, address, data in changes:
                current.write(address, data)
    return table


def reference_segment(regs, seg):
    settings = settings_by_slot(regs, seg)
    tracks = ([], [])
    out = dict(frames={}, daq={}, engine={}, late=0, duplicates=0,
               kphi=[[list(row) for row in table] for table in regs.kphi])

    # tracks of every read slot
    for chain in (0, 1):
        history = []
        for r in range(seg.slots):
            # the selector and the duplicate filter judge read slot r in slot r+2
            scores = settings[r + 2].scores()
            dup_limit = settings[r + 2].words[ADDR_DUP]
            slot = seg.links[chain][r]
            missing = (not slot.strobe) or slot.missing or r < seg.K
            present = slot.present and not missing
            t = dict(missing=missing, present=present, duplicate=False, lane=None)
            out["engine"][(r, chain)] = None
            if present:
                fields = record_fields(slot.record)
                assert fields["sector"] // 16 == chain, "the link receiver drops a wrong half"
                sector = fields["sector"] % 16
                out["engine"][(r, chain)] = (residuals(fields, regs.kphi[chain][sector]),
                                             fields["hitmap"], sector, fields["seed"])
                short = bin(fields["hitmap"]).count("1") < 4
                if not short and slot.done:
                    t["lane"] = select(slot.lanes, scores)
                t["default"] = t["lane"] is None
                t["fields"] = fields
                if t["default"]:
                    t.update(pattern=DEFAULT_PATTERN, invpt=0, phi0=0, tanl=0, z0=0, chi2=4095,
                             d0=0)
                else:
                    chosen = slot.lanes[t["lane"]]
                    t.update({name: chosen[name] for name in
                              ("pattern", "invpt", "phi0", "tanl", "z0", "chi2", "d0")})

                # duplicates against the kept tracks of the last 7 read slots
                history = [h for h in history if h["r"] >= r - 7]
                if not t["default"]:
                    if dup_limit:
                        for h in history:
                            if (h["fields"]["tag"], h["fields"]["sector"]) != \
                                    (fields["tag"], fields["sector"]):
                                continue
                            common = set(PATTERNS[t["pattern"]]) & set(PATTERNS[h["pattern"]])
                            shared = sum(1 for L in common if stub_word(h["record"], L)
                                         == stub_word(slot.record, L))
                            if shared >= dup_limit:
                                t["duplicate"] = True
                                break
                    if not t["duplicate"]:
                        history.append(dict(r=r, fields=fields, pattern=t["pattern"],
                                            record=slot.record))
                out["duplicates"] += t["duplicate"]
                t["word"] = pack_track(1, int(t["default"]), 0, t["pattern"], fields["tag"],
                                       fields["sector"], t["invpt"], t["phi0"], t["tanl"],
                                       t["z0"], t["chi2"])
            else:
                t["word"] = 0
            tracks[chain].append(t)

            # lanes that ran on a candidate of four layers or more, as the
            # engine reports them
            entry = None
            if present:
                fitted = slot.done and bin(t["fields"]["hitmap"]).count("1") >= 4
                lanes = [l if fitted and l["ran"] else None for l in slot.lanes]
                entry = daq_entry(chain, slot.record, t, lanes)
            out["daq"][(r, chain)] = dict(
                word=t["word"], tag=record_fields(slot.record)["tag"] if present else None,
                duplicate=int(t["duplicate"]), missing=int(missing), present=int(present),
                entry=entry)

    def missing(chain, r):
        return True if r < 0 else tracks[chain][r]["missing"]

    # frames 0 to slots, frame N written in slot N-1. The tracks still in
    # flight at the end of the segment are followed to frame slots+3 for the
    # late count, because the testbench lets them drain before reading it.
    counts = {}
    stopped = min([s + 1 for s, _, address, data in seg.mid_writes
                   if address == ADDR_CONTROL and not data & 1] + [seg.slots + 4])
    for N in range(seg.slots + 4):
        r = N - 4
        # tracks of read slot r are cut in slot r+3, the decisions of frame N
        # are taken in slot N-1
        cuts = settings[max(N - 1, 0)].cuts()
        words = [0, 0]
        for chain in (0, 1):
            if r < 0 or r >= seg.slots:
                continue
            t = tracks[chain][r]
            if not t["present"] or t["duplicate"]:
                continue
            tag = t["fields"]["tag"]
            late = ((tag >> 3) + seg.D - N) % 512 > 31
            if late:
                out["late"] += 1
            elif not t["default"]:
                for j, cut in enumerate(cuts):
                    if passes(t, cut):
                        counts.setdefault(tag, [0] * 8)[j] += 1
            words[chain] = t["word"] | late << 93

        if N > seg.slots:
            continue
        e = N - seg.D
        decisions = 0
        for bc in range(8):
            tally = counts.pop((8 * e + bc) % 4096, [0] * 8)
            byte = sum(1 << j for j, cut in enumerate(cuts)
                       if cut["mult"] and tally[j] >= cut["mult"])
            decisions |= byte << (8 * (7 - bc))
        window = range(e + seg.O, e + seg.O + seg.W)
        assert all(x <= r for x in window), "dec_delay below win_off + W + 3"
        status = (missing(0, r) << 5 | missing(1, r) << 4
                  | any(missing(0, x) for x in window) << 3
                  | any(missing(1, x) for x in window) << 2)
        if regs.run and N < stopped:
            bits = (N % 256) << 264 | status << 256 | decisions << 192 | words[0] << 96 | words[1]
        else:
            bits = (N % 256) << 264 | 0x40 << 256
        out["frames"][N] = bits
    return out


# ---------------------------------------------------------------------------
# Cross-check against the project model
# ---------------------------------------------------------------------------

def model_board_class():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    from ltf import fit, formats, system

    class StubBoard(system.Board):
        """The model's board with the fit engine replaced by the testbench's lane results."""

        def _fit(self, chain, r, record, fields):
            slot = self.stub_links[chain][r]
            results = [None] * 7
            if slot.done and bin(fields["hitmap"]).count("1") >= 4:
                for k, l in enumerate(slot.lanes):
                    if l["ran"]:
                        results[k] = dict(invpt=l["invpt"], phi0=l["phi0"], tanl=l["tanl"],
                                          z0=l["z0"], d0=l["d0"], chi2=l["chi2"], dof=l["dof"],
                                          pid=l["pattern"], lane=k, parity_error=bool(l["perr"]))
            best, scores = fit.select(results, self.score_regs())
            if best is None:
                track = fit.default_result()
            else:
                track = dict(results[best])
                track.update(pattern=track["pid"], default=False)
            track["lanes"] = results
            track["scores"] = scores
            return dict(chain=chain, read_slot=r, record=record, fields=fields, track=track,
                        duplicate=False, late=False)

    return StubBoard, formats, fit


def model_segment(board, formats, seg, kphi):
    for address, value in ((0x000300, seg.K), (0x000301, seg.C), (0x000302, seg.D),
                           (0x000303, seg.W), (0x000304, seg.O)):
        board.write(address, value)
    frames = ([], [])
    for chain in (0, 1):
        for n in range(seg.slots - seg.K):
            slot = seg.links[chain][n + seg.K]
            if not slot.strobe or slot.missing:
                frames[chain].append(None)
            elif slot.present:
                frames[chain].append(formats.input_payload(n, 1, slot.record))
            else:
                frames[chain].append(formats.input_payload(n, 0, 0))
    board.stub_links = seg.links
    result = board.run(frames[0], frames[1], read_slots=seg.slots)
    return {f["number"]: f["payload"] >> 16 for f in result.frames}, result


def cross_check(case, expected):
    """Compare the frames and counters of every segment with the model's board."""
    StubBoard, formats, fit = model_board_class()
    board = None
    compared = 0
    for seg, ours in zip(case, expected):
        if board is None or seg.reset:
            board = StubBoard()
        for address, data in seg.writes:
            board.write(address, data)
        frames, result = model_segment(board, formats, seg, ours["kphi"])
        # the model takes register writes between runs only
        if seg.mid_writes:
            for _, _, address, data in seg.mid_writes:
                board.write(address, data)
            continue
        for N in range(seg.slots + 1):
            if frames[N] != ours["frames"][N]:
                raise SystemExit("model disagrees on frame %d: model %068x, reference %068x"
                                 % (N, frames[N], ours["frames"][N]))
            compared += 1
        late = sum(1 for c in result.candidates()
                   if c["late"] and not c["duplicate"] and c["read_slot"] < seg.slots)
        if late != ours["late"]:
            raise SystemExit("model counts %d late tracks, reference %d"
                             % (late, ours["late"]))
        duplicates = sum(1 for c in result.candidates() if c["duplicate"])
        if duplicates != ours["duplicates"]:
            raise SystemExit("model finds %d duplicates, reference %d"
                             % (duplicates, ours["duplicates"]))
        ours["entries"] = check_entries(seg, ours, result)
    # residuals of every candidate with the model's own function
    for seg, ours in zip(case, expected):
        for (r, chain), engine in ours["engine"].items():
            if engine is None:
                continue
            fields = record_fields(seg.links[chain][r].record)
            row = ours["kphi"][chain][fields["sector"] % 16]
            if fit.residuals(dict(fields), row) != engine[0]:
                raise SystemExit("model residuals differ at read slot %d" % r)
    return compared


def check_entries(seg, ours, result):
    """DAQ candidate entries of one segment against the model's packing."""
    system = sys.modules["ltf.system"]
    checked = 0
    for candidate in result.candidates():
        r, chain = candidate["read_slot"], candidate["chain"]
        if r >= seg.slots:
            continue
        model = int.from_bytes(system._daq_candidate(dict(candidate, late=False)), "big")
        reference = ours["daq"][(r, chain)]["entry"]
        if model != reference:
            raise SystemExit("model DAQ entry differs at read slot %d chain %d\n"
                             "  model     %0120x\n  reference %0120x"
                             % (r, chain, model, reference or 0))
        checked += 1
    present = sum(1 for d in ours["daq"].values() if d["present"])
    if checked != present:
        raise SystemExit("model has %d DAQ entries, reference %d" % (checked, present))
    return checked


# ---------------------------------------------------------------------------
# Random material
# ---------------------------------------------------------------------------

def random_stubs(rng, extreme=False):
    if extreme:
        pick = lambda: rng.choice([-32768, -32767, -1, 0, 1, 32766, 32767])
        return [(pick(), pick()) for _ in range(6)]
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(6)]


def random_hitmap(rng):
    roll = rng.random()
    if roll < 0.35:
        return 0x3F
    if roll < 0.65:
        return 0x3F & ~(1 << rng.randrange(6))
    if roll < 0.85:
        a, b = rng.sample(range(6), 2)
        return 0x3F & ~(1 << a) & ~(1 << b)
    return rng.randrange(64)


def fit_lanes(rng, hitmap, tie_chi2=None, parity_rate=0.08):
    fits = lanes_for_hitmap(hitmap)
    lanes = []
    for k in range(7):
        if k in fits:
            pid = fits[k]
            chi2 = tie_chi2 if tie_chi2 is not None else rng.choice(
                [rng.randrange(4096), rng.randrange(64), 4095, 0])
            lanes.append(lane(ran=1, perr=int(rng.random() < parity_rate), pattern=pid,
                              invpt=rng.randint(-4096, 4095), phi0=rng.randint(-4096, 4095),
                              tanl=rng.randint(-2048, 2047), z0=rng.randint(-2048, 2047),
                              d0=rng.randint(-4096, 4095), chi2=chi2,
                              dof=2 * len(PATTERNS[pid]) - 4))
        else:
            # an idle lane carries rubbish that must never be chosen
            lanes.append(lane(ran=0, perr=rng.randrange(2), pattern=rng.randrange(32),
                              invpt=rng.randint(-4096, 4095), chi2=rng.randrange(4096),
                              dof=rng.choice([0, 4, 6, 8])))
    return lanes


def random_record(rng, chain, tag=None, sector=None, hitmap=None, stubs=None):
    return pack_record(tag if tag is not None else rng.randrange(4096),
                       sector if sector is not None else 16 * chain + rng.randrange(16),
                       hitmap if hitmap is not None else random_hitmap(rng),
                       rng.randint(-128, 127), stubs or random_stubs(rng, rng.random() < 0.1),
                       reserved=rng.getrandbits(33) if rng.random() < 0.2 else 0)


def random_candidate(rng, chain, record=None, **fields):
    record = record if record is not None else random_record(rng, chain, **fields)
    hitmap = record >> 233 & 0x3F
    lanes = fit_lanes(rng, hitmap, tie_chi2=rng.randrange(16) if rng.random() < 0.1 else None)
    if not lanes_for_hitmap(hitmap) and rng.random() < 0.5:
        # fewer than four layers: lanes that claim to have run must be ignored
        for k in rng.sample(range(7), 3):
            lanes[k] = lane(ran=1, pattern=k, chi2=rng.randrange(8), dof=6)
    return SlotIn(present=True, record=record, done=rng.random() > 0.03, lanes=lanes)


def random_empty(rng):
    roll = rng.random()
    if roll < 0.08:
        return SlotIn(strobe=False)
    if roll < 0.16:
        return SlotIn(missing=True, present=rng.random() < 0.5,
                      record=rng.getrandbits(256))
    return SlotIn(present=False, done=rng.random() < 0.7)


def random_kphi(seg, rng):
    for chain in (0, 1):
        for index in range(96):
            value = rng.choice([rng.randint(-131072, 131071), -131072, 131071, 0, -1])
            seg.write(ADDR_KPHI[chain] + index, unsigned(value, 18))


def random_registers(seg, rng, scores=True, cuts=True):
    if scores:
        for dof in (4, 6, 8):
            seg.write(ADDR_SCORE[dof], score_word(rng.randrange(16), rng.randrange(16),
                                                  rng.randrange(2), rng.choice(
                                                      [0, rng.randrange(65536), 65535]))
                      | rng.choice([0, rng.getrandbits(7) << 9]))
    if cuts:
        for j in range(8):
            words = cut_words(rng.randrange(8192), rng.randrange(4096), rng.randrange(4096),
                              rng.randrange(4096), rng.randrange(4))
            if rng.random() < 0.4:
                words = cut_words(rng.randrange(2048, 8192), rng.randrange(1024, 4096),
                                  rng.randrange(1024, 4096), rng.randrange(1024, 4096),
                                  rng.randrange(1, 4))
            for k, word in enumerate(words):
                seg.write(ADDR_CUT + 4 * j + k, word)


def fill_random(seg, rng, chains=(0, 1), busy=0.7, tags=None):
    for chain in chains:
        for r in range(seg.slots):
            if rng.random() < busy:
                tag = rng.choice(tags(r)) if tags else None
                seg.put(chain, r, random_candidate(rng, chain, tag=tag))
            else:
                seg.put(chain, r, random_empty(rng))


def near_tags(seg, rng):
    """Tags whose decisions fall close to the frames that carry them."""
    def tags(r):
        base = r + 4 - seg.D
        return [((base + delta) * 8 + rng.randrange(8)) % 4096
                for delta in (-2, -1, 0, 1, 5, 20, 27, 28, 29, 40)]
    return tags


# ---------------------------------------------------------------------------
# Hand-built cases
# ---------------------------------------------------------------------------

SIX = 0x3F


def six_lanes(chi2s, perrs=(), dofs=None, values=None):
    lanes = []
    for k in range(7):
        lanes.append(lane(ran=1, perr=int(k in perrs), pattern=k, chi2=chi2s[k],
                          dof=(8 if k == 0 else 6) if dofs is None else dofs[k],
                          invpt=10 * k + 1, phi0=-20 * k, tanl=k, z0=-k, d0=k + 100))
    return lanes


def case_select(rng):
    first = Segment(40)
    random_kphi(first, rng)
    first.write(ADDR_CONTROL, 1)
    put = lambda r, chain, lanes, hitmap=SIX, done=True: first.put(chain, r, SlotIn(
        present=True, done=done, lanes=lanes,
        record=random_record(rng, chain, hitmap=hitmap)))

    put(2, 0, six_lanes([9] * 7))                              # all equal: lane 0
    put(2, 1, six_lanes([10, 9, 9, 8, 9, 8, 8]))               # tie at 8: lane 3
    put(3, 0, six_lanes([50, 40, 90, 40, 60, 70, 45], perrs={1}))        # lane 3
    put(3, 1, six_lanes([50, 40, 90, 40, 60, 70, 45], perrs={1, 3}))     # lane 6
    put(4, 0, six_lanes([0, 40, 90, 40, 60, 70, 45], perrs={0}))         # lane 1
    put(4, 1, six_lanes([5] * 7, perrs=set(range(7))))          # all parity: default
    put(5, 0, six_lanes([4095] * 7))                           # chi2 at its limit
    put(5, 1, six_lanes([7] * 7), done=False)                  # no fit_done: default
    put(6, 0, six_lanes([1] * 7), hitmap=0b000111)             # three layers: default

    # five layers without layer 2, six lanes run and one idle
    fits = lanes_for_hitmap(SIX & ~4)
    lanes = [lane() for _ in range(7)]
    for k, pid in fits.items():
        lanes[k] = lane(ran=1, pattern=pid, chi2=30 + k, dof=2 * len(PATTERNS[pid]) - 4,
                        invpt=-k, z0=k)
    idle = [k for k in range(7) if k not in fits][0]
    lanes[idle] = lane(ran=0, pattern=3, chi2=0, dof=6)
    put(6, 1, lanes, hitmap=SIX & ~4)

    # four layers: one lane, then the same with a parity error
    fits = lanes_for_hitmap(0b110110)
    (k, pid), = fits.items()
    lanes = [lane(ran=0, chi2=0) for _ in range(7)]
    lanes[k] = lane(ran=1, pattern=pid, chi2=77, dof=4, invpt=-4096, phi0=4095, tanl=-2048,
                    z0=2047, d0=-4096)
    put(7, 0, lanes, hitmap=0b110110)
    lanes = [dict(l) for l in lanes]
    lanes[k]["perr"] = 1
    put(7, 1, lanes, hitmap=0b110110)

    for r in range(8, 40):
        for chain in (0, 1):
            first.put(chain, r, random_candidate(rng, chain))

    # weights per degree of freedom
    second = Segment(40, tail=9)
    second.write(ADDR_SCORE[8], score_word(7, 9, 1, 100))
    second.write(ADDR_SCORE[6], score_word(5, 7, 1, 3))
    second.write(ADDR_SCORE[4], score_word(6, 0, 0, 2000) | 0x7E00)
    put = lambda r, chain, lanes: second.put(chain, r, SlotIn(
        present=True, lanes=lanes, record=random_record(rng, chain, hitmap=SIX)))
    put(2, 0, six_lanes([64] * 7))
    put(2, 1, six_lanes([500, 200, 200, 200, 200, 200, 200]))
    put(3, 0, six_lanes([0, 1, 1, 1, 1, 1, 1]))
    put(3, 1, six_lanes([10, 10, 10, 10, 10, 10, 10], dofs=[4, 6, 8, 4, 6, 8, 9]))
    put(4, 0, six_lanes([3, 2, 3, 2, 3, 2, 3], dofs=[4, 4, 4, 4, 4, 4, 4]))
    for r in range(5, 40):
        for chain in (0, 1):
            second.put(chain, r, random_candidate(rng, chain))
    second.readback = [ADDR_SCORE[4], ADDR_SCORE[6], ADDR_SCORE[8]]
    return [first, second]


def case_duplicates(rng):
    segments = []
    for limit in (4, 0, 9, 6):
        seg = Segment(50, tail=rng.randrange(24))
        if not segments:
            random_kphi(seg, rng)
            seg.write(ADDR_CONTROL, 1)
        seg.write(ADDR_DUP, limit)
        base = random_stubs(rng)

        def variant(shared, layers=range(6)):
            stubs = random_stubs(rng)
            for L in list(layers)[:shared]:
                stubs[L] = base[L]
            return stubs

        def best_lane(chain, r, hitmap, stubs, tag=100, sector=None, pick=0, chi2_default=None):
            sector = 3 + 16 * chain if sector is None else sector
            record = pack_record(tag, sector, hitmap, 5, stubs)
            fits = lanes_for_hitmap(hitmap)
            lanes = [lane() for _ in range(7)]
            for k, pid in fits.items():
                lanes[k] = lane(ran=1, pattern=pid, chi2=10 if k == pick else 200,
                                dof=2 * len(PATTERNS[pid]) - 4, invpt=k)
            seg.put(chain, r, SlotIn(present=True, record=record, lanes=lanes))

        for chain in (0, 1):
            best_lane(chain, 3, SIX, base)                              # kept
            best_lane(chain, 4, SIX, variant(4))                        # 4 shared: duplicate
            best_lane(chain, 5, SIX, variant(3))                        # 3 shared: kept
            best_lane(chain, 6, SIX, base, tag=101)                     # other tag
            best_lane(chain, 7, SIX, base, sector=4 + 16 * chain)       # other sector
            # four shared, but layer 0 is dropped by the chosen fit (lane 1, pattern 1)
            best_lane(chain, 8, SIX, variant(4, layers=[0, 1, 2, 3]), pick=1)
            best_lane(chain, 10, SIX, base)                             # 7 slots after 3
            best_lane(chain, 20, SIX, base)                             # fresh start
            best_lane(chain, 28, SIX, base)                             # 8 slots after 20
            # a default result with the same stubs is never a duplicate
            seg.put(chain, 29, SlotIn(present=True, record=pack_record(100, 3 + 16 * chain,
                                                                      0b000111, 5, base)))
            best_lane(chain, 30, 0b111100 | 0b11, base)
            for r in range(31, 50):
                if rng.random() < 0.8:
                    tag = rng.choice([100, 101])
                    shared = rng.randrange(7)
                    hitmap = rng.choice([SIX, SIX & ~(1 << rng.randrange(6)), 0b111100])
                    best_lane(chain, r, hitmap, variant(shared), tag=tag,
                              pick=rng.choice(list(lanes_for_hitmap(hitmap))))
        seg.readback = [ADDR_DUP, ADDR_DUPLICATES]
        segments.append(seg)
    return segments


def case_cuts(rng):
    seg = Segment(80, tail=5)
    random_kphi(seg, rng)
    seg.write(ADDR_CONTROL, 1)
    limits = [
        cut_words(100, 50, 60, 200, 1),
        cut_words(100, 50, 60, 200, 2),
        cut_words(100, 50, 60, 200, 3),
        cut_words(100, 50, 60, 200, 0),
        cut_words(0, 4095, 4095, 4095, 1),
        cut_words(8191, 4095, 4095, 4095, 1),
        cut_words(8191, 4095, 4095, 0, 1),
        cut_words(4096, 2048, 2048, 4095, 2),
    ]
    for j, words in enumerate(limits):
        for k, word in enumerate(words):
            seg.write(ADDR_CUT + 4 * j + k, word)
    fill_random(seg, rng, busy=0.8, tags=near_tags(seg, rng))

    def track(chain, r, tag, invpt, tanl=0, z0=0, chi2=0):
        record = pack_record(tag, 16 * chain + 2, SIX, 0, random_stubs(rng))
        lanes = [lane() for _ in range(7)]
        lanes[0] = lane(ran=1, pattern=0, chi2=chi2, dof=8, invpt=invpt, tanl=tanl, z0=z0)
        seg.put(chain, r, SlotIn(present=True, record=record, lanes=lanes))

    # event slot e = r + 4 - D + 2 keeps every track on time
    def tag_for(r, bc):
        return ((r + 4 - seg.D + 2) * 8 + bc) % 4096

    values = [(100, 50, 60, 200), (-100, -50, -60, 200), (101, 0, 0, 0), (-101, 0, 0, 0),
              (0, 51, 0, 0), (0, 0, -61, 0), (0, 0, 0, 201), (0, 0, 0, 0),
              (-4096, -2048, -2048, 4095), (4095, 2047, 2047, 4095)]
    r = 3
    for bc, (invpt, tanl, z0, chi2) in enumerate(values[:8]):
        track(0, r, tag_for(r, bc), invpt, tanl, z0, chi2)
        r += 1
    for invpt, tanl, z0, chi2 in values[8:]:
        track(1, r, tag_for(r, 0), invpt, tanl, z0, chi2)
        r += 1

    # multiplicity: 1 to 4 passing tracks of one tag from both chains
    r = 20
    for count in (1, 2, 3, 4):
        tag = ((r + 4 - seg.D + 3) * 8 + count) % 4096
        for k in range(count):
            track(k % 2, r + k // 2, tag, 10 * k, 0, 0, 5)
        r += 3
    seg.readback = [ADDR_CUT + k for k in range(32)] + [ADDR_LATE]
    return [seg]


def case_late(rng):
    seg = Segment(70, tail=17)
    random_kphi(seg, rng)
    seg.write(ADDR_CONTROL, 1)
    for k, word in enumerate(cut_words(8191, 4095, 4095, 4095, 1)):
        seg.write(ADDR_CUT + k, word)

    def track(chain, r, distance, bc=3, default=False, duplicate_of=None):
        event_slot = (r + 4 - seg.D + distance) % 512
        tag = (event_slot * 8 + bc) % 4096
        stubs = duplicate_of if duplicate_of is not None else random_stubs(rng)
        record = pack_record(tag, 16 * chain + 9, 0b000111 if default else SIX, 0, stubs)
        lanes = [lane() for _ in range(7)]
        lanes[0] = lane(ran=1, pattern=0, chi2=1, dof=8)
        seg.put(chain, r, SlotIn(present=True, record=record, lanes=lanes))
        return stubs

    plan = [(0, 0), (31, 0), (32, 0), (511, 0), (30, 0), (33, 0), (1, 0), (200, 0)]
    r = 3
    for distance, _ in plan:
        track(0, r, distance)
        track(1, r, (distance + 1) % 512)
        r += 1
    # a late default result and a late duplicate
    track(0, r, 40, default=True)
    r += 1
    seg.write(ADDR_DUP, 6)
    stubs = track(1, r, 0)
    track(1, r + 1, 0, duplicate_of=stubs)
    r += 2
    # decisions read exactly when d = 0 for tracks of consecutive slots
    for k in range(6):
        track(k % 2, r + k, 0, bc=k)
    seg.readback = [ADDR_LATE]
    return [seg]


def case_window(rng):
    segments = []
    # With W = 1 the window reaches back to read slot -4 alone at frame
    # D - O - 4, which tells an entry from before the resync apart.
    for W, O, D in ((3, 4, 12), (1, 0, 4), (8, 2, 13), (5, 3, 40), (1, 1, 9)):
        seg = Segment(60, W=W, O=O, D=D, tail=rng.randrange(24))
        if not segments:
            random_kphi(seg, rng)
            seg.write(ADDR_CONTROL, 1)
        fill_random(seg, rng, busy=0.5)
        for chain in (0, 1):
            for r in range(seg.slots):
                if rng.random() < 0.12:
                    seg.put(chain, r, SlotIn(strobe=False) if rng.random() < 0.5 else
                            SlotIn(missing=True, present=True, record=rng.getrandbits(256)))
            # isolated missing slots at known places
        for r in (20, 35, 36):
            seg.put(0, r, SlotIn(strobe=False))
        for r in (27, 44):
            seg.put(1, r, SlotIn(missing=True))
        segments.append(seg)
    return segments


def case_resync(rng):
    first = Segment(40, tail=10, abrupt=True)
    random_kphi(first, rng)
    first.write(ADDR_CONTROL, 1)
    first.write(ADDR_DUP, 3)
    for k, word in enumerate(cut_words(8191, 4095, 4095, 4095, 1)):
        first.write(ADDR_CUT + k, word)
    fill_random(first, rng, busy=0.9, tags=near_tags(first, rng))

    # The new grid repeats the last tracks of the old one, which would be
    # duplicates if the history survived the resync. Read slots 0 to K-1
    # offer candidates that must be taken as missing.
    second = Segment(40, K=3, tail=0, pre=0, abrupt=True)
    fill_random(second, rng, busy=0.9, tags=near_tags(second, rng))
    for chain in (0, 1):
        for r in (first.slots - 3, first.slots - 2):
            record = random_record(rng, chain, hitmap=SIX)
            first.put(chain, r, SlotIn(present=True, record=record,
                                       lanes=fit_lanes(rng, SIX, parity_rate=0)))
        for r in range(3):
            second.put(chain, r, random_candidate(rng, chain))
        # the last kept tracks before the resync leave the history at age 7;
        # the resync comes one slot after its resync_soon mark
        second.put(chain, 3, first.links[chain][first.slots - 3])
        second.put(chain, 4, first.links[chain][first.slots - 2])
    third = Segment(40, K=1, tail=23, pre=7, reset=True)
    random_kphi(third, rng)
    third.write(ADDR_CONTROL, 1)
    random_registers(third, rng)
    fill_random(third, rng, busy=0.9, tags=near_tags(third, rng))
    fourth = Segment(30, K=7, tail=4, pre=100)
    fill_random(fourth, rng, busy=0.9, tags=near_tags(fourth, rng))
    for seg in (third, fourth):
        seg.readback = [ADDR_LATE, ADDR_CONTROL, ADDR_DUP]
    return [first, second, third, fourth]


def case_idle(rng):
    first = Segment(30)
    random_kphi(first, rng)
    fill_random(first, rng, tags=near_tags(first, rng))
    for k, word in enumerate(cut_words(8191, 4095, 4095, 4095, 1)):
        first.write(ADDR_CUT + k, word)
    second = Segment(30, tail=3)
    second.write(ADDR_CONTROL, 3)
    fill_random(second, rng, tags=near_tags(second, rng))
    second.readback = [ADDR_CONTROL, ADDR_PARITY[0], ADDR_PARITY[1], 0, 1, 0xFF, 0x4FF,
                       0x405, 0x406, 0x1230 - 4, 0x1200, 0x1204, 0x122B]
    return [first, second]


def case_settings(rng):
    """Score, dup_shared, cut and run writes while the segment runs."""
    first = Segment(150, tail=5)
    random_kphi(first, rng)
    first.write(ADDR_CONTROL, 1)
    random_registers(first, rng)
    first.write(ADDR_SCORE[4], score_word(6))
    first.write(ADDR_DUP, 2)
    tags = near_tags(first, rng)
    fill_random(first, rng, busy=0.95, tags=tags)
    # five-layer candidates, whose dof-4 lanes swap with the dof-6 lane when
    # the dof-4 offset moves, some repeating the stubs of an earlier one
    for chain in (0, 1):
        for r in range(first.slots):
            if rng.random() < 0.6:
                hitmap = SIX & ~(1 << rng.randrange(6))
                seg_record = random_record(rng, chain, tag=rng.choice(tags(r)), hitmap=hitmap)
                earlier = first.links[chain][r - rng.randrange(1, 8)] if r >= 8 else None
                if earlier is not None and earlier.present and rng.random() < 0.4:
                    fields = record_fields(earlier.record)
                    seg_record = pack_record(fields["tag"], fields["sector"], hitmap,
                                             fields["seed"], fields["stubs"])
                lanes = [lane() for _ in range(7)]
                for k, pid in lanes_for_hitmap(hitmap).items():
                    dof = 2 * len(PATTERNS[pid]) - 4
                    lanes[k] = lane(ran=1, pattern=pid, dof=dof, invpt=rng.randrange(-4096, 4096),
                                    chi2=rng.randrange(30, 60) if dof == 6 else rng.randrange(0, 60))
                first.put(chain, r, SlotIn(present=True, record=seg_record, lanes=lanes))
    offset = 0
    for slot in range(6, first.slots - 6, 3):
        offset = 3000 - offset
        first.write_at(slot, rng.randrange(1, 19), ADDR_SCORE[4], score_word(6, offset=offset))
    for slot in range(7, first.slots - 6, 9):
        first.write_at(slot, rng.randrange(1, 19), ADDR_DUP, rng.choice([0, 1, 2, 3, 7, 9]))
    for slot in range(8, first.slots - 6, 6):
        words = cut_words(rng.randrange(8192), rng.randrange(4096), rng.randrange(4096),
                          rng.randrange(4096), rng.randrange(4))
        k = rng.randrange(32)
        data = words[k % 4] if rng.random() < 0.8 else words[k % 4] | 1 << 13
        first.write_at(slot, rng.randrange(1, 19), ADDR_CUT + k, data)
    first.readback = [ADDR_DUP, ADDR_SCORE[4], ADDR_DUPLICATES, ADDR_LATE] \
        + [ADDR_CUT + k for k in range(32)]

    # run set after the resync starts nothing, run cleared early in slot s
    # makes frame s+1 idle
    second = Segment(40, tail=3)
    second.write(ADDR_CONTROL, 0)
    fill_random(second, rng, tags=near_tags(second, rng))
    second.write_at(10, rng.randrange(1, 6), ADDR_CONTROL, 1)
    second.readback = [ADDR_CONTROL]
    third = Segment(40, tail=3)
    fill_random(third, rng, busy=0.9, tags=near_tags(third, rng))
    third.write_at(25, rng.randrange(1, 6), ADDR_CONTROL, 0)
    third.write_at(30, rng.randrange(1, 6), ADDR_CONTROL, 1)
    third.readback = [ADDR_CONTROL, ADDR_DUPLICATES]
    return [first, second, third]


def case_random(rng, slots=700, F=12, C=12):
    segments = []
    for index in range(2):
        W = rng.randrange(1, 9)
        O = rng.randrange(0, 6)
        D = O + W + 3 + rng.choice([0, 0, 1, 5, 20])
        seg = Segment(slots if index == 0 else slots // 3, K=rng.randrange(1, 8), C=C, F=F,
                      D=D, W=W, O=O, tail=rng.randrange(24), pre=rng.randrange(80))
        if index == 0:
            random_kphi(seg, rng)
            seg.write(ADDR_CONTROL, 1)
        random_registers(seg, rng)
        seg.write(ADDR_DUP, rng.choice([0, 1, 2, 3, 4, 5, 6]))
        fill_random(seg, rng, busy=0.85, tags=near_tags(seg, rng))
        # stub repeats for the duplicate filter
        for chain in (0, 1):
            for r in range(8, seg.slots):
                earlier = seg.links[chain][r - rng.randrange(1, 9)]
                slot = seg.links[chain][r]
                usable = earlier.present and earlier.strobe and not earlier.missing
                if slot.present and not slot.missing and usable and rng.random() < 0.3:
                    fields = record_fields(earlier.record)
                    mine = record_fields(slot.record)
                    stubs = [fields["stubs"][L] if rng.random() < 0.7 else mine["stubs"][L]
                             for L in range(6)]
                    slot.record = pack_record(fields["tag"], fields["sector"], mine["hitmap"],
                                              mine["seed"], stubs)
        seg.readback = [ADDR_LATE]
        segments.append(seg)
    return segments


CASES = {
    "select": case_select,
    "duplicates": case_duplicates,
    "cuts": case_cuts,
    "late": case_late,
    "window": case_window,
    "resync": case_resync,
    "idle": case_idle,
    "settings": case_settings,
    "random": case_random,
    "early_fit": lambda rng: case_random(rng, slots=240, F=3, C=0),
    "late_read": lambda rng: case_random(rng, slots=240, F=12, C=17),
}


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def lane_fields(lanes):
    values = []
    for name, width in (("ran", 1), ("perr", 1), ("pattern", 5), ("invpt", 13), ("phi0", 13),
                        ("tanl", 12), ("z0", 12), ("d0", 13), ("chi2", 12), ("dof", 4)):
        values.append(sum(unsigned(l[name], width) << (width * k) for k, l in enumerate(lanes)))
    return values


def write_case(name, segments, expected, out, corrupt=None):
    lines = []
    base = 0
    for s, (seg, ref) in enumerate(zip(segments, expected)):
        lines.append("SEG %d %d %d %d %d %d %d %d %d %d %d %d %d" % (
            s, base, seg.slots, seg.tail, seg.pre, int(seg.reset), int(seg.abrupt),
            seg.K, seg.C, seg.D, seg.W, seg.O, seg.F))
        for address, data in seg.writes:
            lines.append("W %d %06x %08x" % (s, address, data))
        for slot, cycle, address, data in sorted(seg.mid_writes):
            lines.append("MW %d %d %d %06x %08x" % (s, slot, cycle, address, data))
        for chain in (0, 1):
            for r, slot in enumerate(seg.links[chain]):
                g = base + r
                lines.append("RD %d %d %d %d %d %064x" % (g, chain, int(slot.strobe),
                                                          int(slot.present), int(slot.missing),
                                                          slot.record))
                lines.append("LN %d %d %d " % (g, chain, int(slot.done))
                             + " ".join("%x" % v for v in lane_fields(slot.lanes)))
                engine = ref["engine"][(r, chain)]
                if engine is not None:
                    res, hitmap, sector, seed = engine
                    packed = sum(unsigned(v, 18) << (18 * k) for k, v in enumerate(res))
                    lines.append("EX %d %d %054x %x %x %x" % (g, chain, packed, hitmap, sector,
                                                             unsigned(seed, 8)))
                d = ref["daq"][(r, chain)]
                lines.append("DQ %d %d %024x %x %d %d %d %0120x" % (
                    g, chain, d["word"], d["tag"] if d["tag"] is not None else 0xFFFF,
                    d["duplicate"], d["missing"], d["present"], d["entry"] or 0))
        for N, bits in sorted(ref["frames"].items()):
            lines.append("FR %d %068x" % (base + N, bits))
        for address, value in ref["readback"]:
            lines.append("RB %d %06x %08x" % (s, address, value))
        base += seg.slots + 1
    lines.append("END")
    assert base <= MAX_SLOTS

    if corrupt:
        key = {"frame": "FR ", "daq": "DQ ", "engine": "EX ", "readback": "RB "}[corrupt]
        for index, line in enumerate(lines):
            # a DAQ entry is compared only for a present candidate
            if line.startswith(key) and not (key == "DQ " and line.split()[7] != "1"):
                head, _, last = line.rpartition(" ")
                flipped = "%0*x" % (len(last), int(last, 16) ^ 1)
                lines[index] = head + " " + flipped
                break
        else:
            raise SystemExit("nothing to corrupt for %s" % corrupt)

    with open(os.path.join(out, name + ".txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(name, seed, use_model):
    rng = random.Random("%s-%d" % (name, seed))
    segments = CASES[name](rng)
    expected = []
    regs = Registers()
    regs.kphi = [[[0] * 6 for _ in range(16)] for _ in (0, 1)]
    for seg in segments:
        if seg.reset:
            regs = regs.reset()
        for address, data in seg.writes:
            regs.write(address, data)
        ref = reference_segment(regs, seg)
        for _, _, address, data in seg.mid_writes:
            regs.write(address, data)
        # both track counters are read back as the increase since the resync
        regs.late = ref["late"]
        regs.duplicates = ref["duplicates"]
        assert not (seg.abrupt and seg.readback), "an abrupt segment has no read-back"
        ref["readback"] = [(address, regs.read(address)) for address in seg.readback]
        expected.append(ref)
    compared = cross_check(segments, expected) if use_model else 0
    return segments, expected, compared


def main():
    parser = argparse.ArgumentParser(description="core testbench cases")
    parser.add_argument("out")
    parser.add_argument("--case", action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-model", action="store_true")
    parser.add_argument("--corrupt", choices=["frame", "daq", "engine", "readback"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.case or sorted(CASES):
        segments, expected, compared = build(name, args.seed, not args.no_model)
        write_case(name, segments, expected, args.out, args.corrupt)
        frames = [bits for ref in expected for bits in ref["frames"].values()]
        entries = sum(ref.get("entries", 0) for ref in expected)
        note = ("model agrees on %d frames and %d DAQ entries" % (compared, entries)) \
            if not args.no_model else "model cross-check not run"
        print("%-10s %d segments, %4d frames (%4d with decisions, %3d dec_miss), "
              "%3d duplicates, %3d late, %s"
              % (name, len(segments), len(frames),
                 sum(1 for bits in frames if bits >> 192 & (2 ** 64 - 1)),
                 sum(1 for bits in frames if bits >> 256 & 0x0C),
                 sum(ref["duplicates"] for ref in expected),
                 sum(ref["late"] for ref in expected), note))


if __name__ == "__main__":
    main()
