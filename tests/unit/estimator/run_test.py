#!/usr/bin/env python3
# Estimator unit test

import argparse
import math
import os
import random
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import est_reference as ref  # noqa: E402

# Prefer the block's reference model where it is present
sys.path.insert(0, os.path.join(REPO, "model"))
try:
    import hoist_model
except ImportError:
    hoist_model = None

RTL_FILES = [
    "hs_estimator.sv",
    "hs_cordic.sv",
    "hs_phase_loop.sv",
    "hs_kalman.sv",
    "hs_divider.sv",
    "hs_clock_gate.sv",
]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
FULL_SCALE = 131071

# Keep the sync word within 200 cycles of res_last, which leaves room in the 250-cycle
# window for the drain of the last lag group at P = 12.
SYNC_LATENCY_LIMIT = 200

# Match the array sizes of the testbench
MAX_PERIODS = 4096

REQUIRED_EVENTS = [
    "acquire", "update", "miss", "lost", "disabled", "edge peak", "zero input", "zero divisor",
    "zero divisor with p01", "gain limit", "gain limit nonzero divisor", "p00 predict high",
    "p00 predict low", "p01 predict high", "p11 predict high", "s high", "rho high", "rho low",
    "fint high", "fint low", "freq high", "freq low", "p11 update low", "p01 update high",
]


class Period:
    def __init__(self, cfg, res_i, res_q, tau, scenario):
        self.cfg = cfg
        self.res_i = res_i
        self.res_q = res_q
        self.tau = tau
        self.scenario = scenario
        self.reset = False
        self.pre_ring = None
        self.ring_at_load = None
        self.gaps = [2] * 256
        self.idle = 0
        self.preload = None


def clip(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value))))


def peak_results(rng, position, amplitude, phase, noise=0.0, width=1.0):
    res_i = []
    res_q = []
    for lag in range(256):
        level = amplitude * max(0.0, 1.0 - abs(lag - position) / width)
        res_i.append(clip(level * math.cos(2 * math.pi * phase) + rng.gauss(0, noise)))
        res_q.append(clip(level * math.sin(2 * math.pi * phase) + rng.gauss(0, noise)))
    return res_i, res_q


def zero_results():
    return [0] * 256, [0] * 256


def random_results(rng, scale):
    res_i = [rng.randint(-scale - 1, scale) for _ in range(256)]
    res_q = [rng.randint(-scale - 1, scale) for _ in range(256)]
    return res_i, res_q


def random_gaps(rng):
    return [rng.choice((2, 2, 2, 3, 4, 9, 15)) for _ in range(256)]


# Build the scenarios
def scenario_acquisition(rng):
    name = "acquisition"
    cfg = ref.Config()
    periods = []
    periods.append(Period(cfg, *zero_results(), 0x0123456, name))
    periods.append(Period(cfg, *peak_results(rng, 50, 800, 0.1), 0x0010000, name))
    periods.append(Period(cfg, *peak_results(rng, 0, 60000, 0.3), 0x0020000, name))
    periods.append(Period(cfg, *peak_results(rng, 255, 60000, 0.7), 0x0030000, name))
    periods.append(Period(ref.Config(est_enable=0), *peak_results(rng, 120, 60000, 0.2), 0x40000, name))
    res_i, res_q = peak_results(rng, 30.5, 40000, 0.05, width=2.0)
    periods.append(Period(cfg, res_i, res_q, 0x1FF0000, name))
    for index in range(4):
        tau = (0x1FF0000 + 0x800 * index) % (1 << 25)
        periods.append(Period(cfg, *peak_results(rng, 30.5, 40000, 0.05, 30, 2.0), tau, name))
    periods.append(Period(cfg, *peak_results(rng, 200, 5000, 0.5), 0x0050000, name))
    periods[0].reset = True
    return periods


def scenario_drift(rng):
    name = "drift"
    cfg = ref.Config(threshold=2000, miss_limit=3)
    periods = []
    position = 60.2
    phase = 0.0
    tau = 0x0400000
    for _ in range(60):
        res_i, res_q = peak_results(rng, position, 30000, phase, noise=200)
        periods.append(Period(cfg, res_i, res_q, tau, name))
        position += 0.09
        phase = (phase + 0.031) % 1.0
        tau = (tau + 0x1700) % (1 << 25)
    periods[0].reset = True
    return periods


