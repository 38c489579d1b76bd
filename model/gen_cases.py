# Hoist-SYNC case generator

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hoist_model as hm  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
RING_SLOT = 320
OUTPUT_MARGIN = 200
RING_MARGIN = 700
RATE = 3, 8
DEBUG_FOLDER = None
CORNERS = [("mid", 0), ("lo", 0), ("hi", 0)] + [("random", seed) for seed in range(1, 7)]


# Transmitter

def make_code(seed):
    rng = np.random.default_rng(seed)
    return np.where(rng.integers(0, 2, hm.SAMPLES) == 1, -1, 1).astype(np.int64)


class Transmitter:
    """Received samples of one PMCW transmitter at one chip per sample.

    The chip waveform is linear between chips, so the correlation peak is a
    triangle two samples wide.
    """

    def __init__(self, chips, amplitude=200.0, freq=0.0, phase=0.0, delay=0.0, drift=0.0,
                 noise=8.0, seed=1):
        self.chips = np.asarray(chips, dtype=np.float64)
        self.amplitude = amplitude
        self.freq = freq
        self.phase = phase
        self.delay = delay
        self.drift = drift
        self.noise = noise
        self.rng = np.random.default_rng(seed)

    def lag(self, n):
        return self.delay + self.drift * n / hm.SAMPLES

    def samples(self, first, count):
        n = np.arange(first, first + count, dtype=np.float64)
        position = n - self.lag(n)
        whole = np.floor(position)
        fraction = position - whole
        index = whole.astype(np.int64) % hm.SAMPLES
        chip = (1 - fraction) * self.chips[index] + fraction * self.chips[(index + 1) % hm.SAMPLES]
        angle = 2 * np.pi * (self.freq * n + self.phase)
        noise_i = self.rng.normal(0.0, self.noise, count)
        noise_q = self.rng.normal(0.0, self.noise, count)
        xi = self.amplitude * chip * np.cos(angle) + noise_i
        xq = self.amplitude * chip * np.sin(angle) + noise_q
        quantize = lambda x: np.clip(np.floor(x + 0.5), -512, 511).astype(np.int64)
        return quantize(xi), quantize(xq)


class Silence:
    def __init__(self, noise=0.0, seed=1):
        self.noise = noise
        self.rng = np.random.default_rng(seed)

    def samples(self, first, count):
        if self.noise == 0:
            return np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)
        quantize = lambda x: np.clip(np.floor(x + 0.5), -512, 511).astype(np.int64)
        return (quantize(self.rng.normal(0.0, self.noise, count)),
                quantize(self.rng.normal(0.0, self.noise, count)))


# Drive builder

