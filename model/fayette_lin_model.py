# ============================================================================
# fayette_lin_model.py    bit-exact reference model of fayette_lin
# ============================================================================

import math
import random
from collections import Counter, deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------- sizes
PIXELS = 8
BEATS = 256
SLOTS = 3
HEADS = 8
COUNT_MAX = 0xFFFF

# ---------------------------------------------------------------- arithmetic constants
TRIM_ONE = 4096
ROUND_HALF = 128
ROUND_SHIFT = 8
E_MAX = (1 << 20) - 1
R16_OFFSET = 6
RADICAND_SCALE = 64
RESULT_MAX = 0xFFFF

# ---------------------------------------------------------------- alignment constants
PERIOD_MIN = 1 << 19
PERIOD_MAX = (1 << 24) - 1
PHASE_STEP = 256
ROW_PITCH = 32

# ---------------------------------------------------------------- register map
ID_VALUE = 0x464C0100
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CAL_LENGTH_COUNT = 0x008
ADDR_PIX_LENGTH_COUNT = 0x00C
ADDR_TAG_MISMATCH_COUNT = 0x010
ADDR_BAD_SLOT_COUNT = 0x014
HEAD_BASE = 0x100
HEAD_STRIDE = 0x20

BLACK, GAIN, CROSSOVER, KP, KI, LINE_PERIOD, TRIGGER, LINE_STATUS = range(0, 0x20, 4)

HEAD_FIELDS = {
    BLACK:       (0x0FFF0FFF, 0x00000000),
    GAIN:        (0xFFFFFFFF, 0x08000800),
    CROSSOVER:   (0x00000FFF, 0x00000FFF),
    KP:          (0x0000FFFF, 0x00000000),
    KI:          (0x0000FFFF, 0x00000000),
    LINE_PERIOD: (0x00FFFFFF, 0x00080000),
    TRIGGER:     (0x00000001, 0x00000000),
}

# event order is the STATUS bit order
EVENTS = ("cal_length", "pix_length", "tag_mismatch", "bad_slot")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def head_address(head, offset):
    return HEAD_BASE + HEAD_STRIDE * head + offset


def make_tag(head, row):
    return (head & 7) << 11 | (row & 0x7FF)


def tag_head(tag):
    return tag >> 11 & 7


def tag_row(tag):
    return tag & 0x7FF


# ============================================================================
# Lane arithmetic
# ============================================================================

@dataclass(frozen=True)
class RowParameters:
    black_hg: int = 0
    black_lg: int = 0
    gain_hg: int = 0x0800
    gain_lg: int = 0x0800
    crossover: int = 0x0FFF


def pack_record(offset, trim, variance, code):
    return ((code & 0x3F) << 26 | (variance & 0xFF) << 18
            | (trim & 0x3FF) << 8 | (offset & 0xFF))


def unpack_record(record):
    return (signed(record, 8), signed(record >> 8, 10),
            record >> 18 & 0xFF, record >> 26 & 0x3F)


def pack_pixel(hg, lg):
    return (lg & 0xFFF) << 12 | (hg & 0xFFF)


def linearize_steps(hg, lg, record, params):
    """Every intermediate value of one pixel, named after the arithmetic steps."""
    offset, trim, variance, code = unpack_record(record)
    th = params.crossover - 16 * code
    high = hg < th
    if high:
        s, b, gain = hg, params.black_hg, params.gain_hg
    else:
        s, b, gain = lg, params.black_lg, params.gain_lg
    d = s - b - offset
    g = gain * (TRIM_ONE + trim) // TRIM_ONE
    p = d * g
    q = (p + ROUND_HALF) >> ROUND_SHIFT
    e = min(max(q, 0), E_MAX)
    r16 = 2 * e + R16_OFFSET + variance

    # R and the result are clamped as required, although no legal input gets there
    r16 = max(r16, 0)
    x = RADICAND_SCALE * r16
    y = min(math.isqrt(x), RESULT_MAX)
    return dict(th=th, high=high, s=s, b=b, gain=gain, d=d, g=g, p=p, q=q,
                e=e, r16=r16, x=x, y=y)


def linearize(hg, lg, record, params):
    return linearize_steps(hg, lg, record, params)["y"]


def compute_beat(pix_tdata, cal_tdata, params, corners=None):
    out = 0
    for i in range(PIXELS):
        pixel = pix_tdata >> (24 * i) & 0xFFFFFF
        record = cal_tdata >> (32 * i) & 0xFFFFFFFF
        if corners is None:
            y = linearize(pixel & 0xFFF, pixel >> 12, record, params)
        else:
            steps = linearize_steps(pixel & 0xFFF, pixel >> 12, record, params)
            y = steps["y"]
            corners["high_gain" if steps["high"] else "low_gain"] += 1
            corners["negative_threshold"] += steps["th"] < 0
            corners["zero_clamp"] += steps["q"] < 0
            corners["upper_clamp"] += steps["q"] > E_MAX
        out |= y << (16 * i)
    return out