def scenario_loss(rng):
    name = "loss"
    periods = []
    strong = ref.Config(miss_limit=3)
    for index in range(3):
        periods.append(Period(strong, *peak_results(rng, 90.3, 50000, 0.4, 100), 0x100000 + index, name))
    for index in range(4):
        periods.append(Period(strong, *zero_results(), 0x100000, name))
    periods.append(Period(strong, *peak_results(rng, 91.7, 50000, 0.6, 100), 0x200000, name))
    weak = ref.Config(miss_limit=0)
    periods.append(Period(weak, *peak_results(rng, 70, 500, 0.6), 0x200000, name))
    periods.append(Period(weak, *peak_results(rng, 91.7, 50000, 0.6, 100), 0x210000, name))
    periods.append(Period(weak, *peak_results(rng, 91.7, 50000, 0.6, 100), 0x210000, name))
    periods.append(Period(ref.Config(est_enable=0), *peak_results(rng, 91.7, 50000, 0.6), 0x220000, name))
    periods.append(Period(ref.Config(est_enable=0), *peak_results(rng, 91.7, 50000, 0.6), 0x220000, name))
    patient = ref.Config(miss_limit=31)
    periods.append(Period(patient, *peak_results(rng, 140.2, 50000, 0.9, 100), 0x300000, name))
    for _ in range(33):
        periods.append(Period(patient, *peak_results(rng, 10, 50000, 0.9, 100), 0x300000, name))
    # Make early and late strong while the prompt stays below the threshold
    periods.append(Period(patient, *peak_results(rng, 140.2, 50000, 0.9, 100), 0x300000, name))
    res_i, res_q = zero_results()
    res_i[139] = 40000
    res_q[141] = -40000
    periods.append(Period(patient, res_i, res_q, 0x300000, name))
    periods[0].reset = True
    return periods


def scenario_saturation(rng):
    name = "saturation"
    periods = []
    configs = [
        ref.Config(q0=0xFFFFFFFF, q1=0xFFFFFFFF, r=0xFFFFFFFF, p0=0xFFFFFFFF, p1=0xFFFFFFFF, threshold=0),
        ref.Config(q0=0xFFFFFFFF, q1=0xFFFFFFFF, r=0, p0=0xFFFFFFFF, p1=0xFFFFFFFF, threshold=0),
        ref.Config(q0=0, q1=0xFFFFFFFF, r=1, p0=0, p1=0xFFFFFFFF, threshold=0),
        ref.Config(q0=0x80000000, q1=0x7FFFFFFF, r=0x00001000, p0=0x00000001, p1=0xFFFFFFFF, threshold=0),
    ]
    for cfg in configs:
        for index in range(12):
            res_i, res_q = peak_results(rng, 128 + rng.uniform(-0.9, 0.9), 60000, rng.random(), 500)
            tau = rng.getrandbits(25)
            period = Period(cfg, res_i, res_q, tau, name)
            period.reset = index == 0
            periods.append(period)
    return periods


def scenario_zero_divisor(rng):
    name = "zero divisor"
    cfg = ref.Config(q0=0, q1=0, r=0, p0=0, p1=0, threshold=100)
    periods = []
    for index in range(8):
        res_i, res_q = peak_results(rng, 33 + rng.uniform(-0.5, 0.5), 20000, 0.25, 50)
        periods.append(Period(cfg, res_i, res_q, 0x1000 * index, name))
    periods[0].reset = True
    return periods


def scenario_ring(rng):
    name = "ring"
    cfg = ref.Config()
    periods = []
    for index in range(10):
        res_i, res_q = peak_results(rng, 77.4, 30000, 0.8, 100)
        period = Period(cfg, res_i, res_q, 0x0A00000 + 0x100 * index, name)
        if index in (0, 3, 6):
            period.pre_ring = (rng.getrandbits(24), rng.getrandbits(25))
        if index in (2, 4, 7):
            period.ring_at_load = (rng.getrandbits(24), rng.getrandbits(25))
        periods.append(period)
    periods[0].reset = True
    return periods