class Builder:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.smp_i, self.smp_q, self.valid, self.strobe = [], [], [], []
        self.sample_count = 0
        self.rate_phase = 0
        self.commands = []
        self.ready_ranges = []
        self.notes = []

    @property
    def cycle(self):
        return len(self.valid)

    def idle(self, cycles):
        for _ in range(cycles):
            self._emit(0, 0, 0, 0)

    def pulse(self):
        """Emit a strobe in a cycle without a sample."""
        self._emit(0, 0, 0, 1)

    def _emit(self, xi, xq, valid, strobe):
        self.smp_i.append(int(xi))
        self.smp_q.append(int(xq))
        self.valid.append(valid)
        self.strobe.append(strobe)

    def stream(self, source, count, strobes=(0,)):
        """Send count samples at the full rate, with a strobe on the listed sample offsets."""
        xi, xq = source.samples(self.sample_count, count)
        strobes = set(strobes)
        sent = 0
        while sent < count:
            self.rate_phase += RATE[0]
            if self.rate_phase >= RATE[1]:
                self.rate_phase -= RATE[1]
                self._emit(xi[sent], xq[sent], 1, 1 if sent in strobes else 0)
                sent += 1
            else:
                self._emit(0, 0, 0, 0)
        self.sample_count += count

    def periods(self, source, count, length=hm.SAMPLES):
        self.stream(source, count * length, strobes=range(0, count * length, length))

    def command(self, write, name, data=0, check=0, cycle=None):
        address = hm.ADDRESS[name] if isinstance(name, str) else name
        if cycle is None:
            cycle = self.cycle
        if self.commands:
            cycle = max(cycle, self.commands[-1].cycle + RING_SLOT)
        self.commands.append(hm.RingCommand(cycle=cycle, write=write, address=address,
                                            data=data, check=check))
        return cycle

    def write(self, name, data, cycle=None):
        return self.command(1, name, data, cycle=cycle)

    def read(self, name, check=1, cycle=None):
        return self.command(0, name, check=check, cycle=cycle)

    def next_free(self):
        """First cycle at which a new command is not held back by spacing."""
        return self.commands[-1].cycle + RING_SLOT if self.commands else 0

    def load_code(self, page, code, chips, cycle=None):
        address = hm.code_address(page, code, 0)
        words = hm.code_words(chips)
        self.write("CODE_PTR", address, cycle=cycle)
        for word in words:
            self.write("CODE_DATA", word)

    def idle_until(self, cycle):
        if cycle > self.cycle:
            self.idle(cycle - self.cycle)

    def drive(self, tail):
        self.idle(tail)
        drive = hm.Drive.empty(self.cycle)
        drive.smp_i[:] = self.smp_i
        drive.smp_q[:] = self.smp_q
        drive.valid[:] = self.valid
        drive.strobe[:] = self.strobe
        drive.ready[:] = 1
        for start, end, pattern in self.ready_ranges:
            for cycle in range(start, min(end, self.cycle)):
                drive.ready[cycle] = pattern[(cycle - start) % len(pattern)]
        return drive


# Settings shared by the runs

LOOP_TRACK = dict(kp_shift=11, ki_shift=15)
SETTLE = 400


def preamble(builder, codes, writes):
    """Load codes and settings before the first period, and return the cycle to start at."""
    pointer = 0
    for page, code, chips in codes:
        address = hm.code_address(page, code, 0)
        if address != pointer:
            builder.write("CODE_PTR", address)
        for word in hm.code_words(chips):
            builder.write("CODE_DATA", word)
        pointer = (address + 32) & 0xFF
    for name, value in writes:
        if value is None:
            builder.read(name)
        else:
            builder.write(name, value)
    return builder.next_free() + SETTLE


def ready_pattern(builder, start, end, pattern):
    builder.ready_ranges.append((start, end, pattern))


# Runs

def case_workload():
    run = Builder("workload", "Full input rate with a transmitter that has a frequency offset "
                "and a timing drift. The estimator acquires, tracks and locks, and the profile "
                "integrates over 4 periods.")
    chips = make_code(101)
    start = preamble(run, [(0, 0, chips)], [
        ("LOOP", hm.loop_word(miss_limit=4, **LOOP_TRACK)),
        ("KF_P1", 0x00100000),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=0, page=0, int_len=3)),
    ])
    run.idle_until(start)
    tx = Transmitter(chips, amplitude=200, freq=2.0e-5, phase=0.13, delay=40.3, drift=0.02,
                     noise=8, seed=11)
    run.periods(tx, 10)
    run.idle(1500)
    run.read("STATUS")
    run.read("COUNTS")
    run.read("NCO_FREQ")
    run.read("DELAY")
    return run


def case_integrate64():
    run = Builder("integrate64", "Coherent integration over 64 periods while the estimator "
                "tracks a slow transmitter. Code 2 of page 1 is used. The gap before each "
                "period grows by one cycle, so that in some period a row write falls on the "
                "cycle in which the previous sweep reads its last row.")
    chips = make_code(202)
    start = preamble(run, [(1, 2, chips)], [
        ("LOOP", hm.loop_word(miss_limit=4, **LOOP_TRACK)),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=2, page=1, int_len=63)),
    ])
    run.idle_until(start)
    tx = Transmitter(chips, amplitude=150, freq=-1.2e-5, phase=0.71, delay=130.6, drift=-0.004,
                     noise=10, seed=22)

    # Grow the gap before each period by one cycle
    for index in range(64):
        run.idle(index)
        run.periods(tx, 1)
    run.idle(1500)
    run.read("COUNTS")
    return run


