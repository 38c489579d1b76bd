# Hoist-SYNC reference model

import heapq
import math
import random
from dataclasses import dataclass, field, replace

import numpy as np


# Number formats

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def swrap(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


# Front end

COS = [math.floor(511 * math.cos(2 * math.pi * m / 256) + 0.5) for m in range(256)]
SIN = [math.floor(511 * math.sin(2 * math.pi * m / 256) + 0.5) for m in range(256)]

SAMPLES = 512
BINS = 256


def front_end_sample(xi, xq, theta, freq, mu, previous):
    """Return (yi, yq, next theta, rotated value) for one valid sample."""
    m = (theta >> 16) & 0xFF
    ri = xi * COS[m] + xq * SIN[m]
    rq = xq * COS[m] - xi * SIN[m]
    vi = 256 * ri + mu * (previous[0] - ri)
    vq = 256 * rq + mu * (previous[1] - rq)
    yi = sat((vi + (1 << 18)) >> 19, 8)
    yq = sat((vq + (1 << 18)) >> 19, 8)
    return yi, yq, wrap(theta + freq, 24), (ri, rq)


class FrontEnd:
    def __init__(self):
        self.theta = 0
        self.previous = (0, 0)
        self.freq = 0
        self.delay = 0

    def load(self, freq_word, delay_word):
        self.freq = swrap(freq_word, 24)
        self.delay = wrap(delay_word, 25)

    def sample(self, xi, xq):
        mu = (self.delay >> 8) & 0xFF
        yi, yq, self.theta, self.previous = front_end_sample(
            xi, xq, self.theta, self.freq, mu, self.previous)
        return yi, yq


# Code store

def code_address(page, code, index):
    return (page << 7) | (code << 5) | index


def code_words(chips):
    """Pack 512 chips of +1/-1 into 32 code store words."""
    words = []
    for index in range(32):
        word = 0
        for j in range(16):
            if chips[16 * index + j] < 0:
                word |= 1 << j
        words.append(word)
    return words


def code_chips(store, page, code):
    """Unpack the chips of one code from the code store as +1/-1."""
    chips = np.zeros(SAMPLES, dtype=np.int64)
    for index in range(32):
        word = store[code_address(page, code, index)]
        if word is None:
            raise ModelError(f"code {code} of page {page} is used before it is loaded")
        for j in range(16):
            chips[16 * index + j] = -1 if (word >> j) & 1 else 1
    return chips


# Correlation

_LAG_INDEX = (np.arange(SAMPLES)[None, :] - np.arange(BINS)[:, None]) % SAMPLES


def correlate(yi, yq, chips, k):
    """Lag sums R[l] = sum y[n] c[(n - l + k) mod 512] for bins 0 to 255."""
    matrix = np.asarray(chips, dtype=np.int64)[(_LAG_INDEX + k) % SAMPLES]
    ri = matrix @ np.asarray(yi, dtype=np.int64)
    rq = matrix @ np.asarray(yq, dtype=np.int64)
    return ri, rq


# Drift estimator pieces

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]


def magnitude(i, q):
    ai = np.abs(i)
    aq = np.abs(q)
    return np.maximum(ai, aq) + np.minimum(ai, aq) // 2


def peak_bin(mags):
    return int(np.argmax(mags))


def cordic(i, q):
    """Phase of (i, q) in turns times 2^16."""
    x, y, z = int(i), int(q), 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(15):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
    return wrap(z, 16)


