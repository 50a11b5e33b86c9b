#!/usr/bin/env python3
# ===========================================================================
# daq_cases.py  Stimulus and expected records for the DAQ testbench
# ===========================================================================
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

from ltf.system import (REG_ACC_DELAY, REG_DEC_DELAY, REG_W, REG_WIN_OFF,  # noqa: E402
                        _daq_candidate)
from ltf.vectors import Case  # noqa: E402

SLOT = 24
TC_PHASE = 1
LAST_START = 92
FIFO_ROWS = 2048
LARGEST_ROWS = 123
HEADER_ROWS = 3
QUEUE = 16
MARKER = b"\x4c\x54\x01"

# Builder timing in core cycles, taken from the RTL and checked by the
# testbench through the outcomes. A record starts at least START_AFTER_ACCEPT
# cycles after its accept, START_AFTER_SLOT after the start of slot N_E and
# START_AFTER_POP after the last cycle of the record before it. Durations run
# from the start to the last cycle of a record. Every outcome is recomputed
# with the durations moved by SLACK both ways, and a case whose outcome
# changes is refused as marginal.
SLACK = 8
START_AFTER_ACCEPT = 5
START_AFTER_SLOT = 4
START_AFTER_POP = 4


def full_duration(n):
    return 24 + 8 * n + (3 if n else 0)


CUT_DURATION = 24
LATE_DURATION = 3


class Marginal(Exception):
    pass


# ---------------------------------------------------------------------------
# Bench: stimulus lines and the reference of the builder
# ---------------------------------------------------------------------------