def case_track():
    run = Builder("track", "Frequency offset and a fast timing drift until lock. The delay "
                "word crosses a whole sample while locked. Then the signal is removed, the "
                "estimator misses three times and returns to acquisition. Last, a transmitter "
                "at half the sample rate is acquired with the NCO word one step above its "
                "negative end, and a negative phase drives the integrator into its limit.")
    chips = make_code(303)
    start = preamble(run, [(0, 1, chips)], [
        ("LOOP", hm.loop_word(miss_limit=3, **LOOP_TRACK)),
        ("KF_P1", 0x01000000),
        ("DELAY", 3 << 16),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=1, page=0, int_len=0)),
    ])
    run.idle_until(start)
    tx = Transmitter(chips, amplitude=180, freq=5.0e-5, phase=0.42, delay=100.6, drift=0.12,
                     noise=8, seed=33)
    run.periods(tx, 10)
    run.periods(Silence(noise=8, seed=34), 4)

    # Acquire a transmitter at half the sample rate, one NCO step above the negative end
    run.write("NCO_FREQ", 0x800001, cycle=run.cycle - 700)
    nyquist = Transmitter(chips, amplitude=180, freq=-0.5, phase=0.75, delay=60.3, drift=0.0,
                          noise=8, seed=35)
    run.periods(nyquist, 5)
    run.idle(1500)
    run.read("STATUS")
    run.read("NCO_FREQ")
    return run


def case_zero():
    run = Builder("zero", "Zero input, then a signal below the threshold. The estimator never "
                "locks and the NCO and delay words hold their programmed values.")
    chips = make_code(404)
    start = preamble(run, [(0, 3, chips)], [
        ("NCO_FREQ", 0x000123),
        ("DELAY", 0x0012345),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=3, page=0, int_len=1)),
    ])
    run.idle_until(start)
    run.periods(Silence(), 2)
    tx = Transmitter(chips, amplitude=6, freq=0.0, phase=0.3, delay=77.0, drift=0.0,
                     noise=1.0, seed=44)
    run.periods(tx, 3)
    run.idle(1500)
    run.read("STATUS")
    run.read("NCO_FREQ")
    run.read("DELAY")
    return run


def case_edge():
    run = Builder("edge", "Strong peaks at bins 0 and 255 start no tracking. Peaks at bins 1 "
                "and 254 are acquired and tracked. A miss limit of 1 moves the estimator "
                "from bin 1 to bin 254 in one period.")
    chips = make_code(505)
    start = preamble(run, [(0, 0, chips)], [
        ("LOOP", hm.loop_word(miss_limit=1, **LOOP_TRACK)),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=0, page=0, int_len=1)),
    ])
    run.idle_until(start)
    for delay, count, seed in ((-0.2, 1, 51), (254.6, 1, 52), (1.3, 3, 53), (253.8, 3, 54)):
        tx = Transmitter(chips, amplitude=200, freq=0.0, phase=0.05, delay=delay, noise=8,
                         seed=seed)
        run.periods(tx, count)
    run.idle(1500)
    run.read("STATUS")
    return run


SHORT_BURST = 64


