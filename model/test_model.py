# Hoist-SYNC model self-checks

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402
import hoist_model as hm  # noqa: E402


# Tables

def test_tables():
    for m in range(256):
        assert hm.COS[m] == math.floor(511 * math.cos(2 * math.pi * m / 256) + 0.5)
        assert hm.SIN[m] == math.floor(511 * math.sin(2 * math.pi * m / 256) + 0.5)
    assert (hm.COS[0], hm.SIN[64], hm.COS[128], hm.SIN[192]) == (511, 511, -511, -511)
    for step, angle in enumerate(hm.CORDIC_ANGLES):
        assert angle == math.floor(math.atan(2.0 ** -step) / (2 * math.pi) * 65536 + 0.5)


# Front end

def test_front_end_rounding():
    # Zero phase and no delay scale by 511/2048 with rounding half up
    for x in (-512, -300, -4, -2, 0, 1, 2, 3, 100, 511):
        yi, yq, _, _ = hm.front_end_sample(x, -x, 0, 0, 0, (0, 0))
        assert yi == min(127, math.floor(x * 511 / 2048 + 0.5)), x
        assert yq == min(127, math.floor(-x * 511 / 2048 + 0.5)), x


def test_front_end_rotation():
    # A tone at the NCO frequency comes out at a constant phase
    freq = 0x012345
    theta = 0
    previous = (0, 0)
    phases = []
    for n in range(64):
        angle = 2 * math.pi * n * freq / 2 ** 24 + 0.7
        xi = round(400 * math.cos(angle))
        xq = round(400 * math.sin(angle))
        yi, yq, theta, previous = hm.front_end_sample(xi, xq, theta, freq, 0, previous)
        phases.append(math.atan2(yq, yi))
    assert max(abs(p - 0.7) for p in phases[1:]) < 0.05


def test_front_end_interpolation():
    # mu = 128 averages the sample with the previous one
    _, _, _, previous = hm.front_end_sample(400, 0, 0, 0, 0, (0, 0))
    yi, _, _, _ = hm.front_end_sample(0, 0, 0, 0, 128, previous)
    assert yi == math.floor(400 * 511 * 128 / 2 ** 19 + 0.5)


# Correlation

def test_correlation_peak():
    chips = gc.make_code(7)
    for lag, k in ((0, 0), (37, 0), (200, 5), (250, 511), (3, 509)):
        y = 100 * np.roll(chips, lag)
        ri, rq = hm.correlate(y, -y, chips, k)
        expected = (lag + k) % 512
        if expected < 256:
            assert hm.peak_bin(hm.magnitude(ri, rq)) == expected, (lag, k)
            assert ri[expected] == 512 * 100 and rq[expected] == -512 * 100


def test_correlation_formula():
    rng = np.random.default_rng(3)
    chips = gc.make_code(9)
    yi = rng.integers(-128, 128, 512)
    yq = rng.integers(-128, 128, 512)
    k = 301
    ri, rq = hm.correlate(yi, yq, chips, k)
    for l in (0, 1, 100, 255):
        assert ri[l] == sum(int(yi[n]) * int(chips[(n - l + k) % 512]) for n in range(512))
        assert rq[l] == sum(int(yq[n]) * int(chips[(n - l + k) % 512]) for n in range(512))


def test_code_words():
    chips = gc.make_code(11)
    store = [None] * 256
    for index, word in enumerate(hm.code_words(chips)):
        store[hm.code_address(1, 2, index)] = word
    assert np.array_equal(hm.code_chips(store, 1, 2), chips)
    assert hm.code_address(1, 2, 5) == 0xC5


# Estimator pieces