class Bench:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.history = {}
        self.frames = {}
        self.accepts = []
        self.resyncs = []
        self.tx_windows = []
        self.pop_windows = []
        self.core_resets = []
        self.clears = []
        self.wire_rate = False
        self.enable_cycle = None
        self.registers = []
        self.end = 0

    def line(self, cycle, text):
        self.lines.append((cycle, len(self.lines), text))
        self.end = max(self.end, cycle)

    # stimulus -------------------------------------------------------------

    def configure(self, cycle, acc_delay, dec_delay):
        self.line(cycle, f"Z {cycle} {acc_delay} {dec_delay}")

    def enable(self, cycle):
        self.enable_cycle = cycle
        self.line(cycle, f"B {cycle} 1 000600 00000001 2 0")

    def resync(self, slot):
        self.resyncs.append(slot * SLOT)
        self.line(slot * SLOT, f"R {slot * SLOT}")

    def handover(self, slot, entries):
        fields = []
        for entry in entries:
            if entry is None:
                fields.append("0 000 0")
            else:
                tag, data = entry
                fields.append(f"1 {tag:03x} {data.hex()}")
        self.history[slot] = entries
        self.line(slot * SLOT, f"H {slot * SLOT} " + " ".join(fields))

    def frame(self, slot, bits):
        self.frames[slot] = bits
        self.line(slot * SLOT + 20, f"F {slot * SLOT + 20} {bits:068x}")

    def accept(self, cycle, accept_bc, info):
        info["cycle"] = cycle
        self.accepts.append(info)
        self.line(cycle, f"A {cycle} {accept_bc:03x}")

    def window(self, kind, first, last):
        store = {"T": self.tx_windows, "P": self.pop_windows, "Q": self.core_resets}[kind]
        store.append((first, last))
        self.line(first, f"{kind} {first} 1")
        self.line(last, f"{kind} {last} 0")

    def clear(self, cycle):
        self.clears.append(cycle)
        self.line(cycle, f"C {cycle}")

    def bus(self, cycle, write, address, data, expect, value=0):
        self.line(cycle, f"B {cycle} {write} {address:06x} {data:08x} {expect} {value:x}")

    # model segment ----------------------------------------------------------

    def place(self, case, base, stop=None, acc_delay=None):
        """Put a model run whose resync starts tb slot base, cut at tb slot stop."""
        result = case.run()
        timing = case.timing
        self.configure(base * SLOT - 30, timing["acc_delay"], timing["dec_delay"])
        self.resync(base)
        segment = dict(base=base, timing=timing, result=result, stop=stop)

        for r in range(result.read_slots):
            slot = base + r + 3
            if stop is not None and slot >= stop:
                break
            entries = []
            for chain in (0, 1):
                candidate = result.slots[chain][r]["candidate"]
                if candidate is None:
                    entries.append(None)
                    continue
                entry = bytearray(_daq_candidate(candidate))
                entry[32] &= 0xEF
                entries.append((candidate["fields"]["tag"], bytes(entry)))
            if entries != [None, None]:
                self.handover(slot, entries)

        for frame in result.frames:
            slot = base + frame["number"] - 1
            if stop is not None and slot >= stop - 1:
                break
            self.frame(slot, frame["payload"] >> 16)

        valid = [bc for bc in sorted(case.accepts) if bc >= timing["acc_delay"]]
        for bc in sorted(case.accepts):
            slot = base + bc // 8
            if stop is not None and slot >= stop:
                continue
            cycle = slot * SLOT + 3 * (bc % 8) + TC_PHASE + 1
            event = bc - timing["acc_delay"]
            info = dict(segment=segment, ignored=bc < timing["acc_delay"], tag=event % 4096,
                        frame=event // 8 + timing["dec_delay"])
            if not info["ignored"]:
                info["number"] = valid.index(bc)
                info["model"] = result.daq[info["number"]]
            self.accept(cycle, (bc - timing["acc_delay"]) % 4096, info)
        return segment

    # reference record ---------------------------------------------------------

    def full_record(self, info):
        """Record of section 19.2 from the handovers and frames the bench drove."""
        segment = info["segment"]
        base = segment["base"]
        frame = info["frame"]
        tag = info["tag"]
        members = []
        for r in range(max(0, frame - 35), max(0, frame - 3)):
            entries = self.history.get(base + r + 3, [None, None])
            for entry in entries:
                if entry is not None and entry[0] == tag:
                    members.append(entry[1])
        bits = self.frames.get(base + frame - 1)
        status = bits >> 256 & 0xFF
        decision = bits >> (248 - 8 * (tag % 8)) & 0xFF
        flags = (status >> 3 & 1) << 1 | (status >> 2 & 1) << 2
        flags |= (1 << 3) if len(members) > 16 else 0
        members = members[:16]
        header = MARKER + bytes([flags]) + info["number"].to_bytes(4, "big")
        header += tag.to_bytes(2, "big") + bytes([decision, len(members)])
        header += (frame % 65536).to_bytes(2, "big") + bytes(2)
        return header + b"".join(members), len(members)

    # builder reference --------------------------------------------------------

    def outcomes(self, slack):
        """Outcome of every accept with builder durations moved by slack."""
        results = []
        queue = []
        free_at = 0
        interrupts = sorted([(moment, "resync") for moment in self.resyncs]
                            + [(first, "reset") for first, _ in self.core_resets])
        enabled_from = self.enable_cycle if self.enable_cycle is not None else 1 << 60

        def interrupt(moment, kind):
            nonlocal free_at
            for queued in queue:
                if queued["end"] <= moment:
                    continue
                if kind == "resync" and queued["start"] < moment:
                    queued["kind"] = "cut_history"
                    queued["end"] = moment + LATE_DURATION
                    queued["record_rows"] = HEADER_ROWS
                    free_at = queued["end"]
                else:
                    queued["kind"] = "lost_resync" if kind == "resync" else "reset"
                    queued["end"] = moment
                    queued["moment"] = moment
            queue[:] = [queued for queued in queue if queued["end"] > moment]

        for info in sorted(self.accepts, key=lambda entry: entry["cycle"]):
            arrival = info["cycle"]
            while interrupts and interrupts[0][0] <= arrival:
                interrupt(*interrupts.pop(0))
            item = dict(info=info, arrival=arrival)
            results.append(item)
            if info["ignored"]:
                item["kind"] = "ignored"
                continue
            if arrival < enabled_from:
                item["kind"] = "disabled"
                continue
            queue[:] = [queued for queued in queue if queued["end"] > arrival]
            if len(queue) >= QUEUE:
                item["kind"] = "lost"
                continue

            if "synthetic" in info:
                frame_time = info["frame_time"]
            else:
                frame_time = (info["segment"]["base"] + info["frame"]) * SLOT
            start = max(arrival + START_AFTER_ACCEPT, frame_time + START_AFTER_SLOT,
                        free_at + START_AFTER_POP)
            item["start"] = start
            rows_used = self.fifo_used(start, results)
            if any(first - 4 <= start < last + 8 for first, last in self.tx_windows):
                item["kind"] = "dropped"
                item["end"] = start + 1
            elif FIFO_ROWS - rows_used < HEADER_ROWS:
                item["kind"] = "no_room"
                item["end"] = start + 1
            elif (start - frame_time) // SLOT > LAST_START:
                item["kind"] = "cut_history"
                item["end"] = start + LATE_DURATION
                item["record_rows"] = HEADER_ROWS
            elif FIFO_ROWS - rows_used < LARGEST_ROWS:
                item["kind"] = "cut_full"
                item["end"] = start + CUT_DURATION + slack
                item["record_rows"] = HEADER_ROWS
            else:
                record, count = self.full_record(info)
                item["kind"] = "full"
                item["end"] = start + full_duration(count) + slack
                item["record_rows"] = (len(record) + 8 + 7) // 8
            if item["kind"] not in ("dropped", "no_room"):
                for first, last in self.tx_windows:
                    if start < last + 8 and item["end"] > first - 4:
                        item["kind"] = "dropped"
            free_at = item["end"]
            queue.append(item)

        while interrupts:
            interrupt(*interrupts.pop(0))
        return results

    def fifo_used(self, start, results):
        """Rows in the FIFO at start. Only pop windows let the FIFO fill."""
        committed = [(item["end"], item["record_rows"]) for item in results
                     if item.get("kind") in ("full", "cut_full", "cut_history")]
        for first, last in self.pop_windows:
            if first <= start < last:
                for end, rows in committed:
                    if first - 400 < end <= first:
                        raise Marginal("record committed just before the pop window")
                return sum(rows for end, rows in committed if first < end <= start)
        recent = sum(rows for end, rows in committed if start - 300 < end <= start)
        if recent > FIFO_ROWS - LARGEST_ROWS - 200:
            raise Marginal("FIFO level not known without a pop window")
        return 0

    # expected files -----------------------------------------------------------

    def expectations(self):
        runs = [self.outcomes(-SLACK), self.outcomes(0), self.outcomes(SLACK)]
        kinds = [[item["kind"] for item in run] for run in runs]
        if kinds[0] != kinds[1] or kinds[1] != kinds[2]:
            for index, (a, b, c) in enumerate(zip(*kinds)):
                if not a == b == c:
                    raise Marginal(f"accept {index}: {a}, {b}, {c}")
        results = runs[1]

        records = []
        counts = dict(built=0, cut_full=0, cut_history=0, lost=0, dropped=0)
        last_reset = max([q[1] for q in self.core_resets] + [0])
        last_clear = max([c for c in self.clears] + [0])
        since = max(last_reset, last_clear)
        peak = 0
        live = []
        for item in results:
            info = item["info"]
            kind = item["kind"]
            counted = item.get("moment", item["arrival"]) >= since
            if kind in ("full", "cut_full", "cut_history"):
                records.append(self.record_bytes(item))
                if item.get("end", 0) >= since:
                    counts["built"] += 1
                    if kind != "full":
                        counts[kind] += 1
                if kind == "full" and "model" in info and records[-1] != info["model"]:
                    raise AssertionError(f"{self.name}: reference and model records differ "
                                         f"for accept {info['number']}")
            elif kind == "no_room" and counted:
                counts["cut_full"] += 1
            elif kind in ("lost", "lost_resync") and counted:
                counts["lost"] += 1
            elif kind == "dropped" and counted:
                counts["dropped"] += 1
            if kind not in ("ignored", "disabled", "lost") and counted:
                live = [end for end in live if end > item["arrival"]]
                live.append(item["end"])
                peak = max(peak, len(live))

        last_resync = max(self.resyncs + [0])
        numbers = [item for item in results if not item["info"]["ignored"]
                   and item["arrival"] >= max(last_resync, last_reset)]
        registers = [(0x000601, len(numbers), len(numbers)),
                     (0x000602, counts["built"], counts["built"]),
                     (0x000603, counts["cut_full"], counts["cut_full"]),
                     (0x000604, counts["cut_history"], counts["cut_history"]),
                     (0x000605, counts["lost"], counts["lost"]),
                     (0x000606, counts["dropped"], counts["dropped"])]
        registers += self.registers
        return records, registers, results

    def record_bytes(self, item):
        info = item["info"]
        kind = item["kind"]
        if "synthetic" in info:
            full = info["header"]
            count = 0
        else:
            full, count = self.full_record(info)
        if kind == "full":
            return full
        header = bytearray(full[:16])
        if kind == "cut_full":
            header[3] |= 0x01
        else:
            header[3] = 0x10
            header[10] = 0
            header[11] = 0
        del count
        return bytes(header)

    def write(self, directory):
        records, registers, results = self.expectations()
        os.makedirs(directory, exist_ok=True)
        self.line(self.end + 10, f"D {self.end + 10}")
        with open(os.path.join(directory, f"{self.name}.case"), "w") as handle:
            if self.wire_rate:
                handle.write("M 1 1\n")
            for cycle, _, text in sorted(self.lines):
                handle.write(text + "\n")
        with open(os.path.join(directory, f"{self.name}.expect"), "w") as handle:
            for record in records:
                handle.write(f"X {len(record)} {record.hex()}\n")
            for address, low, high in registers:
                handle.write(f"E {address:06x} {low} {high}\n")
        kinds = {}
        for item in results:
            kinds[item["kind"]] = kinds.get(item["kind"], 0) + 1
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"{self.name}: {len(records)} records ({summary})")
        return records