def scenario_state(rng, count):
    name = "filter state"
    periods = []
    bin_centre = 180

    def corner(bits, signed):
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        return rng.choice((low, high, 0, 1, -1 if signed else 2, rng.randint(low, high), rng.randint(low, high)))

    cfg = ref.Config(threshold=0, miss_limit=31)
    periods.append(Period(cfg, *peak_results(rng, bin_centre, 60000, 0.3), 0x1000000, name))
    periods[0].reset = True
    for index in range(count):
        if index % 10 == 0:
            cfg = random_config(rng)
            cfg.threshold = 0
            cfg.est_enable = 1
        res_i, res_q = peak_results(rng, bin_centre + rng.uniform(-0.99, 0.99), rng.uniform(100, 2 * FULL_SCALE),
                                    rng.random(), rng.uniform(0, 300))
        period = Period(cfg, res_i, res_q, rng.getrandbits(25), name)
        period.preload = {
            "u": corner(25, False),
            "rho": corner(25, True),
            "p00": corner(32, False),
            "p01": corner(32, True),
            "p11": corner(32, False),
            "fint": corner(24, True),
        }
        period.gaps = random_gaps(rng)
        periods.append(period)
    return periods


def random_config(rng):
    def wide():
        return rng.choice((0, 1, 0xFFFFFFFF, 0x80000000, rng.getrandbits(32), rng.getrandbits(20), rng.getrandbits(28)))

    return ref.Config(
        est_enable=int(rng.random() < 0.9),
        threshold=rng.choice((0, 1, 0x400, rng.getrandbits(18), rng.getrandbits(12))),
        kp=rng.getrandbits(4),
        ki=rng.getrandbits(4),
        miss_limit=rng.getrandbits(5),
        q0=wide(),
        q1=wide(),
        r=wide(),
        p0=wide(),
        p1=wide(),
    )


def scenario_random(rng, count):
    name = "random"
    periods = []
    cfg = random_config(rng)
    for index in range(count):
        if rng.random() < 0.1:
            cfg = random_config(rng)
        choice = rng.random()
        if choice < 0.4:
            res_i, res_q = random_results(rng, FULL_SCALE)
        elif choice < 0.8:
            res_i, res_q = peak_results(rng, rng.uniform(-1, 256), rng.uniform(0, 2 * FULL_SCALE),
                                        rng.random(), rng.uniform(0, 5000), rng.uniform(0.5, 3))
        elif choice < 0.9:
            res_i, res_q = random_results(rng, 1)
        else:
            level = rng.choice((-FULL_SCALE - 1, FULL_SCALE))
            res_i = [rng.choice((level, -FULL_SCALE - 1, FULL_SCALE, 0)) for _ in range(256)]
            res_q = [rng.choice((level, -FULL_SCALE - 1, FULL_SCALE, 0)) for _ in range(256)]
        period = Period(cfg, res_i, res_q, rng.getrandbits(25), name)
        period.reset = index == 0 or rng.random() < 0.02
        period.gaps = random_gaps(rng)
        period.idle = rng.getrandbits(3)
        if rng.random() < 0.1:
            period.pre_ring = (rng.getrandbits(24), rng.getrandbits(25))
        if rng.random() < 0.1:
            period.ring_at_load = (rng.getrandbits(24), rng.getrandbits(25))
        periods.append(period)
    return periods


# Compute the expected words
def block_model_period(state, period, shadow, seq):
    cfg = period.cfg
    settings = hoist_model.EstimatorSettings(
        est_enable=cfg.est_enable, threshold=cfg.threshold, kp_shift=cfg.kp, ki_shift=cfg.ki,
        miss_limit=cfg.miss_limit, q0=cfg.q0, q1=cfg.q1, r=cfg.r, p0=cfg.p0, p1=cfg.p1)
    state, result = hoist_model.estimator_period(state, period.res_i, period.res_q, period.tau, settings, shadow[0])
    delay = result.delay if result.lock else shadow[1]
    word = hoist_model.sync_word(result.lock, result.track, result.bin, result.phase, seq, result.misses, delay)
    out = {"load": result.lock, "sync_word": word, "bin": state.bin}
    if result.lock:
        out["freq"] = hoist_model.wrap(result.freq, 24)
        out["delay"] = result.delay
    return state, out