def case_periods():
    run = Builder("periods", "Samples before the first strobe, short, long and missing strobes, "
                "a strobe without a sample in its cycle, and strobes with capture disabled. "
                "The profile integrates over 1 period, so every swept period is read out. "
                "A burst of 64 strobes without samples at the end carries COUNTS.short past 64.")
    chips = make_code(606)
    on = hm.ctrl_word(capture_enable=1, est_enable=1, code=0, page=0, int_len=0)
    off = hm.ctrl_word(capture_enable=0, est_enable=1, code=0, page=0, int_len=0)
    start = preamble(run, [(0, 0, chips)], [
        ("THRESHOLD", 0x2000),
        ("LOOP", hm.loop_word(miss_limit=1, **LOOP_TRACK)),
        ("CTRL", on),
    ])
    run.idle_until(start)
    tx = Transmitter(chips, amplitude=200, freq=3.0e-5, phase=0.6, delay=430.7, drift=0.01,
                     noise=8, seed=66)
    run.stream(tx, 100, strobes=())
    run.stream(tx, 1024, strobes=(0, 512))
    run.stream(tx, 200, strobes=(0,))
    run.stream(tx, 600, strobes=(0,))
    run.pulse()
    run.idle(5)
    run.stream(tx, 1024, strobes=())
    run.stream(tx, 512, strobes=(0,))

    # Strobe with capture disabled after a complete period
    begin = run.cycle
    run.stream(tx, 512, strobes=(0,))
    run.write("CTRL", off, cycle=begin + 400)
    run.stream(tx, 512, strobes=(0,))
    run.write("CTRL", on, cycle=run.cycle - 700)
    run.stream(tx, 512, strobes=(0,))

    # Strobe with capture disabled during a period
    begin = run.cycle
    run.stream(tx, 200, strobes=(0,))
    run.write("CTRL", off, cycle=begin + 50)
    run.stream(tx, 300, strobes=(0,))
    run.write("CTRL", on, cycle=run.cycle - 500)
    run.stream(tx, 1024, strobes=(0, 512))
    run.pulse()

    # End each of a burst of empty periods short with the next strobe
    for _ in range(SHORT_BURST):
        run.idle(7)
        run.pulse()
    run.idle(1500)
    run.read("COUNTS")
    run.read("STATUS")
    return run


def case_overrun():
    run = Builder("overrun", "prof_ready is held low from just before the first read-out "
                "until two further integrations have ended, and both are discarded as "
                "overruns. STATUS.overrun is read, cleared and read again, and the "
                "integrations after the stall are read out. Outside the stall prof_ready "
                "repeats the pattern 1, 1, 0.")
    chips = make_code(707)
    start = preamble(run, [(1, 0, chips)], [
        ("LOOP", hm.loop_word(miss_limit=4, **LOOP_TRACK)),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=0, page=1, int_len=1)),
    ])
    run.idle_until(start)
    tx = Transmitter(chips, amplitude=190, freq=-2.5e-5, phase=0.9, delay=200.2, drift=0.015,
                     noise=8, seed=77)
    first = run.cycle
    period = 8 * hm.SAMPLES / 3
    run.periods(tx, 12)
    stall = first + int(2 * period + 500), first + int(6 * period + 1600)
    ready_pattern(run, 0, stall[0], (1, 1, 0))
    ready_pattern(run, stall[0], stall[1], (0,))
    ready_pattern(run, stall[1], run.cycle + 20000, (1, 1, 0))
    clear = run.read("STATUS", cycle=first + int(6 * period + 1000))
    run.write("STATUS", 0x10, cycle=clear)
    run.read("STATUS", cycle=clear)
    run.read("COUNTS", cycle=clear)
    run.idle(1500)
    run.read("STATUS")
    run.read("COUNTS")
    return run