# ---------------------------------------------------------------------------
# Stimulus helpers
# ---------------------------------------------------------------------------

SECTORS = (3, 12, 17, 30)


def new_case(name, seed, slots, timing=None):
    return Case(name, seed, slots, sectors=SECTORS, timing=timing)


def fill_event(case, event, chains=(0, 1), slots=None, kinds=("six", "five", "six_stray")):
    """Candidates of event BC `event` in the read slots of its window."""
    timing = case.timing
    start = event // 8 + timing["win_off"] - timing["K"]
    slots = range(timing["W"]) if slots is None else slots
    count = 0
    for offset in slots:
        n = start + offset
        for chain in chains:
            sector = SECTORS[2 * chain + (n + chain) % 2]
            kind = kinds[(n + chain) % len(kinds)]
            case.put(chain, n, case.candidate(kind, event % 4096, sector), note=kind)
            count += 1
    return count


def accept(case, event):
    case.accepts.append(event + case.timing["acc_delay"])


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def single(seed):
    bench = Bench("single")
    case = new_case("single", seed, 120)
    bench.enable(5)
    # words above 1 are out of range for the enable and change nothing
    bench.bus(30, 1, 0x000600, 0x00000002, 2)
    bench.bus(60, 1, 0x000600, 0x80000000, 2)
    bench.bus(90, 0, 0x000600, 0, 1, 1)
    events = []
    for k, (slot, chains, slots) in enumerate([(20, (0,), (0,)), (32, (0, 1), (1,)),
                                              (44, (0, 1), (0, 1, 2)), (56, (), ()),
                                              (68, (1,), (2,)), (80, (0, 1), (0, 2))]):
        event = 8 * slot + (3 * k) % 8
        fill_event(case, event, chains, slots,
                   kinds=("three", "six", "four", "five_stray") if k == 4 else ("six", "five"))
        events.append(event)
    case.corrupt(1, 80 + case.timing["win_off"] - case.timing["K"] + 1)
    for event in events:
        accept(case, event)
    bench.place(case, 10)
    # a counter clear between the third and the fourth record
    bench.clear((10 + 75) * SLOT)
    bench.bus((10 + 75) * SLOT + 2, 0, 0x000602, 0, 1, 0)
    bench.registers += [(0x000607, 1, 1)]
    return bench


