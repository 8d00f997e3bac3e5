"""Checks of the reference model itself (pytest, or python3 model/test_model.py)."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from ftm_model import casefiles, top  # noqa: E402
from ftm_model.channel import channel_tones, hann_cal_weights  # noqa: E402
from ftm_model.firstpath import FrameResult, search_chain, search_output  # noqa: E402
from ftm_model.ifft import BITREV, TWIDDLES, ifft_block, natural_order  # noqa: E402
from ftm_model.session import SessionUnit, make_descriptor  # noqa: E402
from ftm_model.timebase import CountExtender, Event, received_event, transmitted_event  # noqa: E402
from ftm_model.window import apply_window  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# set to 1 to check that a wrong expectation is caught (the early-path test then expects tap -2)
WRONG_EXPECTATION = os.environ.get("FTM_MODEL_WRONG_EXPECTATION") == "1"


def ifft_error_bound(largest):
    """Worst-case error per component of the fixed-point IFFT against the exact one.

    Each stage's error passes through the later stages' halving sums unchanged at most.
    A stage adds 0.5 LSB at the butterfly, and stages 1 to 7 add 0.5 LSB per component at
    the product plus the coefficient error, at most 0.5 / 32768 per C and S, on data no
    larger than the input magnitude.
    """
    coefficient = math.sqrt(2) * 0.5 / 32768 * largest
    return 9 * 0.5 + 7 * (math.sqrt(2) * 0.5 + coefficient)


def test_ifft_against_numpy():
    rng = np.random.default_rng(7)
    worst = 0.0
    squares = []
    for block in range(50):
        radius = rng.uniform(0, 92000, 512)
        phase = rng.uniform(0, 2 * np.pi, 512)
        slot_re = np.round(radius * np.cos(phase)).astype(np.int64)
        slot_im = np.round(radius * np.sin(phase)).astype(np.int64)
        tap_re, tap_im = natural_order(*ifft_block(slot_re, slot_im))
        exact = np.fft.ifft(slot_re + 1j * slot_im)
        error = np.concatenate([tap_re - exact.real, tap_im - exact.imag])
        worst = max(worst, np.abs(error).max())
        squares.append(np.mean(error ** 2))
    largest = 92000 * math.sqrt(2)
    assert worst <= ifft_error_bound(largest), (worst, ifft_error_bound(largest))
    assert math.sqrt(np.mean(squares)) < 1.5


def test_ifft_order_and_twiddles():
    impulse = np.zeros(512, dtype=np.int64)
    impulse[5] = 131071
    out_re, out_im = ifft_block(impulse, np.zeros(512, dtype=np.int64))
    tap_re, tap_im = natural_order(out_re, out_im)
    expected = 131071 / 512 * np.exp(2j * np.pi * 5 * np.arange(512) / 512)
    assert np.abs(tap_re - expected.real).max() <= 4
    assert out_re[1] == tap_re[BITREV[1]] == tap_re[256]
    assert tuple(TWIDDLES[1][0]) == (32768, -32768, 32768)
    assert tuple(TWIDDLES[7][2]) == (0, 32768, 32768)


def test_window_rounding_and_saturation():
    tone_i = np.array([-32768, 32767, 1, -1, 3])
    tone_q = np.array([32767, -32768, -1, 1, -3])
    weights = np.array([65535, 65535, 4096, 4096, 32768])
    slot_re, slot_im = apply_window(tone_i, tone_q, weights)
    assert list(slot_re) == [-131072, 131071, 1, 0, 12]
    assert list(slot_im) == [131071, -131072, 0, 1, -12]


def early_path_frame():
    rng = np.random.default_rng(11)
    paths = [(-2.85, 0.3, 1.1), (4.2, 1.0, -0.7), (11.6, 0.4, 2.5)]
    tones = channel_tones(rng, paths, [1, 1, 1, 1], [0, 0, 0, 0], snr_db=25.0)
    weights = hann_cal_weights()
    tone_i, tone_q = tones[0]
    out_re, out_im = ifft_block(*apply_window(tone_i, tone_q, weights))
    return out_re, out_im


def test_circular_search_weak_early_path():
    out_re, out_im = early_path_frame()
    result = search_output(out_re, out_im, 0x2800)
    expected_tap = -2 if WRONG_EXPECTATION else -3
    assert result.detect
    assert 480 <= result.crossing <= 511
    assert result.peak == 509 and result.tap == expected_tap, (result.peak, result.tap)
    assert abs(result.tap + result.frac / 256 - (-2.85)) < 0.5

    # a search from tap 0 would report the stronger later path
    mag = result.mags
    linear = next(tap for tap in range(512) if mag[tap] > result.threshold)
    assert linear < 8 and mag[4] > 2 * mag[509]


def test_peak_and_fraction_rules():
    mag = np.full(512, 10, dtype=np.int64)
    mag[300] = 0
    mag[508:512] = [40, 200, 260, 180]
    result = search_chain(mag, 0x0800)
    assert result.threshold == (mag[256:448].sum() * 0x0800) >> 16 == 59
    assert (result.crossing, result.peak, result.tap) == (509, 510, -2)
    assert result.frac == -18

    # a plateau with no fall inside 16 taps takes c + 15
    mag = np.full(512, 10, dtype=np.int64)
    mag[100:140] = np.arange(40) + 1000
    result = search_chain(mag, 0x0800)
    assert (result.crossing, result.peak, result.frac) == (100, 115, 0)


def test_count_wrap_across_2_48():
    extender = CountExtender()
    first = extender.extend((1 << 48) - 5)
    second = extender.extend(3)
    third = extender.extend(10)
    assert (first, second, third) == ((1 << 48) - 5, (1 << 48) + 3, (1 << 48) + 10)
    t1 = transmitted_event(first, 1, 1500).time
    t4 = transmitted_event(second, 2, 1500).time
    assert t4 - t1 == 8 * 6250


def test_count_order_across_headers():
    extender = CountExtender()
    # a transmitted header of a later frame ahead of a received one keeps the epoch
    assert extender.extend(1_000_000) == 1_000_000
    assert extender.extend(900_000) == 900_000
    assert extender.extend(1_100_000) == 1_100_000
    # near the wrap: a count from before the boundary after one past it
    extender = CountExtender()
    extender.extend((1 << 48) - 100)
    assert extender.extend(50) == (1 << 48) + 50
    assert extender.extend((1 << 48) - 20) == (1 << 48) - 20
    assert extender.extend(60) == (1 << 48) + 60
    # a step of 2^47 or more forward is taken as a count from the past
    extender = CountExtender()
    extender.extend(10)
    assert extender.extend(10 + (1 << 47)) == (10 - (1 << 47)) & ((1 << 64) - 1)


def test_rtt_across_2_32():
    sessions = SessionUnit()
    sessions.software_write(7, 1, 2 << 16)
    t1 = (5 << 32) - 40_000
    t4 = (5 << 32) + 160_000
    t2 = 0xFFFF_F000
    t3 = (t2 + 130_000) & 0xFFFFFFFF
    sessions.descriptor(make_descriptor(0, 7, 0, seq=1, new_exchange=True))
    sessions.event(Event(rx=False, seq=1, time=t1))
    sessions.descriptor(make_descriptor(1, 7, 1, peer_value=t2))
    sessions.descriptor(make_descriptor(1, 7, 2, peer_value=t3))
    sessions.descriptor(make_descriptor(0, 7, 3, seq=2))
    sessions.event(Event(rx=True, seq=2, time=t4, chains=0xF, first=1))
    last = sessions.reports[-1]
    assert last.rtt == 200_000 - 130_000
    assert last.words[3] == (70_000 << 32) | 70_000
    assert (last.words[0] >> 28) & 0xF == 0 and (last.words[0] >> 32) & 1


def test_toa_and_rtt_examples():
    result = FrameResult(void=False, detect=0b0110, taps=(0, 5, 5, 0), fracs=(0, 64, -64, 0))
    event, toas = received_event(1_000_000, 9, result, [0, -300, -300, 0])
    assert toas[1] == 6_250_032_512 and toas[2] == 6_250_031_250 - 1_563 - 300
    assert (event.time, event.first, event.chains) == (toas[2], 2, 0b0110)
    event, _ = received_event(1_000_000, 9, FrameResult(void=False), [-40, 0, 0, 0])
    assert (event.time, event.chains, event.first) == (6_250_000_000 - 40, 0, 0)

    sessions = SessionUnit()
    sessions.software_write(2, 1, 2 << 16)
    sessions.software_write(2, 3, 1_000_000)
    for slot, value in ((0, 0xFFFF_F000), (1, 0), (2, 0), (3, 0x000F_3240)):
        sessions.descriptor(make_descriptor(1, 2, slot, peer_value=value, new_exchange=slot == 0))
    assert sessions.reports[-1].rtt == 1_000_000
    for slot, value in ((0, 0), (1, 0), (2, 0), (3, 1_000_800)):
        sessions.descriptor(make_descriptor(1, 2, slot, peer_value=value, new_exchange=slot == 0))
    assert sessions.record(2)[3] == 1_000_200


def test_filter_and_error_count():
    sessions = SessionUnit(age_limit=4)
    sessions.software_write(1, 1, 3 << 16)
    sessions.software_write(1, 3, 1000)
    sessions.software_write(1, 4, 0)
    sessions.software_write(1, 5, 0)
    sessions.software_write(1, 6, 0)
    sessions.software_write(1, 2, 0x7 << 28 | 4095 << 16)
    sessions.descriptor(make_descriptor(1, 1, 3, peer_value=900))
    assert sessions.record(1)[3] == 1000 + ((900 - 1000) >> 3)
    sessions.descriptor(make_descriptor(3, 1, 0, seq=9))
    assert (sessions.reports[-1].words[0] >> 16) & 0xFFF == 4095


def test_refuses_ambiguous_order():
    """A peer timestamp sent while a received frame's report may be due must be refused."""
    builder, _ = gen_cases.traffic_case()
    writes, words, descs = builder.regs(), builder.words, list(builder.descs)
    top.run_case(writes, words, descs)
    first_rx = next(i for i, (_, flags, data) in enumerate(words) if flags & 1 and data >> 56 == 1)
    last_tone = first_rx + 1024
    cycles = np.cumsum([idle + 1 for idle, _, _ in words])
    at = int(np.searchsorted(cycles, cycles[last_tone] + 500))
    descs = sorted(descs + [(at, make_descriptor(1, 40, 1, peer_value=5))],
                   key=lambda d: -1 if d[0] == casefiles.BEFORE_FIRST_WORD else d[0])
    try:
        top.run_case(writes, words, descs)
    except top.AmbiguousOrder:
        return
    raise AssertionError("an ambiguous report order was accepted")


