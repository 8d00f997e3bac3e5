"""Block-level model: PHY words, descriptors and register writes in, reports and counters out.

The datapath is bit-accurate. The order of session updates comes from a coarse timing
model with a window of possible times per action, and the run is refused when two
actions that change a record or emit a report could happen in either order.
"""

import heapq
import os
import sys
from dataclasses import dataclass, field

from . import casefiles
from .firstpath import FrameResult, frame_result, search_output
from .ifft import ifft_block
from .session import SessionUnit
from .timebase import TYPE_RX, TYPE_TX, CountExtender, received_event, to_signed, transmitted_event
from .window import CHAINS, WORDS_PER_CHAIN, apply_window, tones_from_words, weights_from_words

PHY_NS = 1.5625
CORE_NS = 1000.0 / 1125.0
TONE_WORDS = CHAINS * WORDS_PER_CHAIN
AGE_TICK = 1024

# timing bounds of the coarse model, in ns unless named in core cycles
INGRESS_MIN = 3.0
INGRESS_MAX = 50.0
HEADER_TO_EVENT_MAX = 100.0
FLUSH_CYCLES = 512
HEADER_TO_EVENT_MAX_CYCLES = 60
RX_LATENCY_MIN_CYCLES = 660
RX_LATENCY_MAX_CYCLES = 1300
SESSION_MAX_CYCLES = 30
DESC_MIN = 2.0
DESC_MAX = 70.0
BEFORE_START_NS = -20000.0


class AmbiguousOrder(Exception):
    pass


@dataclass
class Config:
    thr_scale: int = 0x0800
    rx_delay_ps: int = 0
    tx_offset_ps: int = 0
    cal_ps: list = field(default_factory=lambda: [0, 0, 0, 0])
    kp_shift: int = 1
    ki_shift: int = 22
    loop_enable: bool = False
    age_limit: int = 0x40
    weight_words: dict = field(default_factory=dict)
    session_writes: list = field(default_factory=list)

    def weights(self):
        missing = [n for n in range(256) if n not in self.weight_words]
        if missing:
            raise ValueError("weight words not written: %d of 256 missing" % len(missing))
        return weights_from_words([self.weight_words[n] for n in range(256)])