def consecutive(seed):
    bench = Bench("consecutive")
    case = new_case("consecutive", seed, 80)
    bench.enable(5)
    first = 8 * 30 + 6
    fill_event(case, first, (0,), (0, 1))
    fill_event(case, first + 1, (1,), (0, 2))
    accept(case, first)
    accept(case, first + 1)
    bench.place(case, 10)
    bench.registers += [(0x000607, 2, 2)]
    return bench


def burst(seed, accepts):
    name = f"burst{accepts}"
    timing = {REG_ACC_DELAY: 8, REG_DEC_DELAY: 10}
    bench = Bench(name)
    case = new_case(name, seed, 90, timing)
    bench.enable(5)
    events = list(range(8 * 40, 8 * 40 + accepts))
    rng = np.random.default_rng(seed)
    low = case.timing["win_off"] - case.timing["K"]
    # every read slot of the windows holds a candidate of one of the events
    for n in range(40 + low, 40 + low + 1 + case.timing["W"]):
        for chain in (0, 1):
            choices = [e for e in events
                       if 0 <= n - (e // 8 + low) < case.timing["W"]]
            event = choices[int(rng.integers(0, len(choices)))]
            sector = SECTORS[2 * chain + n % 2]
            case.put(chain, n, case.candidate("six", event, sector), note="burst")
    for event in events:
        accept(case, event)
    bench.place(case, 10)
    bench.registers += [(0x000607, 16, 16)]
    return bench


def fifo_full(seed):
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    bench = Bench("fifo_full")
    events = [8 * (20 + 8 * k) + 5 for k in range(46)]
    case = new_case("fifo_full", seed, 8 * 46 + 40, timing)
    bench.enable(5)
    for event in events:
        fill_event(case, event, kinds=("six", "five"))
        accept(case, event)
    bench.window("P", 10 * SLOT, (10 + 8 * 46 + 80) * SLOT)
    bench.place(case, 10)
    bench.registers += [(0x000608, 16 * 123 * 8 + 26 * 24, 16 * 123 * 8 + 26 * 24 + 16)]
    return bench


def overrun(seed):
    bench = Bench("overrun")
    case = new_case("overrun", seed, 400)
    bench.enable(5)
    fill_event(case, 8 * 150 + 2, (0, 1), (0, 1))
    accept(case, 8 * 150 + 2)
    accept(case, 8 * 250 + 4)
    segment = bench.place(case, 10)
    # An accept for an event 125 slots old, which only a backlog of the
    # builder could produce, arrives at grid slot 200.
    slot = 200
    age = 125
    event = 8 * (slot - age) + 3
    frame = event // 8 + case.timing["dec_delay"]
    number = sum(1 for bc in case.accepts if bc >= case.timing["acc_delay"]
                 and bc // 8 < slot)
    header = MARKER + bytes([0x10]) + number.to_bytes(4, "big") + event.to_bytes(2, "big")
    header += bytes(2) + frame.to_bytes(2, "big") + bytes(2)
    info = dict(segment=segment, ignored=False, synthetic=True, header=header,
                frame_time=(10 + frame) * SLOT, number=number, tag=event, frame=frame)
    bench.accept((10 + slot) * SLOT + 7, event, info)
    # the later model accepts take the numbers after it
    for item in bench.accepts:
        if "model" in item and item["cycle"] > info["cycle"]:
            item["number"] += 1
            item.pop("model")
    return bench


def resync(seed):
    timing = {REG_ACC_DELAY: 8, REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    bench = Bench("resync")
    bench.enable(5)
    first = new_case("resync_first", seed, 80, timing)
    events = [8 * 20 + 1, 8 * 28 + 3, 8 * 36 + 5, 8 * 44 + 7]
    for event in events:
        fill_event(first, event, kinds=("six",))
        accept(first, event)
    # the resync lands two slots into the build of the first record, while
    # the other three wait for their decision frames
    stop = 10 + events[0] // 8 + 13 + 2
    bench.place(first, 10, stop=stop)
    second = new_case("resync_second", seed + 1, 80, timing)
    fill_event(second, 8 * 25 + 2, kinds=("six", "five"))
    accept(second, 8 * 25 + 2)
    bench.place(second, stop)
    return bench


def tx_reset(seed):
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    bench = Bench("tx_reset")
    case = new_case("tx_reset", seed, 160, timing)
    bench.enable(5)
    events = [8 * (20 + 10 * k) + k for k in range(10)]
    for event in events:
        fill_event(case, event, kinds=("six", "five"))
        accept(case, event)
    base = 10

    def arrival(k):
        bc = events[k] + case.timing["acc_delay"]
        return (base + bc // 8) * SLOT + 3 * (bc % 8) + TC_PHASE + 1

    # eth_tx held in reset over the third and fourth records and released
    # before the fifth; a second reset starts in the build of the seventh
    bench.window("T", 1, 300)
    bench.window("T", arrival(2) - 100, arrival(3) + 60)
    bench.window("T", arrival(6) + 60, arrival(6) + 500)
    bench.place(case, base)
    return bench


def early_accepts(seed):
    timing = {REG_ACC_DELAY: 100}
    bench = Bench("early_accepts")
    case = new_case("early_accepts", seed, 80, timing)
    bench.enable(5)
    fill_event(case, 8 * 10 + 1, (0, 1), (0, 1))
    # accepts in BCs 40, 99 (ignored), 100 (event 0) and 181 (event 81)
    case.accepts += [40, 99, 100, 181]
    bench.place(case, 10)
    return bench


def crowded(seed):
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    bench = Bench("crowded")
    case = new_case("crowded", seed, 90, timing)
    bench.enable(5)
    event = 8 * 30 + 1
    start = 30 + timing[REG_WIN_OFF] - case.timing["K"]
    for n in range(start - 2, start + 8):
        for chain in (0, 1):
            case.put(chain, n, case.candidate("six", event, SECTORS[2 * chain + n % 2]),
                     note="crowded")
    accept(case, event)
    fill_event(case, 8 * 45 + 6, (0, 1), (0, 1, 2))
    accept(case, 8 * 45 + 6)
    bench.place(case, 10)
    return bench


def core_reset(seed):
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    bench = Bench("core_reset")
    bench.enable(5)
    first = new_case("core_reset_first", seed, 80, timing)
    events = [8 * 20 + 2, 8 * 30 + 3]
    for event in events:
        fill_event(first, event, kinds=("six", "five"))
        accept(first, event)
    # the reset falls into the build of the second record
    bc = events[1] + first.timing["acc_delay"]
    reset_at = (10 + bc // 8) * SLOT + 3 * (bc % 8) + TC_PHASE + 1 + 40
    release = reset_at + 5 * SLOT + 4
    bench.window("Q", reset_at, release)
    bench.bus(reset_at + 3, 0, 0x000602, 0, 0)
    # the first cycle after the release is served
    bench.bus(release, 0, 0x000600, 0, 1, 0)
    restart = release // SLOT + 3
    bench.place(first, 10, stop=release // SLOT)
    bench.enable(restart * SLOT + 5)
    second = new_case("core_reset_second", seed + 1, 60, timing)
    fill_event(second, 8 * 20 + 4, kinds=("six",))
    accept(second, 8 * 20 + 4)
    bench.place(second, restart + 2)
    bench.enable_cycle = 5
    return bench


def poisson(seed, accepts=400):
    """50 kHz Poisson accepts, each event with 16 candidates (W = 8)."""
    timing = {REG_W: 8, REG_WIN_OFF: 2, REG_DEC_DELAY: 13}
    rng = np.random.default_rng(seed)
    gaps = rng.exponential(20e-6 / 200e-9, size=accepts)
    slots_of = np.cumsum(np.maximum(gaps, 9)).astype(int) + 20
    bench = Bench("poisson")
    bench.wire_rate = True
    case = new_case("poisson", seed, int(slots_of[-1]) + 40, timing)
    bench.enable(5)
    for slot in slots_of:
        event = 8 * int(slot) + int(rng.integers(0, 8))
        fill_event(case, event, kinds=("six", "five"))
        case.accepts.append(8 * int(slot) + int(event % 8) + case.timing["acc_delay"])
    bench.place(case, 10)
    bench.registers += [(0x000607, 0, 16), (0x000608, 0, 16384)]
    return bench


CASES = {
    "single": single,
    "consecutive": consecutive,
    "burst16": lambda seed: burst(seed, 16),
    "burst17": lambda seed: burst(seed, 17),
    "fifo_full": fifo_full,
    "overrun": overrun,
    "resync": resync,
    "tx_reset": tx_reset,
    "early_accepts": early_accepts,
    "crowded": crowded,
    "core_reset": core_reset,
    "poisson": poisson,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--accepts", type=int, default=400)
    args = parser.parse_args()
    names = args.case or [name for name in CASES if name != "poisson"]
    for name in names:
        if name == "poisson":
            bench = poisson(args.seed, args.accepts)
        else:
            bench = CASES[name](args.seed)
        bench.write(args.out)


if __name__ == "__main__":
    main()
