# Drift estimator reference

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]
DIV_MAX = (1 << 18) - 1


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap(value, bits):
    return value % (1 << bits)


def swrap(value, bits):
    value = wrap(value, bits)
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


def magnitude(i, q):
    ai = abs(i)
    aq = abs(q)
    return max(ai, aq) + min(ai, aq) // 2


def divide(numerator, denominator):
    if denominator == 0:
        return DIV_MAX
    return min(numerator // denominator, DIV_MAX)


def cordic_phase(i, q):
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(15):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN_TABLE[step]
    return wrap(z, 16)


class Config:
    def __init__(self, **fields):
        self.est_enable = 1
        self.threshold = 0x400
        self.kp = 6
        self.ki = 8
        self.miss_limit = 4
        self.q0 = 0x400
        self.q1 = 0x10
        self.r = 0x01000000
        self.p0 = 0x10000000
        self.p1 = 0x10000
        for key, value in fields.items():
            setattr(self, key, value)


class Estimator:
    def __init__(self):
        self.tracking = 0
        self.bin = 0
        self.u = 0
        self.rho = 0
        self.p00 = 0
        self.p01 = 0
        self.p11 = 0
        self.fint = 0
        self.misses = 0
        self.seq = 0

    def _note(self, name, condition=True):
        if condition:
            self.events.append(name)

    def period(self, res_i, res_q, tau, cfg, shadow_freq, shadow_delay):
        self.events = []
        mags = [magnitude(i, q) for i, q in zip(res_i, res_q)]
        peak = max(range(256), key=lambda k: (mags[k], -k))

        lock = 0
        phase = 0
        freq_new = None
        delay_new = None

        if not self.tracking:
            if cfg.est_enable and mags[peak] > cfg.threshold and 1 <= peak <= 254:
                self.tracking = 1
                self.bin = peak
                self.u = tau
                self.rho = 0
                self.p00 = cfg.p0
                self.p01 = 0
                self.p11 = cfg.p1
                self.misses = 0
                self.fint = swrap(shadow_freq, 24)
                self._note("acquire")
            self._note("edge peak", mags[peak] > cfg.threshold and peak in (0, 255))
            self._note("zero input", max(mags) == 0)
        else:
            b = self.bin
            early, middle, late = mags[b - 1], mags[b], mags[b + 1]
            if middle > cfg.threshold and early + middle + late != 0:
                self.misses = 0
                lock = 1
                self._note("update")
                phase, freq_new, delay_new = self._update(
                    res_i[b], res_q[b], early, middle, late, tau, cfg)
            else:
                self._note("miss")
                self.misses = min(self.misses + 1, 31)
                if self.misses >= max(cfg.miss_limit, 1):
                    self.tracking = 0
                    self._note("lost")
            if not cfg.est_enable:
                self.tracking = 0
                self._note("disabled")

        if lock:
            delay_word = delay_new
        else:
            delay_word = shadow_delay
        bin_field = self.bin if self.tracking else peak
        word = (lock << 63) | (self.tracking << 62) | (bin_field << 54)
        word |= phase << 38
        word |= (self.seq & 0xFF) << 30
        word |= self.misses << 25
        word |= delay_word
        self.seq = (self.seq + 1) & 0xFF
        return {
            "load": lock,
            "freq": freq_new,
            "delay": delay_new,
            "sync_word": word,
            "peak": peak,
            "bin": self.bin,
            "events": self.events,
        }

    def _update(self, i, q, early, middle, late, tau, cfg):
        # Take the phase and run the phase loop
        phi = cordic_phase(i, q)
        ephi = swrap(phi, 16)
        self.fint = self._sat("fint", self.fint + ((ephi * 256) >> cfg.ki), 24)
        freq_new = self._sat("freq", self.fint + ((ephi * 256) >> cfg.kp), 24)

        # Measure the timing error
        num = late - early
        den = early + middle + late
        et = sign(num) * divide(abs(num) << 16, den)

        # Predict over one period
        self.u = wrap(self.u + self.rho, 25)
        p00 = self._usat("p00 predict", self.p00 + 2 * self.p01 + self.p11 + cfg.q0, 32)
        p01 = self._sat("p01 predict", self.p01 + self.p11, 32)
        p11 = self._usat("p11 predict", self.p11 + cfg.q1, 32)

        # Update with the measurement
        z = wrap(tau - et, 25)
        y = swrap(z - self.u, 25)
        s = self._usat("s", p00 + cfg.r, 32)
        self._note("zero divisor", s == 0)
        self._note("zero divisor with p01", s == 0 and p01 != 0)
        k0 = divide(p00 << 16, s)
        k1 = sign(p01) * divide(abs(p01) << 16, s)
        self._note("gain limit", max(k0, abs(k1)) == DIV_MAX)
        self._note("gain limit nonzero divisor", max(k0, abs(k1)) == DIV_MAX and s != 0)
        self.u = wrap(self.u + ((k0 * y) >> 16), 25)
        self.rho = self._sat("rho", self.rho + ((k1 * y) >> 16), 25)
        self.p11 = self._usat("p11 update", p11 - ((k1 * p01) >> 16), 32)
        self.p00 = self._usat("p00 update", p00 - ((k0 * p00) >> 16), 32)
        self.p01 = self._sat("p01 update", p01 - ((k0 * p01) >> 16), 32)

        delay_new = wrap(self.u + 2 * self.rho, 25)
        return phi, wrap(freq_new, 24), delay_new

    def _sat(self, name, value, bits):
        result = sat(value, bits)
        self._note(name + " high", result < value)
        self._note(name + " low", result > value)
        return result

    def _usat(self, name, value, bits):
        result = usat(value, bits)
        self._note(name + " high", result < value)
        self._note(name + " low", result > value)
        return result