def test_framing_without_drain():
    """The write side's framing, as ftm_ingress has it after a reset and around a stray word.

    Words before the first phy_sof word are dropped without a count. A word without phy_sof where a
    header is expected counts once and drains nothing: the frames on both sides of it are kept, the
    second even in the next cycle, and the words after it up to the next phy_sof word are dropped without
    a count. A phy_sof word among the tones counts once, voids its frame and is itself dropped.
    """
    tx = (top.TYPE_TX << 56)
    rx = (top.TYPE_RX << 56)
    stray = 0x5354524159000000
    words = [(0, 0, stray), (0, 0, stray), (0, 1, tx | 1), (0, 0, stray), (0, 1, tx | 2), (0, 0, stray),
             (0, 0, stray), (0, 1, rx | 3)]
    words += [(0, 0, tone) for tone in range(top.TONE_WORDS)]
    words += [(0, 0, stray), (0, 1, tx | 4), (0, 1, rx | 5), (0, 0, 7), (0, 1, tx | 6)]
    frames, framing = top.split_frames(words)
    assert [frame.count for frame in frames] == [1, 2, 3, 4, 5], [frame.count for frame in frames]
    assert [frame.void for frame in frames] == [False] * 4 + [True], [frame.void for frame in frames]
    assert framing == 4, "FRAMING_ERRORS %d, expected 4" % framing


def test_cases_match_model():
    # the unit_* folders hold unit-bench vectors from model/gen_unit_vectors.py, not block cases
    names = sorted(gen_cases.CASES)
    assert all(os.path.isdir(os.path.join(CASES, name)) for name in names), "cases missing in %s" % CASES
    for name in names:
        assert top.compare(os.path.join(CASES, name)), name


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