def run_model(periods):
    expected = []
    disagreements = 0
    estimator = None
    state = None
    shadow = (0, 0)
    for index, period in enumerate(periods, start=1):
        if estimator is None or period.reset:
            estimator = ref.Estimator()
            state = hoist_model.EstimatorState() if hoist_model else None
            shadow = (0, 0)
        if period.pre_ring is not None:
            shadow = period.pre_ring
        if period.preload is not None:
            if estimator.tracking:
                for key, value in period.preload.items():
                    setattr(estimator, key, value)
                    if state is not None:
                        setattr(state, key, value)
            else:
                period.preload = None
        seq = estimator.seq
        out = estimator.period(period.res_i, period.res_q, period.tau, period.cfg, shadow[0], shadow[1])
        if state is not None:
            state, block_out = block_model_period(state, period, shadow, seq)
            mine = {key: out.get(key) for key in block_out}
            if mine != block_out:
                disagreements += 1
                if disagreements <= 5:
                    print("MODEL DISAGREEMENT period %d: reference %s, block model %s" % (index, mine, block_out))
            out.update(block_out)
        if out["load"]:
            shadow = period.ring_at_load if period.ring_at_load is not None else (out["freq"], out["delay"])
        expected.append(out)
    return expected, disagreements


# Write the stimulus files
def write_stimulus(periods, folder):
    with open(os.path.join(folder, "periods.hex"), "w") as handle:
        handle.write("%081x\n" % len(periods))
        for period in periods:
            cfg = period.cfg
            fields = [
                (period.idle, 3),
                (int(period.reset), 1),
                (cfg.est_enable, 1),
                (cfg.threshold, 18),
                (cfg.kp, 4),
                (cfg.ki, 4),
                (cfg.miss_limit, 5),
                (cfg.q0, 32),
                (cfg.q1, 32),
                (cfg.r, 32),
                (cfg.p0, 32),
                (cfg.p1, 32),
                (period.tau, 25),
                (int(period.pre_ring is not None), 1),
                ((period.pre_ring or (0, 0))[0], 24),
                ((period.pre_ring or (0, 0))[1], 25),
                (int(period.ring_at_load is not None), 1),
                ((period.ring_at_load or (0, 0))[0], 24),
                ((period.ring_at_load or (0, 0))[1], 25),
            ]
            word = 0
            for value, width in fields:
                assert 0 <= value < (1 << width)
                word = (word << width) | value
            handle.write("%081x\n" % word)
    with open(os.path.join(folder, "preload.hex"), "w") as handle:
        handle.write("%043x\n" % 0)
        for period in periods:
            word = 0
            if period.preload is not None:
                state = period.preload
                word = (1 << 170) | ((state["fint"] % (1 << 24)) << 146) | ((state["rho"] % (1 << 25)) << 121)
                word |= (state["u"] << 96) | (state["p11"] << 64) | ((state["p01"] % (1 << 32)) << 32)
                word |= state["p00"]
            handle.write("%043x\n" % word)
    with open(os.path.join(folder, "results.hex"), "w") as handle:
        for period in periods:
            for lag in range(256):
                word = (period.gaps[lag] << 36) | ((period.res_i[lag] % (1 << 18)) << 18)
                word |= period.res_q[lag] % (1 << 18)
                handle.write("%010x\n" % word)