def case_ring():
    run = Builder("ring", "Register reads and writes, unused addresses, code loading into the "
                "idle page while a period on the other page waits for samples, a refused "
                "write to the busy page, code store reads during a sweep, a page switch "
                "shortly before a strobe, and CTRL.est_enable cleared while tracking.")
    chips_a = make_code(808)
    chips_b = make_code(809)

    # Reset values and masks
    for name in ("CTRL", "STATUS", "THRESHOLD", "LOOP", "NCO_FREQ", "DELAY", "KF_R", "COUNTS",
                 "CODE_PTR"):
        run.read(name)
    run.write("THRESHOLD", 0xFFFFFFFF)
    run.read("THRESHOLD")
    start = preamble(run, [(0, 1, chips_a)], [
        ("CODE_PTR", hm.code_address(0, 1, 1)),
        ("CODE_DATA", None),
        ("THRESHOLD", 0x800),
        ("LOOP", hm.loop_word(miss_limit=2, **LOOP_TRACK)),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=1, page=0, int_len=1)),
    ])
    run.idle_until(start)

    # Registers that do not feed the estimator, during traffic
    tx_a = Transmitter(chips_a, amplitude=170, freq=1.5e-5, phase=0.2, delay=90.4,
                       drift=0.01, noise=8, seed=88)
    tx_b = Transmitter(chips_b, amplitude=170, freq=1.5e-5, phase=0.2, delay=90.4,
                       drift=0.01, noise=8, seed=89)
    for name in ("ID", "KF_Q0", "KF_Q1", "KF_P0", "KF_P1", 0x12, 0xFF):
        run.read(name, cycle=run.cycle)
    run.write(0x40, 0x12345678)
    run.read(0x40)
    run.write("ID", 0)
    run.read("ID")
    run.periods(tx_a, 4)

    # Load page 1 while a period on page 0 waits for samples
    quiet = run.cycle + 1400
    run.stream(tx_a, 256, strobes=(0,))
    run.write("CODE_PTR", hm.code_address(1, 1, 0), cycle=quiet)
    for word in hm.code_words(chips_b):
        run.write("CODE_DATA", word)
    run.read("CODE_PTR")
    run.read("STATUS")
    run.write("CODE_PTR", hm.code_address(0, 1, 5))
    run.command(1, "CODE_DATA", 0xFFFF)
    run.read("CODE_DATA")
    run.write("CODE_PTR", hm.code_address(1, 1, 0))
    run.idle_until(run.next_free() + SETTLE)
    run.stream(tx_a, 256, strobes=())

    # Read the code store during a sweep
    run.read("CODE_DATA", cycle=run.cycle + 30)
    run.periods(tx_a, 2)

    # Switch to page 1 shortly before a strobe
    run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=1, page=1, int_len=1),
            cycle=run.cycle - 420)
    run.periods(tx_b, 3)
    run.read("STATUS", cycle=run.cycle - 700)

    # Clear est_enable in a gap between periods
    run.idle(2000)
    run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=0, code=1, page=1, int_len=1),
            cycle=run.cycle - 500)
    run.periods(tx_b, 2)
    run.idle(1500)
    run.read("STATUS")
    run.read("COUNTS")
    run.read("CTRL")
    run.read("NCO_FREQ")
    run.read("DELAY")
    return run


def case_short_traffic():
    run = Builder("short_traffic", "Three periods of full-rate traffic with tracking, for the "
                "reset runs.")
    chips = make_code(909)
    start = preamble(run, [(0, 0, chips)], [
        ("LOOP", hm.loop_word(miss_limit=4, **LOOP_TRACK)),
        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=0, page=0, int_len=0)),
    ])
    run.idle_until(start)
    tx = Transmitter(chips, amplitude=200, freq=1.0e-5, phase=0.3, delay=20.5, drift=0.01,
                     noise=8, seed=99)
    run.periods(tx, 3)
    run.idle(1500)
    return run


# What each run must show

def syncs(block):
    return [entry["result"] for entry in block.sync_log]


def expect_workload(block):
    results = syncs(block)
    return [
        ("ten swept periods", block.counts["swept"] == 10),
        ("locked from the second period on", all(r.lock for r in results[1:])),
        ("two integrations read out", len(block.prof_words) == 2 * hm.BINS),
    ]


def expect_integrate64(block):
    results = syncs(block)
    return [
        ("one integration of 64 periods", [len(i["periods"]) for i in block.integration_log]
         == [64]),
        ("locked in at least 60 periods", sum(r.lock for r in results) >= 60),
    ]


def expect_track(block):
    results = syncs(block)
    locked = [e["tau"] >> 16 for e in block.sync_log if e["result"].lock]
    return [
        ("locked periods", len(locked) >= 8),
        ("delay crosses a whole sample while locked", len(set(locked)) >= 2),
        ("three misses before acquisition", any(r.misses == 3 and not r.track for r in results)),
        ("acquisition before the last transmitter", not results[-6].track),
        ("integrator driven below its negative end", any(
            r.lock and r.freq == -(1 << 23) and hm.swrap(r.phase, 16) < -256
            for r in results[-5:])),
    ]


