# =============================================================================
# control_cases.py  Vector cases for the control register tests
# =============================================================================

from .fit import RESET_SCORE, score, select
from .system import (REG_CUT, REG_DEC_DELAY, REG_DUP_SHARED, REG_SCORE, REG_W, REG_WIN_OFF,
                     cut_words, score_word)
from .vectors import Case, _lines, _require

SETTINGS_SLOTS = 430
SCORE_OFFSETS = (0, 3000)


class SettingsCase(Case):
    """A case with a second expectation under the other dof-4 score."""

    def write(self, directory):
        super().write(directory)
        other = self.other
        _lines(directory, "expected_alt.txt",
               (f"{n} " + " ".join(f"{word:020x}" for word in other.lane_words(n))
                for n in range(len(other.frames))))


def _mixed(track, low, high):
    """Some split of the lanes between the two scores selects a third lane."""
    lanes = track["lanes"]
    chosen = {select(lanes, low)[0], select(lanes, high)[0]}
    present = [lane for lane in range(7) if lanes[lane] is not None]
    for split in range(1, 7):
        for first, second in ((low, high), (high, low)):
            def lane_score(lane):
                regs = first if lane < split else second
                return score(lanes[lane]["chi2"], regs.get(lanes[lane]["dof"], RESET_SCORE)), lane
            if min(present, key=lane_score) not in chosen:
                return True
    return False