def build(build_dir, rtl_dir, jobs, top, rtl_files):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sources = [os.path.join(rtl_dir, name) for name in rtl_files]
    if "hs_clock_gate.sv" in rtl_files:
        sources += [os.path.join(cell_dir, name) for name in CELL_MODELS]
    sources.append(os.path.join(HERE, top + ".sv"))
    for source in sources:
        if not os.path.exists(source):
            sys.exit("missing source %s" % source)
    obj_dir = os.path.join(build_dir, "obj_" + top)
    command = [
        "verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", str(jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--top-module", top, "--Mdir", obj_dir, "-o", top,
    ] + sources
    print("building %s in %s" % (top, obj_dir), flush=True)
    log_path = os.path.join(build_dir, top + "_build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("%s build failed, see %s" % (top, log_path))
    return os.path.join(obj_dir, top)


def simulate(binary, stim_dir, log_path):
    print("running %s" % os.path.basename(binary), flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run([binary, "+stim=%s" % stim_dir], stdout=log, stderr=subprocess.STDOUT,
                                timeout=1800)
    return result.returncode


# Test the divider on its own
def divider_vectors(rng, count):
    limit = (1 << 18) - 1
    vectors = [(0, 0), ((1 << 50) - 1, 0), ((1 << 50) - 1, 1), ((1 << 50) - 1, (1 << 32) - 1), (0, 1),
               (1, (1 << 32) - 1), ((1 << 32) - 1, 1), (limit, 1), (limit + 1, 1)]
    while len(vectors) < count:
        denominator = rng.getrandbits(rng.randint(1, 32))
        kind = rng.random()
        if kind < 0.3:
            numerator = denominator * limit + rng.randint(-2, denominator + 2)
        elif kind < 0.4:
            numerator = denominator * rng.randint(1 << 18, 1 << 24)
        else:
            numerator = rng.getrandbits(rng.randint(1, 50))
        numerator = max(0, min((1 << 50) - 1, numerator))
        vectors.append((numerator, denominator))
    return vectors


def run_divider_test(args, rtl_dir, stim_dir, rng):
    vectors = divider_vectors(rng, 3000)
    with open(os.path.join(stim_dir, "divider.hex"), "w") as handle:
        handle.write("%021x\n" % len(vectors))
        for numerator, denominator in vectors:
            handle.write("%021x\n" % ((numerator << 32) | denominator))
    binary = build(args.build_dir, rtl_dir, args.jobs, "tb_divider", ["hs_divider.sv"])
    log_path = os.path.join(stim_dir, "divider.log")
    code = simulate(binary, stim_dir, os.path.join(args.build_dir, "tb_divider_sim.log"))
    quotients = {}
    ended = False
    if os.path.exists(log_path):
        with open(log_path) as handle:
            for line in handle:
                parts = line.split()
                if parts and parts[0] == "Q":
                    quotients[int(parts[1])] = int(parts[2], 16)
                elif parts and parts[0] == "END":
                    ended = True
    failed = 0
    for index, (numerator, denominator) in enumerate(vectors, start=1):
        want = ref.divide(numerator, denominator)
        got = quotients.get(index)
        if got != want:
            failed += 1
            if failed <= 5:
                shown = "none" if got is None else "%05x" % got
                print("FAIL divider %x / %x: %s, expected %05x" % (numerator, denominator, shown, want))
    if code != 0 or not ended:
        print("FAIL divider simulation exited with %d" % code)
        failed += 1
    print("divider: %d of %d quotients match" % (len(vectors) - failed, len(vectors)))
    return len(vectors) - failed, failed


def parse_log(path):
    syncs = {}
    loads = {}
    lasts = {}
    end = None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "SYNC":
                syncs.setdefault(int(parts[1]), []).append(
                    (int(parts[2]), int(parts[3], 16), [int(value) for value in parts[4:8]]))
            elif parts[0] == "LOAD":
                loads.setdefault(int(parts[1]), []).append((int(parts[2]), int(parts[3], 16), int(parts[4], 16)))
            elif parts[0] == "LAST":
                lasts[int(parts[1])] = int(parts[2])
            elif parts[0] == "END":
                end = int(parts[1])
    return syncs, loads, lasts, end


def compare(periods, expected, log_path):
    syncs, loads, lasts, end = parse_log(log_path)
    passed = 0
    failed = 0
    latencies = set()
    shown = 0
    for index, (period, want) in enumerate(zip(periods, expected), start=1):
        problems = []
        got_syncs = syncs.get(index, [])
        got_loads = loads.get(index, [])
        if len(got_syncs) != 1:
            problems.append("%d sync words" % len(got_syncs))
        else:
            cycle, word, status = got_syncs[0]
            if word != want["sync_word"]:
                problems.append("sync_word %016x, expected %016x" % (word, want["sync_word"]))
            fields = [(word >> 62) & 1, word >> 63, (word >> 25) & 31, (word >> 54) & 255]
            if status != fields:
                problems.append("status %s does not match the sync word %s" % (status, fields))
            if index in lasts:
                latencies.add(("sync", cycle - lasts[index]))
        if want["load"]:
            if len(got_loads) != 1:
                problems.append("%d loads, expected 1" % len(got_loads))
            else:
                cycle, freq, delay = got_loads[0]
                if (freq, delay) != (want["freq"], want["delay"]):
                    problems.append("words %06x %07x, expected %06x %07x" % (freq, delay, want["freq"], want["delay"]))
                if got_syncs and got_syncs[0][0] != cycle + 1:
                    problems.append("sync_valid not in the cycle after est_load")
                latencies.add(("load", cycle - lasts.get(index, 0)))
        elif got_loads:
            problems.append("unexpected est_load")
        if problems:
            failed += 1
            if shown < 10:
                print("FAIL period %d (%s): %s" % (index, period.scenario, "; ".join(problems)))
                shown += 1
        else:
            passed += 1
    sync_latency = sorted(value for kind, value in latencies if kind == "sync")
    load_latency = sorted(value for kind, value in latencies if kind == "load")
    print("cycles from res_last to est_load: %s, to sync_valid: %s" % (load_latency, sync_latency))
    if len(sync_latency) != 1 or len(load_latency) > 1:
        print("FAIL schedule depends on the data")
        failed += 1
    elif sync_latency[0] > SYNC_LATENCY_LIMIT:
        print("FAIL sync word later than %d cycles after res_last" % SYNC_LATENCY_LIMIT)
        failed += 1
    if end is None:
        print("FAIL simulation log has no end marker")
        failed += 1
    elif end != 0:
        print("FAIL testbench reported %d errors" % end)
        failed += 1
    return passed, failed


def coverage(periods, expected):
    counts = {}
    for period, want in zip(periods, expected):
        for key in want.get("events", ()):
            counts[key] = counts.get(key, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Drift estimator unit test")
    parser.add_argument("--build-dir", default=os.path.join(REPO, "build", "est", "unit"))
    parser.add_argument("--rtl-dir", default=os.path.join(REPO, "rtl"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-periods", type=int, default=400)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one prompt sample after the expected words are made")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    periods = []
    periods += scenario_acquisition(rng)
    periods += scenario_drift(rng)
    periods += scenario_loss(rng)
    periods += scenario_saturation(rng)
    periods += scenario_zero_divisor(rng)
    periods += scenario_ring(rng)
    periods += scenario_state(rng, args.random_periods // 2)
    periods += scenario_random(rng, args.random_periods)
    print("generated %d periods" % len(periods), flush=True)
    if len(periods) > MAX_PERIODS:
        sys.exit("more than %d periods, raise MAX_PERIODS here and in the testbench" % MAX_PERIODS)

    if hoist_model is None:
        print("block model not found, expecting the words of the local reference")
    else:
        print("expecting the words of the block model, checked against the local reference")
    expected, disagreements = run_model(periods)
    events = coverage(periods, expected)
    print("reference events: %s" % ", ".join("%s %d" % item for item in sorted(events.items())))
    missing = [name for name in REQUIRED_EVENTS if name not in events]

    if args.corrupt:
        for index, want in enumerate(expected):
            if want["load"]:
                period = periods[index]
                lag = want["bin"]
                period.res_i[lag] = clip(period.res_i[lag] + 4096)
                print("corrupted res_i of period %d bin %d" % (index + 1, lag))
                break

    os.makedirs(args.build_dir, exist_ok=True)
    stim_dir = os.path.join(args.build_dir, "stim")
    shutil.rmtree(stim_dir, ignore_errors=True)
    os.makedirs(stim_dir)
    write_stimulus(periods, stim_dir)
    binary = build(args.build_dir, args.rtl_dir, args.jobs, "tb_estimator", RTL_FILES)
    log_path = os.path.join(stim_dir, "out.log")
    code = simulate(binary, stim_dir, os.path.join(args.build_dir, "tb_estimator_sim.log"))
    if code != 0 or not os.path.exists(log_path):
        print("FAIL simulation exited with %d, see %s" % (code, os.path.join(args.build_dir, "tb_estimator_sim.log")))
        passed, failed = 0, len(periods)
    else:
        passed, failed = compare(periods, expected, log_path)
    print("estimator: %d passed, %d failed" % (passed, failed))

    divider_passed, divider_failed = run_divider_test(args, args.rtl_dir, stim_dir, rng)
    passed += divider_passed
    failed += divider_failed
    if disagreements:
        print("FAIL %d periods where the two models disagree" % disagreements)
        failed += disagreements
    if missing:
        print("FAIL cases never reached: %s" % ", ".join(missing))
        failed += len(missing)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