def expect_zero(block):
    results = syncs(block)
    return [
        ("never tracks", not any(r.track or r.lock for r in results)),
        ("signal below the threshold", all(r.peak < 0x400 for r in results)),
        ("signal present", max(r.peak for r in results) > 400),
        ("delay word holds", all(e["word"] & 0x1FFFFFF == 0x12345 for e in block.sync_log)),
    ]


def expect_edge(block):
    results = syncs(block)
    return [
        ("peak at bin 0 without tracking", any(r.kpk == 0 and not r.track for r in results)),
        ("peak at bin 255 without tracking", any(r.kpk == 255 and not r.track
                                                 for r in results)),
        ("lock at bin 1", any(r.lock and r.bin == 1 for r in results)),
        ("lock at bin 254", any(r.lock and r.bin == 254 for r in results)),
        ("edge peaks above the threshold", all(r.peak > 0x400 for r in results)),
    ]


def expect_periods(block):
    results = syncs(block)
    late = [p for p in block.periods if p.first > p.strobe]
    return [
        ("two short periods and the burst", block.counts["short"] == 2 + SHORT_BURST),
        ("two long periods", block.counts["long"] == 2),
        ("a first sample after its strobe", len(late) == 1),
        ("lock in some periods", any(r.lock for r in results)),
    ]


def expect_overrun(block):
    outcomes = [i["outcome"] for i in block.integration_log]
    return [
        ("two overruns", block.counts["overrun"] == 2),
        ("read-outs after the overruns", outcomes[-3:] == ["read out"] * 3),
    ]


def expect_ring(block):
    results = syncs(block)
    refused = [r for r in block.ring_results if r.refused]
    switched = [e for e in block.sync_log if block.periods[e["period"]].page == 1]
    return [
        ("one refused write", len(refused) == 1),
        ("lock on page 1", any(e["result"].lock for e in switched)),
        ("update with est_enable cleared ends tracking",
         any(r.lock and not r.track for r in results)),
        ("code store read waits for a sweep", any(
            r.command.address == hm.ADDRESS["CODE_DATA"] and not r.command.write
            and r.performed > r.command.cycle + 400 for r in block.ring_results)),
    ]


def expect_short_traffic(block):
    results = syncs(block)
    return [
        ("three sync words", len(results) == 3),
        ("locked at the end", results[-1].lock == 1),
    ]


def check_expectations(name, block):
    failed = [text for text, holds in globals()[f"expect_{name}"](block) if not holds]
    if failed:
        raise hm.ModelError(f"{name}: the run does not show: {'; '.join(failed)}")


CASES = [case_workload, case_integrate64, case_track, case_zero, case_edge, case_periods,
         case_overrun, case_ring, case_short_traffic]


# Corners

def outputs(block):
    ring = [(r.refused, r.value if r.command.check else None) for r in block.ring_results]
    return block.prof_words, block.sync_words, ring


def first_difference(mine, theirs):
    for index, (left, right) in enumerate(zip(mine, theirs)):
        if left != right:
            return index
    return min(len(mine), len(theirs))