def settings_mid_run(seed, slots=None):
    """Five-layer candidates in every slot, cuts off, dof-4 offset 0."""
    slots = slots or SETTINGS_SLOTS
    case = SettingsCase("settings_mid_run", seed, slots, sectors=(3, 12, 17, 30))
    sectors = ((3, 12), (17, 30))
    board = case.board
    board.write(REG_SCORE[4], score_word(a=6, offset=SCORE_OFFSETS[0]))
    for address in range(REG_CUT, REG_CUT + 32):
        board.write(address, 0)

    for n in range(slots - 4):
        for chain in (0, 1):
            kind = ("five", "five_stray")[(n + chain) % 2]
            case.put(chain, n, case.candidate(kind, case.event_tag(n), sectors[chain][n % 2]), note=kind)
    low = case.run()

    # Both expectations differ only in their track words
    board.write(REG_SCORE[4], score_word(a=6, offset=SCORE_OFFSETS[1]), log=False)
    high = board.run(case.frames[0], case.frames[1])
    board.write(REG_SCORE[4], score_word(a=6, offset=SCORE_OFFSETS[0]), log=False)
    case.result = low
    case.other = high
    board.result = low

    tracks = list(zip(low.candidates(), high.candidates()))
    _require(len(tracks) == 2 * (slots - 4), "a candidate in every slot")
    _require(all(a["track"]["lanes"].count(None) == 1 for a, _ in tracks), "five-layer candidates only")
    _require(not any(a["duplicate"] or b["duplicate"] or a["late"] for a, b in tracks), "tracks free of duplicates")
    _require(all(frame["decisions"] == [0] * 8 for frame in low.frames), "decision bits all zero")
    moved = sum(1 for a, b in tracks if a["track"]["pattern"] != b["track"]["pattern"])
    _require(moved > len(tracks) // 2, "a pattern change in most tracks")
    regs = board.score_regs()
    low_regs = dict(regs)
    high_regs = dict(regs)
    low_regs[4] = (6, 0, 0, SCORE_OFFSETS[0])
    high_regs[4] = (6, 0, 0, SCORE_OFFSETS[1])
    mixed = sum(1 for a, _ in tracks if _mixed(a["track"], low_regs, high_regs))
    _require(mixed > len(tracks) // 4, "tracks that a mixed score would move to a third pattern")
    return case


DUPLICATE_SLOTS = (20, 21, 22)


def dup_count(seed, slots=None):
    """One candidate sent three times on link A, dup_shared 1."""
    case = Case("dup_count", seed, 64, sectors=(3, 12, 17, 30))
    sectors = ((3, 12), (17, 30))
    case.board.write(REG_DUP_SHARED, 1)
    case.timing = case.board.timing()
    rotation = ["six", "five", "six_stray", "four", "six", "five_stray"]

    for n in range(2, 48):
        for chain in (0, 1):
            kind = rotation[(n + 3 * chain) % len(rotation)]
            case.put(chain, n, case.candidate(kind, case.event_tag(n, lag=3), sectors[chain][n % 2]), note=kind)

    copy = case.candidate("six", case.event_tag(DUPLICATE_SLOTS[0], lag=2), sectors[0][0])
    for n in DUPLICATE_SLOTS:
        case.put(0, n, copy, note="same candidate")

    result = case.run()
    duplicates = [c for c in result.candidates() if c["duplicate"]]
    _require(len(duplicates) == 2, "exactly two duplicates")
    _require(all(c["chain"] == 0 and c["read_slot"] - case.timing["K"] in DUPLICATE_SLOTS[1:]
                 for c in duplicates), "duplicates only in the second and third copy")
    return case


# -----------------------------------------------------------------------------
# Cut and dup_shared writes in mid-run
# -----------------------------------------------------------------------------

CUTS_SLOTS = 290
CUT_MOVED = 7
DUP_VALUES = (6, 2)


class CutsCase(Case):
    """A case with expectations under the other cut 7 and dup_shared."""

    def write(self, directory):
        super().write(directory)
        _lines(directory, "alternate.txt",
               (f"{address:06x} {first:08x} {second:08x}" for address, first, second in self.alternates))
        for name, other in (("expected_alt.txt", self.cut_other), ("expected_dup.txt", self.dup_other)):
            _lines(directory, name,
                   (f"{n} " + " ".join(f"{word:020x}" for word in other.lane_words(n))
                    for n in range(len(other.frames))))


def _cut_seven(invpt_max):
    return dict(invpt_max=invpt_max, tanl_max=4095, z0_max=4095, chi2_max=4095, mult=1)


def cuts_mid_run(seed, slots=None):
    """Pairs of equal candidates on link A, singles on link B, W 1."""
    slots = slots or CUTS_SLOTS
    timing = {REG_W: 1, REG_WIN_OFF: 4, REG_DEC_DELAY: 8}
    case = CutsCase("cuts_mid_run", seed, slots, sectors=(3, 12, 17, 30), timing=timing)
    sectors = ((3, 12), (17, 30))
    board = case.board
    base = REG_CUT + 4 * CUT_MOVED
    lag = case.timing["win_off"] - case.timing["K"]

    # An even slot shares its tag between the chains. The copy in the odd
    # slot on link A is late when kept, so it never counts in a decision.
    kinds = ("six", "five", "six_stray", "five_stray")
    for n in range(2, slots - 4):
        tag = case.event_tag(n, lag=lag)
        case.put(1, n, case.candidate(kinds[n % 4], tag, sectors[1][n % 2]), note=kinds[n % 4])
        if n % 2 == 0:
            original = case.candidate(kinds[n // 2 % 4], tag, sectors[0][n // 2 % 2])
            case.put(0, n, original, note=kinds[n // 2 % 4])
        else:
            case.put(0, n, original, note="copy of the previous slot")

    # Limits at the 20th and 80th percentile of the counted tracks
    board.write(REG_DUP_SHARED, DUP_VALUES[0])
    for offset, word in enumerate(cut_words(**_cut_seven(8191))):
        board.write(base + offset, word)
    probe = case.run()
    counted = sorted(abs(c["track"]["invpt"]) for c in probe.candidates()
                     if not c["track"]["default"] and not c["duplicate"] and not c["late"])
    limits = (counted[len(counted) // 5], counted[4 * len(counted) // 5])
    case.alternates = ((base, limits[0], limits[1]), (REG_DUP_SHARED, DUP_VALUES[0], DUP_VALUES[1]))

    board.write(base, limits[0])
    case.timing = board.timing()
    low = case.run()
    board.write(base, limits[1], log=False)
    case.cut_other = board.run(case.frames[0], case.frames[1])
    board.write(base, limits[0], log=False)
    board.write(REG_DUP_SHARED, DUP_VALUES[1], log=False)
    case.dup_other = board.run(case.frames[0], case.frames[1])
    board.write(REG_DUP_SHARED, DUP_VALUES[0], log=False)
    case.result = low
    board.result = low

    # Each setting moves only its own fields
    frames = list(zip(low.frames, case.cut_other.frames, case.dup_other.frames))
    _require(all(a["tracks"] == c["tracks"] and a["status"] == c["status"] for a, c, _ in frames),
             "track words independent of cut 7")
    _require(all(a["decisions"] == d["decisions"] and a["status"] == d["status"] for a, _, d in frames),
             "decision bits independent of dup_shared")
    _require(all(a["tracks"][1] == d["tracks"][1] for a, _, d in frames), "chain B free of duplicates")
    _require(all([byte & 0x7F for byte in a["decisions"]] == [byte & 0x7F for byte in c["decisions"]]
                 for a, c, _ in frames), "cuts 0 to 6 independent of cut 7")

    moved_cut = sum(1 for a, c, _ in frames if a["decisions"] != c["decisions"])
    moved_dup = sum(1 for a, _, d in frames if a["tracks"][0] != d["tracks"][0])
    removed = [sum(1 for c in result.candidates() if c["duplicate"]) for result in (low, case.dup_other)]
    _require(moved_cut > len(frames) * 2 // 5, "a cut 7 bit that differs in two frames of five")
    _require(moved_dup > len(frames) // 6, "copies judged apart by the two dup_shared values")
    _require(0 < removed[0] < removed[1], "duplicates removed under both values, more under the lower")
    return case


# -----------------------------------------------------------------------------
# Run cleared in mid-run
# -----------------------------------------------------------------------------

CLEAR_SLOTS = 32
CLEAR_WRITE_SLOT = 20
WIDEST_CUT = dict(invpt_max=8191, tanl_max=4095, z0_max=4095, chi2_max=4095, mult=1)


def run_clear(seed, slots=None):
    """A candidate on both links in every slot, all eight cuts at their widest."""
    slots = slots or CLEAR_SLOTS
    case = Case("run_clear", seed, slots, sectors=(3, 12, 17, 30))
    sectors = ((3, 12), (17, 30))
    for j in range(8):
        for offset, word in enumerate(cut_words(**WIDEST_CUT)):
            case.board.write(REG_CUT + 4 * j + offset, word)
    case.timing = case.board.timing()

    # Chain A takes the first slot of each event window and chain B the
    # second, so every event slot has two tracks
    kinds = ("six", "five", "six_stray", "four", "five_stray")
    low = case.timing["win_off"] - case.timing["K"]
    for n in range(slots):
        for chain in (0, 1):
            kind = kinds[(n + 2 * chain) % len(kinds)]
            tag = case.event_tag(n, lag=low + chain)
            case.put(chain, n, case.candidate(kind, tag, sectors[chain][n % 2]), note=kind)
    result = case.run()

    # Frames around the clear carry decision bits and both tracks
    frames = result.frames
    _require(len(frames) > CLEAR_WRITE_SLOT + 8, "frames past the clear")
    around = frames[CLEAR_WRITE_SLOT - 4:CLEAR_WRITE_SLOT + 4]
    _require(all(any(frame["decisions"]) for frame in around), "decision bits in every frame around the clear")
    _require(all(frame["tracks"][0] and frame["tracks"][1] for frame in around),
             "both track words in every frame around the clear")
    _require(all(frame["status"] == 0 for frame in around), "no missing flag around the clear")
    return case


CASES = {"settings_mid_run": settings_mid_run, "dup_count": dup_count, "cuts_mid_run": cuts_mid_run,
         "run_clear": run_clear}