def div(numerator, denominator):
    limit = (1 << 18) - 1
    if denominator == 0:
        return limit
    return min(numerator // denominator, limit)


def phase_loop(fint, ephi, kp_shift, ki_shift):
    fint = sat(fint + ((ephi * 256) >> ki_shift), 24)
    freq_new = sat(fint + ((ephi * 256) >> kp_shift), 24)
    return fint, freq_new


def discriminator(early, middle, late):
    num = late - early
    den = early + middle + late
    return sign(num) * div(abs(num) << 16, den)


@dataclass
class EstimatorState:
    tracking: bool = False
    bin: int = 0
    u: int = 0
    rho: int = 0
    p00: int = 0
    p01: int = 0
    p11: int = 0
    misses: int = 0
    fint: int = 0


@dataclass
class EstimatorSettings:
    est_enable: int = 0
    threshold: int = 0x400
    kp_shift: int = 6
    ki_shift: int = 8
    miss_limit: int = 4
    q0: int = 0x400
    q1: int = 0x10
    r: int = 0x01000000
    p0: int = 0x10000000
    p1: int = 0x00010000


def kalman_predict(state, q0, q1):
    state.u = wrap(state.u + state.rho, 25)
    p00 = usat(state.p00 + 2 * state.p01 + state.p11 + q0, 32)
    p01 = sat(state.p01 + state.p11, 32)
    p11 = usat(state.p11 + q1, 32)
    state.p00, state.p01, state.p11 = p00, p01, p11


def kalman_update(state, z, r):
    y = swrap(z - state.u, 25)
    s = usat(state.p00 + r, 32)
    k0 = div(state.p00 << 16, s)
    k1 = sign(state.p01) * div(abs(state.p01) << 16, s)
    state.u = wrap(state.u + ((k0 * y) >> 16), 25)
    state.rho = sat(state.rho + ((k1 * y) >> 16), 25)
    p11 = usat(state.p11 - ((k1 * state.p01) >> 16), 32)
    p00 = usat(state.p00 - ((k0 * state.p00) >> 16), 32)
    p01 = sat(state.p01 - ((k0 * state.p01) >> 16), 32)
    state.p00, state.p01, state.p11 = p00, p01, p11


@dataclass
class EstimatorResult:
    lock: int
    track: int
    bin: int
    phase: int
    misses: int
    kpk: int
    peak: int
    freq: object = None
    delay: object = None
    et: object = None


def estimator_period(state, ri, rq, tau, settings, nco_shadow):
    """Run the estimator on the lag sums of one swept period.

    Returns the new state and the result. The words freq and delay are None
    unless the update ran.
    """
    state = replace(state)
    mags = magnitude(np.asarray(ri, dtype=np.int64), np.asarray(rq, dtype=np.int64))
    kpk = peak_bin(mags)
    lock = 0
    phase = 0
    freq_new = delay_new = et = None

    if not state.tracking:
        if settings.est_enable and mags[kpk] > settings.threshold and 1 <= kpk <= 254:
            state.tracking = True
            state.bin = kpk
            state.u = wrap(tau, 25)
            state.rho = 0
            state.p00 = settings.p0
            state.p01 = 0
            state.p11 = settings.p1
            state.misses = 0
            state.fint = swrap(nco_shadow, 24)
    else:
        b = state.bin
        early, middle, late = int(mags[b - 1]), int(mags[b]), int(mags[b + 1])
        if middle > settings.threshold and early + middle + late != 0:
            state.misses = 0
            phase = cordic(int(ri[b]), int(rq[b]))
            state.fint, freq_new = phase_loop(
                state.fint, swrap(phase, 16), settings.kp_shift, settings.ki_shift)
            et = discriminator(early, middle, late)
            kalman_predict(state, settings.q0, settings.q1)
            kalman_update(state, wrap(tau - et, 25), settings.r)
            delay_new = wrap(state.u + 2 * state.rho, 25)
            lock = 1
        else:
            state.misses = min(state.misses + 1, 31)
            if state.misses >= max(settings.miss_limit, 1):
                state.tracking = False
        if not settings.est_enable:
            state.tracking = False

    track = int(state.tracking)
    result = EstimatorResult(
        lock=lock, track=track, bin=state.bin if track else kpk, phase=phase,
        misses=state.misses, kpk=kpk, peak=int(mags[kpk]),
        freq=freq_new, delay=delay_new, et=et)
    return state, result


def sync_word(lock, track, bin_, phase, seq, misses, delay):
    return ((lock << 63) | (track << 62) | ((bin_ & 0xFF) << 54)
            | ((phase & 0xFFFF) << 38) | ((seq & 0xFF) << 30)
            | ((misses & 0x1F) << 25) | (delay & 0x1FFFFFF))


# Profile accumulator

class ProfileAccumulator:
    def __init__(self):
        self.count = 0
        self.length = 1
        self.ai = np.zeros(BINS, dtype=np.int64)
        self.aq = np.zeros(BINS, dtype=np.int64)

    def add(self, ri, rq, int_len):
        """Add one period; return True when the integration is complete."""
        if self.count == 0:
            self.length = int_len + 1
            self.ai = np.asarray(ri, dtype=np.int64).copy()
            self.aq = np.asarray(rq, dtype=np.int64).copy()
        else:
            self.ai = np.clip(self.ai + ri, -(1 << 23), (1 << 23) - 1)
            self.aq = np.clip(self.aq + rq, -(1 << 23), (1 << 23) - 1)
        self.count += 1
        if self.count == self.length:
            self.count = 0
            return True
        return False

    def words(self):
        return [(l << 48) | (wrap(int(self.ai[l]), 24) << 24) | wrap(int(self.aq[l]), 24)
                for l in range(BINS)]


# Registers

ID_VALUE = 0x48530100

ADDRESS = dict(
    ID=0x00, CTRL=0x01, STATUS=0x02, THRESHOLD=0x03, LOOP=0x04, NCO_FREQ=0x05,
    DELAY=0x06, KF_Q0=0x07, KF_Q1=0x08, KF_R=0x09, KF_P0=0x0A, KF_P1=0x0B,
    UPDATE_CYCLES=0x0C, SWEEP_CYCLES=0x0D, COUNTS=0x0E, GEOMETRY=0x0F,
    CODE_PTR=0x10, CODE_DATA=0x11)

NAME = {address: name for name, address in ADDRESS.items()}

WRITE_MASK = dict(
    CTRL=0x7FF, THRESHOLD=0x3FFFF, LOOP=0x1FFF, NCO_FREQ=0xFFFFFF, DELAY=0x1FFFFFF,
    KF_Q0=0xFFFFFFFF, KF_Q1=0xFFFFFFFF, KF_R=0xFFFFFFFF, KF_P0=0xFFFFFFFF,
    KF_P1=0xFFFFFFFF, CODE_PTR=0xFF)

RESET_VALUE = dict(
    CTRL=0, THRESHOLD=0x400, LOOP=0x4FB, NCO_FREQ=0, DELAY=0, KF_Q0=0x400,
    KF_Q1=0x10, KF_R=0x01000000, KF_P0=0x10000000, KF_P1=0x00010000, CODE_PTR=0)

# Registers that the estimator reads, with the settings they feed
ESTIMATOR_REGISTERS = ("THRESHOLD", "LOOP", "KF_Q0", "KF_Q1", "KF_R", "KF_P0", "KF_P1")


def ctrl_word(capture_enable=0, est_enable=0, code=0, page=0, int_len=0):
    return ((capture_enable & 1) | ((est_enable & 1) << 1) | ((code & 3) << 2)
            | ((page & 1) << 4) | ((int_len & 0x3F) << 5))


def loop_word(kp_shift, ki_shift, miss_limit):
    return (kp_shift & 0xF) | ((ki_shift & 0xF) << 4) | ((miss_limit & 0x1F) << 8)


# Drive and ring formats

def drive_word(xi, xq, valid, strobe, ready):
    return (wrap(xi, 10) | (wrap(xq, 10) << 10) | ((valid & 1) << 20)
            | ((strobe & 1) << 21) | ((ready & 1) << 22))


def ring_word(cycle, write, address, data, check=0, refused=0):
    return ((cycle << 48) | ((check & 1) << 42) | ((refused & 1) << 41)
            | ((write & 1) << 40) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF))