def config_from_regs(writes):
    config = Config()
    select = 0
    for addr, data in writes:
        if addr == 0x004:
            config.loop_enable = bool(data & 1)
        elif addr == 0x014:
            config.thr_scale = data & 0xFFFF
        elif addr == 0x018:
            config.rx_delay_ps = data
        elif addr == 0x01C:
            config.tx_offset_ps = to_signed(data, 32)
        elif 0x020 <= addr <= 0x02C and addr % 4 == 0:
            config.cal_ps[(addr - 0x020) // 4] = to_signed(data, 32)
        elif addr == 0x030:
            config.kp_shift = data & 0x1F
            config.ki_shift = (data >> 8) & 0x1F
        elif addr == 0x034:
            config.age_limit = data & 0xFFFF
        elif addr == 0x080:
            select = data & 0xFF
        elif 0x0A0 <= addr <= 0x0BC and addr % 4 == 0:
            config.session_writes.append((select, (addr - 0x0A0) // 4, data))
        elif 0x400 <= addr <= 0x7FC and addr % 4 == 0:
            config.weight_words[(addr - 0x400) // 4] = data
    return config


@dataclass
class Frame:
    index: int
    header_word: int
    frame_type: int
    seq: int
    count: int
    tone_words: list = field(default_factory=list, repr=False)
    last_word: int = None
    void: bool = False
    ext: int = None
    result: FrameResult = None
    event: object = None
    toas: list = None


@dataclass
class Action:
    lo: float
    hi: float
    order: int
    kind: str
    payload: object = None
    label: str = ""

    @property
    def nominal(self):
        return 0.5 * (self.lo + self.hi)


def split_frames(words):
    """Write-side framing of the PHY stream; returns frames and the framing error count."""
    frames = []
    framing = 0
    # After a reset the write side drops words without counting them until the first phy_sof word.
    state = "resync"
    current = None
    for index, (_, flags, data) in enumerate(words):
        sof = flags & 1
        if state == "tones":
            if sof:
                framing += 1
                current.void = True
                state = "resync"
                continue
            current.tone_words.append(data)
            if len(current.tone_words) == TONE_WORDS:
                current.last_word = index
                state = "header"
            continue
        if not sof:
            if state == "header":
                framing += 1
                state = "resync"
            continue
        current = Frame(index=len(frames), header_word=index, frame_type=(data >> 56) & 0xFF,
                        seq=(data >> 48) & 0xFF, count=data & ((1 << 48) - 1))
        frames.append(current)
        if current.frame_type == TYPE_RX:
            state = "tones"
        else:
            current.last_word = index
            state = "header"
    if state == "tones":
        raise ValueError("the PHY stream ends inside received frame %d" % current.index)
    return frames, framing


def word_times(words):
    """Time (ns) at which each word is presented at the PHY port."""
    present = []
    cycle = -1
    for idle, _, _ in words:
        cycle += idle + 1
        present.append(cycle * PHY_NS)
    return present


def run_frame_datapath(frame, weights, thr_scale):
    chain_results = []
    for chain in range(CHAINS):
        tone_i, tone_q = tones_from_words(frame.tone_words[chain * WORDS_PER_CHAIN:(chain + 1) * WORDS_PER_CHAIN])
        slot_re, slot_im = apply_window(tone_i, tone_q, weights)
        out_re, out_im = ifft_block(slot_re, slot_im)
        chain_results.append(search_output(out_re, out_im, thr_scale))
    return frame_result(chain_results)


@dataclass
class CaseResult:
    reports: list
    counts: dict
    frames: list
    actions: list
    end_ns: float
    sessions: SessionUnit
    counters_final_ns: float = 0.0


def run_case(writes, words, descs):
    config = config_from_regs(writes)
    frames, framing = split_frames(words)
    present = word_times(words)

    # datapath and event times
    weights = config.weights() if any(f.frame_type == TYPE_RX for f in frames) else None
    extender = CountExtender()
    actions = []
    void_frames = 0
    flush_end = -1e18
    core_free = -1e18
    for frame in frames:
        frame.ext = extender.extend(frame.count)
        header_ns = present[frame.header_word]
        if frame.frame_type == TYPE_RX:
            start = max(header_ns + INGRESS_MIN, core_free + FLUSH_CYCLES * CORE_NS)
            last_ns = present[frame.last_word] if frame.last_word is not None else header_ns
            last_core = max(last_ns + INGRESS_MAX, start + 2 * TONE_WORDS * CORE_NS)
            # times after the last tone are taken from its earliest exit, so that a header held back
            # by the flush block and the frame's own report keep their order whatever the ingress lag
            flush_end = last_ns + INGRESS_MIN + (FLUSH_CYCLES + HEADER_TO_EVENT_MAX_CYCLES) * CORE_NS
            core_free = last_core
            if frame.void:
                void_frames += 1
                continue
            frame.result = run_frame_datapath(frame, weights, config.thr_scale)
            frame.event, frame.toas = received_event(frame.ext, frame.seq, frame.result, config.cal_ps)
            lo = last_ns + INGRESS_MIN + RX_LATENCY_MIN_CYCLES * CORE_NS
            hi = last_core + RX_LATENCY_MAX_CYCLES * CORE_NS
            actions.append(Action(lo, hi, len(actions), "event", frame.event, "rx frame %d seq %d" % (frame.index, frame.seq)))
        elif frame.frame_type == TYPE_TX:
            frame.event = transmitted_event(frame.ext, frame.seq, config.tx_offset_ps)
            lo = header_ns + INGRESS_MIN
            hi = max(header_ns + INGRESS_MAX + HEADER_TO_EVENT_MAX, flush_end)
            actions.append(Action(lo, hi, len(actions), "event", frame.event, "tx frame %d seq %d" % (frame.index, frame.seq)))

    # descriptors leave the MAC in file order, one handshake at a time
    previous_lo = previous_hi = BEFORE_START_NS
    previous_at = -1
    for number, (at_word, data) in enumerate(descs):
        at = -1 if at_word == casefiles.BEFORE_FIRST_WORD else at_word
        if at < previous_at:
            raise ValueError("descriptor %d goes back to word %d" % (number, at))
        previous_at = at
        sent = BEFORE_START_NS if at < 0 else present[at]
        previous_lo = max(sent, previous_lo) + DESC_MIN
        previous_hi = max(sent, previous_hi) + DESC_MAX
        actions.append(Action(previous_lo, previous_hi, len(actions), "descriptor", data, "descriptor %d" % number))

    sessions = SessionUnit(age_limit=config.age_limit)
    for session, word, data in config.session_writes:
        sessions.software_write(session, word, data)
    reports, problems, counters_final_ns = simulate(sessions, actions, config.age_limit)
    check_order(reports, problems)

    counts = {name: 0 for name in casefiles.COUNTER_NAMES}
    counts["FRAMING_ERRORS"] = framing
    counts["EVENTS_AGED"] = sessions.ev_aged
    counts["DESCRIPTORS_AGED"] = sessions.desc_aged
    counts["REPORTS_DROPPED"] = sessions.rpt_dropped
    counts["VOID_FRAMES"] = void_frames
    end_ns = max([a.hi for a in actions] + [hi for _, _, hi, _ in reports] + [present[-1] if present else 0.0])
    return CaseResult(reports=[report for report, _, _, _ in reports], counts=counts, frames=frames,
                      actions=reports, end_ns=end_ns, sessions=sessions, counters_final_ns=counters_final_ns)


def simulate(sessions, actions, age_limit):
    """Run the session unit over the actions in order of their nominal time."""
    queue = [(action.nominal, action.order, action) for action in actions]
    heapq.heapify(queue)
    serial = len(actions)
    reports = []
    inserted = {}
    problems = []
    counters_final_ns = 0.0
    session_ns = SESSION_MAX_CYCLES * CORE_NS
    while queue:
        _, _, action = heapq.heappop(queue)
        before = len(sessions.reports)
        aged_before = sessions.ev_aged + sessions.desc_aged
        new_entry = paired = None
        if action.kind == "event":
            _, new_entry, paired = sessions.event(action.payload)
        elif action.kind == "descriptor":
            _, new_entry, paired = sessions.descriptor(action.payload)
        elif action.kind == "age":
            sessions.age_out(action.payload)

        lo, hi = action.lo, action.hi
        label = action.label
        if paired is not None:
            other_lo, other_hi, _ = inserted.pop(paired.ident)
            if other_hi > action.lo:
                label = "late pairing of " + label
            lo, hi = max(lo, other_lo), max(hi, other_hi)
            if age_limit and hi > other_lo + (age_limit - 1) * AGE_TICK * CORE_NS:
                problems.append("%s may pair after its partner has aged out" % action.label)
        for report in sessions.reports[before:]:
            reports.append((report, lo, hi + session_ns, label))
        # a descriptor that ages out counts and reports in one step, so only silent changes are tracked
        if sessions.ev_aged + sessions.desc_aged != aged_before and len(sessions.reports) == before:
            counters_final_ns = max(counters_final_ns, hi + session_ns)
        if new_entry is not None:
            inserted[new_entry.ident] = (lo, hi, action.label)
            if age_limit:
                age_lo = lo + (age_limit - 1) * AGE_TICK * CORE_NS
                age_hi = hi + (age_limit + 1) * AGE_TICK * CORE_NS
                age = Action(age_lo, age_hi, serial, "age", new_entry.ident, "age-out of %s" % action.label)
                serial += 1
                heapq.heappush(queue, (age.nominal, age.order, age))
    return reports, problems, counters_final_ns


def check_order(reports, problems):
    for first in range(len(reports)):
        for second in range(first + 1, len(reports)):
            _, lo_a, hi_a, label_a = reports[first]
            _, lo_b, hi_b, label_b = reports[second]
            both_descriptors = label_a.startswith("descriptor") and label_b.startswith("descriptor")
            # transmitted frames give their events at once, in header order, and the session takes
            # events in order, so two reports made by such events keep the order of their headers
            both_transmitted = label_a.startswith("tx frame") and label_b.startswith("tx frame")
            if lo_b <= hi_a and lo_a <= hi_b and not both_descriptors and not both_transmitted:
                problems.append("%s [%.0f, %.0f] and %s [%.0f, %.0f] overlap" % (label_a, lo_a, hi_a, label_b, lo_b, hi_b))
    if problems:
        raise AmbiguousOrder("; ".join(problems))


def compare(case_dir):
    """Recompute a case folder and compare with its stored expectations."""
    writes = casefiles.read_regs(os.path.join(case_dir, "regs.hex"))
    words = casefiles.read_phy(os.path.join(case_dir, "phy.hex"))
    descs = casefiles.read_descs(os.path.join(case_dir, "desc.hex"))
    result = run_case(writes, words, descs)
    expected = casefiles.read_report_words(os.path.join(case_dir, "reports.hex"))
    got = [word for report in result.reports for word in report.words]
    counts = casefiles.read_counts(os.path.join(case_dir, "counts.hex"))
    ok = expected == got and counts == result.counts
    print("%s: %d reports, %s" % (case_dir, len(result.reports), "match" if ok else "MISMATCH"))
    return ok


if __name__ == "__main__":
    sys.exit(0 if all(compare(path) for path in sys.argv[1:]) else 1)