# ============================================================================
# Sheet alignment
# ============================================================================

def loop_error(position, row):
    return signed(position - ROW_PITCH * row, 16)


def loop_step(integrator, position, row, kp, ki, nominal):
    """One loop update, returns the new integrator and correction."""
    e = loop_error(position, row)
    kp = signed(kp, 16)
    ki = signed(ki, 16)
    trial = integrator + ki * e
    period = nominal - (kp * e + trial)
    if PERIOD_MIN <= period <= PERIOD_MAX:
        integrator = trial
    return integrator, kp * e + integrator


def line_period(nominal, correction):
    return min(max(nominal - correction, PERIOD_MIN), PERIOD_MAX)


def trigger_edges(periods, enables=None):
    """Trigger edges of one head's generator.

    periods[k] is period(h) and enables[k] the trigger enable as they stand
    before core edge k (k counted from 0). Returns every edge k after which
    line_trigger is high for one cycle.
    """
    if enables is None:
        enables = [True] * len(periods)
    phase = 0
    active = None
    edges = []
    for k, (period, enable) in enumerate(zip(periods, enables)):
        if active is None:
            active = period
        if not enable:
            phase = 0
            active = period
            continue
        a = phase + PHASE_STEP
        if a >= active:
            edges.append(k)
            phase = a - active
            active = period
        else:
            phase = a
    return edges


# ============================================================================
# Register file
# ============================================================================

class RegisterFile:

    def __init__(self):
        self.head = [{offset: reset for offset, (_, reset) in HEAD_FIELDS.items()}
                     for _ in range(HEADS)]

    def write(self, address, data, strobe=0xF):
        head, offset = self._decode(address)
        if head is None or offset not in HEAD_FIELDS:
            return False
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        field_mask = HEAD_FIELDS[offset][0]
        old = self.head[head][offset]
        self.head[head][offset] = (old & ~mask | data & mask) & field_mask
        return True

    def value(self, head, offset):
        return self.head[head][offset]

    def row_parameters(self, head):
        registers = self.head[head]
        return RowParameters(
            black_hg=registers[BLACK] & 0xFFF,
            black_lg=registers[BLACK] >> 16 & 0xFFF,
            gain_hg=registers[GAIN] & 0xFFFF,
            gain_lg=registers[GAIN] >> 16,
            crossover=registers[CROSSOVER])

    @staticmethod
    def _decode(address):
        address &= 0xFFC
        if HEAD_BASE <= address < HEAD_BASE + HEADS * HEAD_STRIDE:
            return (address - HEAD_BASE) // HEAD_STRIDE, (address - HEAD_BASE) % HEAD_STRIDE
        return None, None


# ============================================================================
# Block
# ============================================================================

EMPTY, FILLING, FULL = "empty", "filling", "full"


@dataclass
class Slot:
    state: str = EMPTY
    tag: int = 0
    bad: bool = False
    discard: bool = False
    params: RowParameters = RowParameters()
    records: list = field(default_factory=lambda: [0] * BEATS)


@dataclass
class Framing:
    in_row: bool = False
    beat: int = 0
    tag: int = 0
    slot: int = 0
    zeroed: bool = False