def run_corners(builder, tail=9000):
    """Simulate every timing corner and insist that all give the same words."""
    drive = builder.drive(tail)
    reference = None
    last = 0
    for mode, seed in CORNERS:
        try:
            block = hm.simulate(drive, builder.commands, hm.Timing(mode, seed))
        except hm.ModelError as error:
            raise hm.ModelError(f"{builder.name}, corner {mode} {seed}: {error}") from None
        result = outputs(block)
        last = max(last, block.last_output + OUTPUT_MARGIN, block.last_ring + RING_MARGIN)
        if reference is None:
            reference, nominal = result, block
            continue
        for label, mine, theirs in zip(("profile", "sync", "ring"), result, reference):
            if mine != theirs:
                index = first_difference(mine, theirs)
                if DEBUG_FOLDER:
                    for tag, case_block in (("mid", nominal), (f"{mode}{seed}", block)):
                        path = os.path.join(DEBUG_FOLDER, f"{builder.name}_{tag}.txt")
                        with open(path, "w") as handle:
                            handle.write(figures(builder, drive, case_block))
                raise hm.ModelError(f"{builder.name}, corner {mode} {seed}: {label} entry "
                                    f"{index} differs from the middle corner")
    for result in nominal.ring_results:
        if result.command.check and result.value is None:
            raise hm.ModelError(f"{builder.name}: checked read of address "
                                f"{result.command.address:#04x} has no defined value")

    # Trim the idle tail to the margins after the last expected event
    length = last + 1
    if length > len(drive):
        raise hm.ModelError(f"{builder.name}: drive ends before the last expected word")
    if np.any(drive.valid[length:]) or np.any(drive.strobe[length:]):
        raise hm.ModelError(f"{builder.name}: trimming the drive would lose samples")
    for name in ("smp_i", "smp_q", "valid", "strobe", "ready"):
        setattr(drive, name, getattr(drive, name)[:length])

    # Check that the trimmed drive gives the same words
    try:
        trimmed = hm.simulate(drive, builder.commands, hm.Timing("mid"))
    except hm.ModelError as error:
        raise hm.ModelError(f"{builder.name}, trimmed drive: {error}") from None
    if outputs(trimmed) != reference:
        raise hm.ModelError(f"{builder.name}: the trimmed drive changes the expected words")
    return drive, trimmed


# Output files

def write_hex(path, digits, entries):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}; do not edit\n")
        handle.write(f"{len(entries):0{digits}x}\n")
        for entry in entries:
            handle.write(f"{entry:0{digits}x}\n")


def ring_entries(block):
    entries = []
    for result in block.ring_results:
        command = result.command
        data = command.data
        if command.check and not command.write:
            data = result.value
        entries.append(hm.ring_word(command.cycle, command.write, command.address, data,
                                    check=command.check, refused=result.refused))
    return entries


def figures(builder, drive, block):
    lines = [f"Run {builder.name}", "", builder.description, ""]
    valid = int(np.sum(drive.valid))
    strobes = int(np.sum(drive.strobe))
    lines.append(f"Cycles {len(drive)}, valid samples {valid}, strobes {strobes}, "
                 f"ring commands {len(builder.commands)}, prof_ready low in "
                 f"{int(len(drive) - np.sum(drive.ready))} cycles.")
    counts = block.counts
    lines.append(f"Periods started {len(block.periods)}: swept {counts['swept']}, short "
                 f"{counts['short']}, long {counts['long']}; integrations read out "
                 f"{sum(1 for i in block.integration_log if i['outcome'] == 'read out')}, "
                 f"overruns {counts['overrun']}.")
    lines.append(f"Expected profile words {len(block.prof_words)}, sync words "
                 f"{len(block.sync_words)}.")
    lines += ["", "Periods (middle timing corner)", ""]
    lines.append(f"{'period':>6} {'strobe':>7} {'first':>7} {'samples':>7} {'outcome':>9} "
                 f"{'long':>4} {'page':>4} {'code':>4} {'tau':>10} {'sweep':>13}")
    for p in block.periods:
        sweep = f"{p.sweep_start}-{p.sweep_end}" if p.sweep_start >= 0 else "-"
        lines.append(f"{p.number:>6} {p.strobe:>7} {p.first:>7} {len(p.samples_i):>7} "
                     f"{p.outcome:>9} {int(p.long):>4} {p.page:>4} {p.code:>4} "
                     f"{p.tau / 65536:>10.5f} {sweep:>13}")
    lines += ["", "Estimator, one line per sync word", ""]
    lines.append(f"{'period':>6} {'lock':>4} {'track':>5} {'bin':>4} {'kpk':>4} {'peak':>6} "
                 f"{'phase':>6} {'et':>7} {'delay':>10} {'freq':>8}  sync word")
    for entry in block.sync_log:
        r = entry["result"]
        et = "-" if r.et is None else f"{hm.swrap(r.et, 25) / 65536:.4f}"
        delay = (entry["word"] & 0x1FFFFFF) / 65536
        freq = "-" if r.freq is None else str(r.freq)
        lines.append(f"{entry['period']:>6} {r.lock:>4} {r.track:>5} {r.bin:>4} {r.kpk:>4} "
                     f"{r.peak:>6} {hm.swrap(r.phase, 16):>6} {et:>7} {delay:>10.5f} "
                     f"{freq:>8}  {entry['word']:016x}")
    lines += ["", "Integrations", ""]
    for entry in block.integration_log:
        periods = ",".join(str(p) for p in entry["periods"])
        lines.append(f"periods {periods}: {entry['outcome']} at cycle {entry['cycle']}")
    lines += ["", "Ring commands", ""]
    for result in block.ring_results:
        c = result.command
        name = hm.NAME.get(c.address, f"{c.address:#04x}")
        action = f"write {c.data:#010x}" if c.write else "read"
        value = "" if c.write or result.value is None else f" -> {result.value:#010x}"
        check = " checked" if c.check and not c.write else ""
        refused = " refused" if result.refused else ""
        lines.append(f"cycle {c.cycle:>6} (performed {result.performed:>6}) {name:<13} "
                     f"{action}{value}{check}{refused}")
    return "\n".join(lines) + "\n"


