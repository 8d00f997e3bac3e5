"""Time base: count extension, event times, and the picosecond counter with its PI loop."""

from dataclasses import dataclass

SAMPLE_PS = 6250
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
TYPE_RX = 0x01
TYPE_TX = 0x02
NOMINAL_INCR = 0x378_E38E38E4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


@dataclass
class Event:
    rx: bool
    seq: int
    time: int
    tsf: int = 0
    chains: int = 0
    first: int = 0


class CountExtender:
    """ext = {hi16, count48}, in the epoch nearest the latest count seen.

    A step of less than 2^47 forward across the 48-bit boundary is a wrap (hi16 + 1). A count up to
    2^47 behind the latest one keeps its epoch (hi16 - 1 when it lies before the boundary) and does
    not become the latest.
    """

    def __init__(self):
        self.high = 0
        self.previous = 0
        self.seen = False

    def extend(self, count48):
        count48 &= MASK48
        if not self.seen:
            self.seen = True
            self.high = 0
            self.previous = count48
            return count48
        step = (count48 - self.previous) & MASK48
        behind = bool(step >> 47)
        high = self.high
        if not behind and count48 < self.previous:
            high = (self.high + 1) & 0xFFFF
        elif behind and count48 > self.previous:
            high = (self.high - 1) & 0xFFFF
        if not behind:
            self.high = high
            self.previous = count48
        return (high << 48) | count48


def chain_toa(ext, tap, frac, cal_ps):
    """(ext + d) * 6250 + ((frac * 6250) >>> 8) + cal, 64-bit two's complement."""
    return ((ext + tap) * SAMPLE_PS + ((frac * SAMPLE_PS) >> 8) + cal_ps) & MASK64


def received_event(ext, seq, result, cal_ps, tsf=0):
    """Event of a received frame from its first-path result (fp_void = 0)."""
    best = None
    toas = [None] * 4
    for chain in range(4):
        if not (result.detect >> chain) & 1:
            continue
        toa = chain_toa(ext, result.taps[chain], result.fracs[chain], cal_ps[chain])
        toas[chain] = toa
        # times are compared as signed 64-bit values, ties keep the lower chain
        if best is None or to_signed(toa, 64) < to_signed(toas[best], 64):
            best = chain
    if best is None:
        return Event(rx=True, seq=seq, time=(ext * SAMPLE_PS + cal_ps[0]) & MASK64, tsf=tsf), toas
    return Event(rx=True, seq=seq, time=toas[best], tsf=tsf, chains=result.detect, first=best), toas


def transmitted_event(ext, seq, tx_offset_ps, tsf=0):
    return Event(rx=False, seq=seq, time=(ext * SAMPLE_PS + tx_offset_ps) & MASK64, tsf=tsf)


class LoopCounter:
    """96-bit Q64.32 ps counter with the PI loop, advanced in whole core cycles."""

    def __init__(self, kp_shift=1, ki_shift=22, enable=False, value=0):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.enable = enable
        self.value = value << 32
        self.integ = 0
        self.loop_err = 0
        self.loaded = False

    def ps_now(self):
        return (self.value >> 32) & MASK64

    def advance(self, cycles):
        increment = NOMINAL_INCR + self.integ
        self.value = (self.value + cycles * increment) & ((1 << 96) - 1)

    def received_header(self, ext, rx_delay_ps):
        target = (ext * SAMPLE_PS + rx_delay_ps) & MASK64
        error = saturate(to_signed(target - self.ps_now(), 64), 32)
        self.loop_err = error
        if not self.enable:
            self.loaded = False
        elif not self.loaded:
            # the first header after reset or enable loads the counter, because its error saturates
            self.value = target << 32
            self.loaded = True
        else:
            self.value = (self.value + ((error >> self.kp_shift) << 32)) & ((1 << 96) - 1)
            self.integ = saturate(self.integ + (error << (32 - self.ki_shift)), 40)
        return error