@dataclass
class Drive:
    smp_i: np.ndarray
    smp_q: np.ndarray
    valid: np.ndarray
    strobe: np.ndarray
    ready: np.ndarray

    @classmethod
    def empty(cls, cycles):
        zeros = lambda: np.zeros(cycles, dtype=np.int64)
        return cls(zeros(), zeros(), zeros(), zeros(), zeros())

    def __len__(self):
        return len(self.valid)

    def words(self):
        return [drive_word(int(a), int(b), int(c), int(d), int(e)) for a, b, c, d, e in
                zip(self.smp_i, self.smp_q, self.valid, self.strobe, self.ready)]


@dataclass
class RingCommand:
    cycle: int
    write: int
    address: int
    data: int = 0
    check: int = 0


# Timing windows

class ModelError(Exception):
    pass


class Timing:
    """Implementation-dependent delays in clk cycles, as ranges.

    A corner takes every delay at its low end ('lo'), its high end ('hi'),
    its middle ('mid') or at random within the range ('random').
    """

    RANGES = dict(
        sweep_start=(1, 10),
        sweep_length=(708, 1064),
        complete=(0, 30),
        load=(10, 260),
        readout_start=(1, 16),
        readout_ready=(256, 512),
        ring_jitter=(0, 7),
        ring_perform=(270, 330),
        ring_frame=(307, 320),
        code_wait=(0, 1000),
    )

    def __init__(self, mode="mid", seed=0):
        self.mode = mode
        self.random = random.Random(seed)

    def pick(self, name):
        low, high = self.RANGES[name]
        if self.mode == "lo":
            return low
        if self.mode == "hi":
            return high
        if self.mode == "mid":
            return (low + high) // 2
        return self.random.randint(low, high)