def generate(case, root):
    builder = case()
    print(f"{builder.name}: simulating {len(CORNERS)} timing corners", flush=True)
    drive, block = run_corners(builder)
    check_expectations(builder.name, block)
    folder = os.path.join(root, builder.name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "drive.hex"), 6, drive.words())
    write_hex(os.path.join(folder, "ring.hex"), 20, ring_entries(block))
    write_hex(os.path.join(folder, "prof.hex"), 14, block.prof_words)
    write_hex(os.path.join(folder, "sync.hex"), 16, block.sync_words)
    with open(os.path.join(folder, "figures.txt"), "w") as handle:
        handle.write(f"Generated by {COMMAND}; do not edit\n\n")
        handle.write(figures(builder, drive, block))
    print(f"{builder.name}: {len(drive)} cycles, {len(block.prof_words)} profile words, "
          f"{len(block.sync_words)} sync words, {len(builder.commands)} ring commands",
          flush=True)
    return builder, drive, block


def compare(fresh, committed, names):
    """Return the case files that differ between two case folders."""
    stale = []
    for name in names:
        for file in ("drive.hex", "ring.hex", "prof.hex", "sync.hex", "figures.txt"):
            mine = os.path.join(fresh, name, file)
            theirs = os.path.join(committed, name, file)
            if not os.path.exists(theirs) or not filecmp.cmp(mine, theirs, shallow=False):
                stale.append(os.path.join(name, file))
    return stale


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("runs", nargs="*", help="runs to write (all when none)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the cases in --out instead of writing them")
    parser.add_argument("--debug", help="folder for the figures of corners that disagree")
    arguments = parser.parse_args()
    global DEBUG_FOLDER
    DEBUG_FOLDER = arguments.debug
    cases = [c for c in CASES if not arguments.runs or c.__name__[5:] in arguments.runs]
    if not cases:
        parser.error("no such run")
    out = os.path.normpath(arguments.out)
    root = tempfile.mkdtemp(prefix="hoist_cases_") if arguments.check else out

    total = 0
    names = []
    try:
        for case in cases:
            builder, drive, _ = generate(case, root)
            names.append(builder.name)
            total += len(drive)
        print(f"total {total} cycles", flush=True)
        if arguments.check:
            stale = compare(root, out, names)
            for path in stale:
                print(f"out of date: {path}", flush=True)
            if stale:
                return 1
            print(f"cases in {out} are up to date", flush=True)
    finally:
        if arguments.check:
            shutil.rmtree(root, ignore_errors=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