class Linearizer:
    """Transaction model: one call per accepted beat, in acceptance order."""

    def __init__(self, corners=None):
        self.registers = RegisterFile()
        self.trace = []
        self.corners = corners
        self.core_reset()

    # ---------------------------------------------------------------- resets
    def core_reset(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.read_order = deque()
        self.cal_next = 0
        self.cal = Framing()
        self.pix = Framing()
        self.status = 0
        self.counts = [0] * len(EVENTS)
        self.position = [0] * HEADS
        self.position_valid = [False] * HEADS
        self.integrator = [0] * HEADS
        self.correction = [0] * HEADS
        self.trace.append(("core_reset",))

    def cfg_reset(self):
        self.registers = RegisterFile()
        self._hold_disabled_loops()

    # ---------------------------------------------------------------- register bus
    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == ADDR_STATUS:
            clear = 0
            if strobe & 1:
                clear = data & 0xF
            for bit in range(len(EVENTS)):
                if clear >> bit & 1:
                    self.status &= ~(1 << bit)
                    self.counts[bit] = 0
            return
        self.registers.write(address, data, strobe)
        self._hold_disabled_loops()

    def read_register(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self.status
        if ADDR_CAL_LENGTH_COUNT <= address <= ADDR_BAD_SLOT_COUNT:
            return self.counts[(address - ADDR_CAL_LENGTH_COUNT) // 4]
        head, offset = RegisterFile._decode(address)
        if head is None:
            return 0
        if offset == LINE_STATUS:
            return self.period(head) | self.position_valid[head] << 31
        return self.registers.value(head, offset)

    def expect_values(self):
        addresses = [ADDR_STATUS, ADDR_CAL_LENGTH_COUNT, ADDR_PIX_LENGTH_COUNT,
                     ADDR_TAG_MISMATCH_COUNT, ADDR_BAD_SLOT_COUNT, ADDR_ID]
        addresses += [head_address(h, LINE_STATUS) for h in range(HEADS)]
        return [self.read_register(a) for a in addresses]

    # ---------------------------------------------------------------- events
    def _event(self, name):
        bit = EVENTS.index(name)
        self.status |= 1 << bit
        self.counts[bit] = min(self.counts[bit] + 1, COUNT_MAX)

    # ---------------------------------------------------------------- readiness
    def cal_ready(self):
        return self.cal.in_row or self.slots[self.cal_next].state == EMPTY

    def pix_ready(self):
        if self.pix.in_row:
            return True
        return bool(self.read_order) and self.slots[self.read_order[0]].state == FULL

    # ---------------------------------------------------------------- calibration stream
    def accept_cal(self, tuser, tlast, tdata):
        assert self.cal_ready(), "calibration beat accepted without a free slot"
        cal = self.cal
        if not cal.in_row:
            slot = self.slots[self.cal_next]
            slot.state = FILLING
            slot.tag = tuser
            slot.bad = False
            slot.discard = False
            slot.params = self.registers.row_parameters(tag_head(tuser))
            cal.in_row, cal.beat, cal.tag, cal.slot = True, 0, tuser, self.cal_next
            self.read_order.append(self.cal_next)
            self.cal_next = (self.cal_next + 1) % SLOTS
            self.trace.append(("cal_start", cal.slot, tuser))

        slot = self.slots[cal.slot]
        slot.records[cal.beat] = tdata

        if tlast or cal.beat == BEATS - 1:
            wrong = not (tlast and cal.beat == BEATS - 1)
            if wrong:
                slot.bad = True
                self._event("cal_length")
            slot.state = EMPTY if slot.discard else FULL
            self.trace.append(("cal_end", cal.slot, cal.beat + 1, wrong, slot.state))
            cal.in_row = False
        else:
            cal.beat += 1

    # ---------------------------------------------------------------- pixel stream
    def accept_pix(self, tuser, tlast, tdata):
        assert self.pix_ready(), "pixel beat accepted without a full slot"
        pix = self.pix
        if not pix.in_row:
            read = self.read_order[0]
            slot = self.slots[read]
            mismatch = tuser != slot.tag
            if mismatch:
                self._event("tag_mismatch")
            if slot.bad:
                self._event("bad_slot")
            pix.in_row, pix.beat, pix.tag, pix.slot = True, 0, tuser, read
            pix.zeroed = mismatch or slot.bad
            self.trace.append(("pix_start", read, tuser, slot.tag, mismatch, slot.bad))

        slot = self.slots[pix.slot]
        if pix.zeroed:
            result = 0
        else:
            result = compute_beat(tdata, slot.records[pix.beat], slot.params, self.corners)

        if tlast or pix.beat == BEATS - 1:
            if not (tlast and pix.beat == BEATS - 1):
                self._event("pix_length")
            if pix.beat == BEATS - 1:
                self._loop_update(pix.tag)
            self._release(pix.tag)
            pix.in_row = False
        else:
            pix.beat += 1
        return result

    def _release(self, tag):
        read = self.read_order[0]
        if self.slots[read].tag == tag:
            released = [self.read_order.popleft()]
        else:
            later = [i for i, s in enumerate(self.read_order) if i > 0 and self.slots[s].tag == tag]
            if later:
                released = [self.read_order.popleft() for _ in range(later[0] + 1)]
            else:
                released = []
        for index in released:
            slot = self.slots[index]
            if slot.state == FILLING:
                slot.discard = True
            else:
                slot.state = EMPTY
        self.trace.append(("pix_end", read, tag, tuple(released)))

    # ---------------------------------------------------------------- alignment
    def galvo(self, head, position):
        self.position[head] = position & 0xFFFF
        self.position_valid[head] = True

    def trigger_enabled(self, head):
        return bool(self.registers.value(head, TRIGGER) & 1)

    def _hold_disabled_loops(self):
        for head in range(HEADS):
            if not self.trigger_enabled(head):
                self.integrator[head] = 0
                self.correction[head] = 0

    def _loop_update(self, tag):
        head, row = tag_head(tag), tag_row(tag)
        if not self.position_valid[head] or not self.trigger_enabled(head):
            self.trace.append(("loop_hold", head, row))
            return
        registers = self.registers
        self.integrator[head], self.correction[head] = loop_step(
            self.integrator[head], self.position[head], row,
            registers.value(head, KP), registers.value(head, KI),
            registers.value(head, LINE_PERIOD))
        self.trace.append(("loop", head, row, self.integrator[head], self.correction[head]))

    def period(self, head):
        return line_period(self.registers.value(head, LINE_PERIOD), self.correction[head])


# ============================================================================
# Stream order
# ============================================================================

@dataclass
class Beat:
    tuser: int
    tlast: bool
    tdata: int
    gate: int = 0


@dataclass
class Case:
    registers: list = field(default_factory=list)   # (address, data)
    cal: list = field(default_factory=list)         # Beat, gate counts pixel beats
    pix: list = field(default_factory=list)         # Beat, gate counts calibration beats
    galvo: list = field(default_factory=list)       # (pix_gate, head, position)
    reset: tuple = None                             # (pix_count, cal_count)


@dataclass
class Result:
    out: list
    expect: list
    trace: list
    corners: Counter


class Deadlock(Exception):
    pass


def run_case(case, order=None, corners=False):
    """Run a case in one legal acceptance order.

    order None accepts a calibration beat whenever one can go, which runs the
    calibration stream as far ahead as the gates and slots allow. A
    random.Random accepts from either stream at random, so repeated runs show
    whether the outputs depend on the timing of the handshakes.
    """
    model = Linearizer(Counter() if corners else None)
    for address, data in case.registers:
        model.write_register(address, data)

    out = []
    n_cal = n_pix = 0
    galvo = sorted(case.galvo, key=lambda sample: sample[0])
    next_galvo = 0
    reset_done = case.reset is None
    bias = None
    stretch_end = 0

    def apply_galvo():
        nonlocal next_galvo
        while next_galvo < len(galvo) and galvo[next_galvo][0] <= n_pix:
            _, head, position = galvo[next_galvo]
            model.galvo(head, position)
            model.trace.append(("galvo", n_pix, head, position))
            next_galvo += 1

    apply_galvo()
    while n_cal < len(case.cal) or n_pix < len(case.pix):
        if not reset_done and n_pix == case.reset[0] and n_cal == case.reset[1]:
            model.core_reset()
            reset_done = True

        cal_stop = not reset_done and n_cal == case.reset[1]
        pix_stop = not reset_done and n_pix == case.reset[0]
        can_cal = (n_cal < len(case.cal) and not cal_stop
                   and case.cal[n_cal].gate <= n_pix and model.cal_ready())
        can_pix = (n_pix < len(case.pix) and not pix_stop
                   and case.pix[n_pix].gate <= n_cal and model.pix_ready())
        if not (can_cal or can_pix):
            raise Deadlock(f"no beat can go after {n_cal} calibration and {n_pix} pixel beats")

        # stretches of random length that favour one stream, hold one back or mix both
        # reach the long stalls that a bench can make as well as fine interleaving
        if order is not None and n_cal + n_pix >= stretch_end:
            stretch_end = n_cal + n_pix + order.choice((8, 64, 300, 700))
            bias = order.choice((0.0, 1.0, order.random()))
        if can_cal and (not can_pix or bias is None or order.random() < bias):
            beat = case.cal[n_cal]
            model.accept_cal(beat.tuser, beat.tlast, beat.tdata)
            n_cal += 1
        else:
            beat = case.pix[n_pix]
            result = model.accept_pix(beat.tuser, beat.tlast, beat.tdata)
            out.append((beat.tuser, beat.tlast, result))
            n_pix += 1
            apply_galvo()

    if not reset_done:
        raise Deadlock("reset point never reached")
    if next_galvo != len(galvo):
        raise Deadlock("galvo samples left over")
    return Result(out=out, expect=model.expect_values(), trace=model.trace,
                  corners=model.corners)


def check_timing_independent(case, runs=8, seed=1):
    """Run random acceptance orders and return the reference result if they all agree."""
    reference = run_case(case, corners=True)
    generator = random.Random(seed)
    for run in range(runs):
        other = run_case(case, random.Random(generator.getrandbits(32)))
        if other.out != reference.out or other.expect != reference.expect:
            raise AssertionError(f"results depend on handshake timing (order {run})")
        if _decisions(other.trace) != _decisions(reference.trace):
            raise AssertionError(f"slot decisions depend on handshake timing (order {run})")
    return reference


def _decisions(trace):
    # calibration entries interleave with pixel entries differently in every order
    return [entry for entry in trace
            if entry[0] in ("pix_start", "pix_end", "loop", "loop_hold", "core_reset")]