# Block model

@dataclass
class Period:
    number: int
    strobe: int
    half: int
    code: int
    page: int
    first: int = -1
    tau: int = 0
    samples_i: list = field(default_factory=list)
    samples_q: list = field(default_factory=list)
    outcome: str = "capturing"
    long: bool = False
    last: int = -1
    sweep_start: int = -1
    sweep_end: int = -1
    swept_index: int = -1
    ri: object = None
    rq: object = None


@dataclass
class RingResult:
    command: RingCommand
    performed: int = -1
    value: object = None
    refused: int = 0
    attempts: int = 0


class Block:
    """Transaction-level model of hoist_sync driven by a drive record and ring commands."""

    def __init__(self, drive, commands, timing=None):
        self.drive = drive
        self.commands = list(commands)
        self.timing = timing or Timing("mid")
        self.cycles = len(drive)
        self.ready_cumulative = np.cumsum(np.asarray(drive.ready, dtype=np.int64))

        self.registers = dict(RESET_VALUE)
        self.setting_changes = []
        self.code_store = [None] * 256
        self.front_end = FrontEnd()
        self.estimator = EstimatorState()
        self.profile = ProfileAccumulator()

        self.counts = dict(short=0, long=0, overrun=0, swept=0)
        self.overrun_flag = 0
        self.last_sync = None
        self.seq = 0
        self.next_half = 0
        self.current = None
        self.periods = []
        self.pipeline = []
        self.sweep_busy_until = -1
        self.readout_end = -1
        self.integration_first_strobe = None
        self.integration_periods = []

        self.prof_words = []
        self.sync_words = []
        self.sync_log = []
        self.integration_log = []
        self.ring_results = [RingResult(command) for command in self.commands]
        self.ring_done = -1
        self.last_output = 0
        self.last_ring = 0

        self.events = []
        self.event_order = 0
        self.now = 0

    # Events

    def schedule(self, cycle, action, *arguments):
        self.event_order += 1
        heapq.heappush(self.events, (cycle, self.event_order, action, arguments))

    def run(self):
        if self.commands:
            self.launch_command(0, 0)
        smp_i = [int(v) for v in self.drive.smp_i]
        smp_q = [int(v) for v in self.drive.smp_q]
        valid = [int(v) for v in self.drive.valid]
        strobe = [int(v) for v in self.drive.strobe]

        for cycle in range(self.cycles):
            self.now = cycle
            if strobe[cycle]:
                self.on_strobe(cycle)
            if valid[cycle]:
                self.on_sample(cycle, smp_i[cycle], smp_q[cycle])
            while self.events and self.events[0][0] <= cycle:
                self.now, _, action, arguments = heapq.heappop(self.events)
                action(*arguments)

        if self.events:
            cycle, _, action, _ = self.events[0]
            raise ModelError(f"{action.__name__} at cycle {cycle} falls after the end of the drive")
        for result in self.ring_results:
            if result.performed < 0:
                raise ModelError(f"ring command at cycle {result.command.cycle} is never performed")
        return self

    # Capture

    def on_strobe(self, cycle):
        period = self.current
        if period is not None:
            if period.outcome == "capturing":
                period.outcome = "short"
                self.counts["short"] += 1
            self.current = None

        ctrl = self.registers["CTRL"]
        if ctrl & 1:
            period = Period(
                number=len(self.periods), strobe=cycle, half=self.next_half,
                code=(ctrl >> 2) & 3, page=(ctrl >> 4) & 1)
            self.next_half ^= 1
            self.periods.append(period)
            self.current = period

    def on_sample(self, cycle, xi, xq):
        period = self.current
        capturing = period is not None and period.outcome == "capturing"
        if capturing and not period.samples_i:
            self.front_end.load(self.registers["NCO_FREQ"], self.registers["DELAY"])
            period.first = cycle
            period.tau = self.front_end.delay

        yi, yq = self.front_end.sample(xi, xq)

        if capturing:
            period.samples_i.append(yi)
            period.samples_q.append(yq)
            if len(period.samples_i) == SAMPLES:
                period.outcome = "complete"
                period.last = cycle
                self.pipeline.append(period)
                self.schedule(cycle + self.timing.pick("sweep_start"), self.on_sweep_start, period)
        elif period is not None and period.outcome == "complete" and not period.long:
            period.long = True
            self.counts["long"] += 1

    # Sweep

    def on_sweep_start(self, period):
        start = self.now
        if start <= self.sweep_busy_until:
            raise ModelError(f"period {period.number} is complete before the previous sweep ends")
        period.sweep_start = start
        period.swept_index = self.counts["swept"]
        self.counts["swept"] += 1
        chips = code_chips(self.code_store, period.page, period.code)
        period.ri, period.rq = correlate(period.samples_i, period.samples_q, chips,
                                         period.tau >> 16)
        period.sweep_end = start + self.timing.pick("sweep_length")
        self.sweep_busy_until = period.sweep_end
        self.schedule(period.sweep_end + 1, self.on_sweep_end, period)
        self.schedule(period.sweep_end + self.timing.pick("complete"), self.on_accumulate, period)
        self.schedule(period.sweep_end + self.timing.pick("load"), self.on_estimate, period)

    def on_sweep_end(self, period):
        self.pipeline.remove(period)

    # Profile

    def on_accumulate(self, period):
        cycle = self.now
        first = self.profile.count == 0
        if first:
            self.integration_first_strobe = period.strobe
        int_len = (self.registers["CTRL"] >> 5) & 0x3F
        self.guard("int_len", self.integration_first_strobe, cycle)
        if first:
            self.integration_periods = []
        self.integration_periods.append(period.number)
        if not self.profile.add(period.ri, period.rq, int_len):
            return
        if cycle < self.readout_end:
            self.counts["overrun"] += 1
            self.overrun_flag = 1
            self.integration_log.append(dict(periods=self.integration_periods, cycle=cycle,
                                             outcome="overrun"))
            return
        start = cycle + self.timing.pick("readout_start")
        need = self.timing.pick("readout_ready")
        before = self.ready_cumulative[start - 1] if start > 0 else 0
        position = int(np.searchsorted(self.ready_cumulative, before + need))
        if position >= self.cycles:
            raise ModelError(f"profile read-out from cycle {start} does not finish in the drive")
        self.readout_end = position
        self.prof_words.extend(self.profile.words())
        self.last_output = max(self.last_output, position)
        self.integration_log.append(dict(periods=self.integration_periods, cycle=cycle,
                                         outcome="read out", readout_end=position))

    # Estimator

    def settings(self):
        ctrl = self.registers["CTRL"]
        loop = self.registers["LOOP"]
        return EstimatorSettings(
            est_enable=(ctrl >> 1) & 1, threshold=self.registers["THRESHOLD"],
            kp_shift=loop & 0xF, ki_shift=(loop >> 4) & 0xF, miss_limit=(loop >> 8) & 0x1F,
            q0=self.registers["KF_Q0"], q1=self.registers["KF_Q1"], r=self.registers["KF_R"],
            p0=self.registers["KF_P0"], p1=self.registers["KF_P1"])

    def on_estimate(self, period):
        cycle = self.now
        for name in ("est_enable",) + ESTIMATOR_REGISTERS:
            self.guard(name, period.strobe, cycle)
        self.estimator, result = estimator_period(
            self.estimator, period.ri, period.rq, period.tau, self.settings(),
            self.registers["NCO_FREQ"])
        if result.freq is not None:
            self.registers["NCO_FREQ"] = wrap(result.freq, 24)
            self.registers["DELAY"] = result.delay
        word = sync_word(result.lock, result.track, result.bin, result.phase, self.seq,
                         result.misses, self.registers["DELAY"])
        self.seq = (self.seq + 1) & 0xFF
        self.sync_words.append(word)
        self.last_sync = result
        self.last_output = max(self.last_output, cycle + 1)
        self.sync_log.append(dict(period=period.number, cycle=cycle, result=result,
                                  tau=period.tau, word=word))

    # Setting guards

    def guard(self, name, start, end):
        """Refuse a case whose setting changes between a period start and its use."""
        for cycle, changed in self.setting_changes:
            if changed == name and start < cycle <= end:
                raise ModelError(f"{name} changes at cycle {cycle}, between its period start "
                                 f"at {start} and its use at {end}")

    def note_changes(self, name, old, new):
        if name == "CTRL":
            if (old ^ new) & 0x2:
                self.setting_changes.append((self.now, "est_enable"))
            if (old ^ new) & (0x3F << 5):
                self.setting_changes.append((self.now, "int_len"))
        elif name in ESTIMATOR_REGISTERS and old != new:
            self.setting_changes.append((self.now, name))

    # Pages

    def page_busy(self, page):
        period = self.current
        if period is not None and period.outcome == "capturing" and period.page == page:
            return True
        return any(p.page == page for p in self.pipeline)

    def status(self):
        value = (0 if self.page_busy(0) else 1) | (0 if self.page_busy(1) else 2)
        value |= int(self.estimator.tracking) << 2
        value |= self.overrun_flag << 4
        value |= (self.estimator.misses & 0x1F) << 8
        if self.last_sync is not None:
            value |= self.last_sync.lock << 3
            value |= (self.last_sync.bin & 0xFF) << 16
        return value

    # Ring

    def launch_command(self, index, earliest):
        command = self.commands[index]
        start = max(command.cycle + self.timing.pick("ring_jitter"), earliest)
        frame = self.timing.pick("ring_frame")
        self.schedule(start + self.timing.pick("ring_perform"), self.on_ring_update,
                      index, start, frame)

    def on_ring_update(self, index, start, frame):
        cycle = self.now
        result = self.ring_results[index]
        result.attempts += 1
        if self.ring_done > cycle:
            self.schedule(start + frame + self.timing.pick("ring_perform"),
                          self.on_ring_update, index, start + frame, frame)
            return
        command = self.commands[index]
        perform = cycle
        if command.address == ADDRESS["CODE_DATA"] and self.sweep_busy_until >= cycle:
            running = [p for p in self.periods if p.sweep_start >= 0
                       and p.sweep_start <= cycle <= p.sweep_end]
            if running:
                wait = running[0].sweep_end + 2 - cycle
                perform = cycle + (wait * self.timing.pick("code_wait")) // 1000
        self.ring_done = perform
        self.schedule(perform, self.on_ring_perform, index)
        if index + 1 < len(self.commands):
            self.launch_command(index + 1, start + frame)

    def on_ring_perform(self, index):
        cycle = self.now
        result = self.ring_results[index]
        command = self.commands[index]
        result.performed = cycle
        self.last_ring = max(self.last_ring, cycle)
        name = NAME.get(command.address)
        registers = self.registers

        if command.write:
            data = command.data & 0xFFFFFFFF
            if name in WRITE_MASK:
                old = registers[name]
                registers[name] = data & WRITE_MASK[name]
                self.note_changes(name, old, registers[name])
            elif name == "STATUS":
                if data & 0x10:
                    self.overrun_flag = 0
            elif name == "CODE_DATA":
                pointer = registers["CODE_PTR"]
                if self.page_busy(pointer >> 7):
                    result.refused = 1
                else:
                    self.code_store[pointer] = data & 0xFFFF
                    registers["CODE_PTR"] = (pointer + 1) & 0xFF
            return

        if name in WRITE_MASK:
            result.value = registers[name]
        elif name == "ID":
            result.value = ID_VALUE
        elif name == "STATUS":
            result.value = self.status()
        elif name == "COUNTS":
            c = self.counts
            result.value = ((c["short"] & 0xFF) | ((c["long"] & 0xFF) << 8)
                            | ((c["overrun"] & 0xFF) << 16) | ((c["swept"] & 0xFF) << 24))
        elif name == "CODE_DATA":
            pointer = registers["CODE_PTR"]
            result.value = self.code_store[pointer]
            registers["CODE_PTR"] = (pointer + 1) & 0xFF
        elif name in ("UPDATE_CYCLES", "SWEEP_CYCLES", "GEOMETRY"):
            result.value = None
        else:
            result.value = 0


def simulate(drive, commands, timing=None):
    return Block(drive, commands, timing).run()