def test_cordic():
    # The shifts truncate, so the error grows as the prompt gets small
    rng = np.random.default_rng(5)
    for low, high, bound in ((16384, 65536, 4), (4096, 16384, 12), (1000, 4096, 45)):
        worst = 0
        for _ in range(2000):
            angle = rng.uniform(-math.pi, math.pi)
            radius = rng.uniform(low, high)
            i, q = round(radius * math.cos(angle)), round(radius * math.sin(angle))
            exact = math.atan2(q, i) / (2 * math.pi) * 65536
            error = (hm.cordic(i, q) - exact + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
        assert worst <= bound, (low, worst)
    assert hm.cordic(30000, 0) in (65535, 0, 1)
    assert abs(hm.swrap(hm.cordic(-30000, 0), 16)) >= 32766
    assert abs(hm.cordic(0, 30000) - 16384) <= 1


def test_div():
    limit = (1 << 18) - 1
    assert hm.div(5, 0) == limit
    assert hm.div(0, 0) == limit
    assert hm.div((1 << 50) - 1, 1) == limit
    assert hm.div(7 << 16, 7) == 1 << 16
    assert hm.div(10, 3) == 3
    assert hm.div(limit, 1) == limit
    assert hm.div(limit + 1, 1) == limit
    assert hm.div((1 << 16) * 12345, 0xFFFFFFFF) == 0


def test_discriminator():
    for delta in (-0.9, -0.4, 0.0, 0.25, 0.75):
        amplitude = 20000
        early = round(-delta * amplitude) if delta < 0 else 0
        late = round(delta * amplitude) if delta > 0 else 0
        middle = round((1 - abs(delta)) * amplitude)
        et = hm.discriminator(early, middle, late)
        assert abs(et - delta * 65536) <= 4, (delta, et)


def test_kalman_follows_drift():
    # A delay that drifts by 0.05 sample per period is followed with its rate
    rate = 3277
    state = hm.EstimatorState(tracking=True, u=37 << 16, rho=0, p00=0x10000000, p01=0,
                              p11=0x1000000)
    for period in range(1, 101):
        target = (37 << 16) + period * rate
        hm.kalman_predict(state, 0x400, 0x10)
        hm.kalman_update(state, target, 0x01000000)
    assert abs(hm.swrap(state.u - target, 25)) < 1 << 9
    assert abs(state.rho - rate) < rate // 20
    assert state.p00 < 0x10000000


def test_kalman_saturation():
    state = hm.EstimatorState(p00=0xFFFFFFF0, p01=0x7FFFFFF0, p11=0xFFFFFFF0)
    hm.kalman_predict(state, 0x400, 0x10)
    assert (state.p00, state.p01, state.p11) == (0xFFFFFFFF, 0x7FFFFFFF, 0xFFFFFFFF)


def test_phase_loop():
    fint, freq = hm.phase_loop(0, 1000, 11, 15)
    assert (fint, freq) == ((1000 * 256) >> 15, ((1000 * 256) >> 15) + ((1000 * 256) >> 11))
    fint, freq = hm.phase_loop(-(1 << 23), -32768, 0, 0)
    assert fint == -(1 << 23) and freq == -(1 << 23)


def peak_lags(position, amplitude=30000):
    ri = np.zeros(256, dtype=np.int64)
    whole = math.floor(position)
    fraction = position - whole
    for bin_, weight in ((whole, 1 - fraction), (whole + 1, fraction)):
        if 0 <= bin_ < 256:
            ri[bin_] = round(weight * amplitude)
    return ri, np.zeros(256, dtype=np.int64)


def test_estimator_edges():
    settings = hm.EstimatorSettings(est_enable=1, kp_shift=11, ki_shift=15)
    for position, tracks in ((0.0, False), (255.0, False), (254.8, False), (1.0, True),
                             (254.0, True)):
        ri, rq = peak_lags(position)
        state, result = hm.estimator_period(hm.EstimatorState(), ri, rq, 0, settings, 0)
        assert state.tracking == tracks, position
        assert result.lock == 0 and result.bin == round(position)


def test_estimator_update_and_misses():
    settings = hm.EstimatorSettings(est_enable=1, kp_shift=11, ki_shift=15, miss_limit=2)
    ri, rq = peak_lags(100.0)
    state, _ = hm.estimator_period(hm.EstimatorState(), ri, rq, 5 << 16, settings, 0)
    ri, rq = peak_lags(100.25)
    state, result = hm.estimator_period(state, ri, rq, 5 << 16, settings, 0)
    assert result.lock == 1 and result.track == 1 and result.bin == 100
    assert abs(result.et - 16384) <= 4
    assert hm.swrap(result.delay - (5 << 16), 25) < 0
    quiet = np.zeros(256, dtype=np.int64)
    state, result = hm.estimator_period(state, quiet, quiet, 0, settings, 0)
    assert (result.lock, result.track, result.misses) == (0, 1, 1)
    state, result = hm.estimator_period(state, quiet, quiet, 0, settings, 0)
    assert (result.lock, result.track, result.misses, result.bin) == (0, 0, 2, 0)


def test_sync_word():
    word = hm.sync_word(1, 1, 0xAB, 0x1234, 0x56, 0x1F, 0x1ABCDEF)
    assert word >> 63 == 1 and (word >> 62) & 1 == 1
    assert (word >> 54) & 0xFF == 0xAB and (word >> 38) & 0xFFFF == 0x1234
    assert (word >> 30) & 0xFF == 0x56 and (word >> 25) & 0x1F == 0x1F
    assert word & 0x1FFFFFF == 0x1ABCDEF


def test_profile_saturation():
    profile = hm.ProfileAccumulator()
    big = np.full(256, 1 << 22, dtype=np.int64)
    done = [profile.add(big, -big, 3) for _ in range(4)]
    assert done == [False, False, False, True]
    assert profile.ai[0] == (1 << 23) - 1 and profile.aq[0] == -(1 << 23)
    word = profile.words()[7]
    assert word >> 48 == 7 and (word >> 24) & 0xFFFFFF == 0x7FFFFF and word & 0xFFFFFF == 0x800000


# Block

def small_run(lengths):
    chips = gc.make_code(13)
    builder = gc.Builder("small", "")
    builder.write("CTRL", hm.ctrl_word(capture_enable=1, int_len=0), cycle=0)
    builder.idle(400)
    source = gc.Transmitter(chips, amplitude=100, noise=0)
    for length in lengths:
        builder.stream(source, length, strobes=(0,))
    builder.pulse()
    builder.idle(3000)
    block = hm.Block(builder.drive(0), builder.commands)
    block.code_store = [0] * 256
    return block.run()


def test_block_periods():
    block = small_run([512, 300, 600, 512])
    assert block.counts == dict(short=1, long=1, overrun=0, swept=3)
    assert [p.outcome for p in block.periods] == ["complete", "short", "complete", "complete",
                                                  "capturing"]
    assert len(block.sync_words) == 3 and len(block.prof_words) == 3 * 256


def test_block_refused_code_write():
    builder = gc.Builder("refuse", "")
    builder.write("CTRL", hm.ctrl_word(capture_enable=1), cycle=0)
    builder.write("CODE_DATA", 0x1234)
    builder.write("CODE_PTR", 0x80)
    builder.write("CODE_DATA", 0x5678)
    builder.read("CODE_PTR")
    builder.idle(400)
    builder.pulse()
    builder.idle(2000)
    block = hm.simulate(builder.drive(0), builder.commands)
    assert [r.refused for r in block.ring_results] == [0, 1, 0, 0, 0]
    assert block.code_store[0] is None and block.code_store[0x80] == 0x5678
    assert block.ring_results[4].value == 0x81


# Generator guards

def test_boundary_case_is_refused():
    # A DELAY write whose performing window holds a period start must be rejected
    chips = gc.make_code(21)
    builder = gc.Builder("boundary", "")
    start = gc.preamble(builder, [(0, 0, chips)], [("CTRL", hm.ctrl_word(capture_enable=1))])
    builder.idle_until(start)
    tx = gc.Transmitter(chips, delay=10.0)
    builder.periods(tx, 2)
    builder.write("DELAY", 5 << 16, cycle=builder.cycle - 300)
    builder.periods(tx, 2)
    try:
        gc.run_corners(builder)
    except hm.ModelError as error:
        assert "differs from the middle corner" in str(error), error
        print(f"     refused as expected: {error}", flush=True)
        return
    raise AssertionError("a case on a timing boundary was accepted")


def test_expectation_is_enforced():
    original = gc.Transmitter.__init__

    def louder(self, *arguments, **keywords):
        original(self, *arguments, **keywords)
        self.amplitude *= 8

    gc.Transmitter.__init__ = louder
    try:
        builder = gc.case_zero()
        _, block = gc.run_corners(builder)
        gc.check_expectations("zero", block)
    except hm.ModelError as error:
        assert "does not show" in str(error), error
        print(f"     refused as expected: {error}", flush=True)
        return
    finally:
        gc.Transmitter.__init__ = original
    raise AssertionError("a zero run with a strong signal was accepted")


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"pass {name}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
