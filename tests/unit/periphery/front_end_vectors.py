"""Front-end vectors"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from hoist_model import FrontEnd  # noqa: E402

LATENCY = 6


def valid_pattern(rng, cycles):
    """Sample-valid bits with at most three in any eight cycles, bursts included."""
    valid = [0] * cycles
    window = []
    for cycle in range(cycles):
        window = [c for c in window if c > cycle - 8]
        if len(window) < 3 and rng.random() < 0.45:
            valid[cycle] = 1
            window.append(cycle)
    return valid


def generate(seed, cycles, corrupt=False):
    rng = random.Random(seed)
    valid = valid_pattern(rng, cycles)
    front_end = FrontEnd()
    shadow_freq = 0
    shadow_delay = 0
    armed = False
    full_scale = False
    corrupt_cycle = None

    lines = []
    events = {}
    shadows = []
    for cycle in range(1, cycles + 1):
        sample_valid = valid[cycle - 1]
        strobe = int(rng.random() < 0.006)
        if strobe and rng.random() < 0.5:
            sample_valid = 1
        enable = int(rng.random() < 0.8)
        code = rng.randrange(4)
        page = rng.randrange(2)
        if rng.random() < 0.002:
            full_scale = not full_scale
        if full_scale:
            xi = rng.choice([-512, 511, rng.randrange(-512, 512)])
            xq = rng.choice([-512, 511, rng.randrange(-512, 512)])
        else:
            xi = rng.randrange(-200, 200)
            xq = rng.randrange(-200, 200)

        ring_freq = int(rng.random() < 0.01)
        ring_delay = int(rng.random() < 0.01)
        est = int(rng.random() < 0.01)
        if rng.random() < 0.003:
            ring_freq = ring_delay = est = 1
        wdata = rng.getrandbits(32)
        est_freq = rng.getrandbits(24)
        est_delay = rng.getrandbits(25)

        # Period start and first sample
        start = strobe and enable
        first = sample_valid and (start or (armed and not strobe))
        if strobe:
            armed = enable and not sample_valid
        elif sample_valid:
            armed = False

        driven_i = xi
        if corrupt and sample_valid and corrupt_cycle is None and cycle > cycles // 2:
            driven_i = xi ^ 0x20
            corrupt_cycle = cycle

        lines.append(" ".join(f"{value:x}" for value in (
            sample_valid, strobe, enable, code, page, ring_freq, ring_delay, est,
            driven_i & 0x3FF, xq & 0x3FF, wdata, est_freq, est_delay)))

        event = None
        if strobe:
            event = dict(valid=0, first=0, strobe=1, enable=enable, code=code, page=page)
        if sample_valid:
            tau = None
            if first:
                front_end.load(shadow_freq, shadow_delay)
                tau = front_end.delay
            yi, yq = front_end.sample(xi, xq)
            if event is None:
                event = dict(valid=1, first=int(bool(first)), strobe=0)
            else:
                event.update(valid=1, first=int(bool(first)))
            event["sample"] = ((yi & 0xFF) << 8) | (yq & 0xFF)
            event["tau"] = tau
            event["racing_load"] = int(bool(first) and (ring_freq or ring_delay or est))
        if event is not None:
            events[cycle + LATENCY] = event

        # Shadow words load at the edge that closes this cycle, after the
        # first sample of the cycle has taken them
        old = (shadow_freq, shadow_delay)
        if ring_freq:
            shadow_freq = wdata & 0xFFFFFF
        elif est:
            shadow_freq = est_freq
        if ring_delay:
            shadow_delay = wdata & 0x1FFFFFF
        elif est:
            shadow_delay = est_delay
        if (shadow_freq, shadow_delay) != old:
            shadows.append((cycle + 1, shadow_freq, shadow_delay))

    return lines, events, shadows


def parse_log(path):
    events = {}
    shadows = []
    end = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "E":
            cycle = int(fields[1])
            events[cycle] = dict(
                valid=int(fields[2]), first=int(fields[3]), strobe=int(fields[4]),
                enable=int(fields[5]), code=int(fields[6]), page=int(fields[7]),
                sample=int(fields[8], 16), tau=int(fields[9], 16))
        elif fields[0] == "S":
            shadows.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "END":
            end = int(fields[1])
    return events, shadows, end


def check(log_path, expected_events, expected_shadows):
    errors = []
    events, shadows, end = parse_log(log_path)
    if end is None:
        return ["simulation log has no END line"]

    for cycle in sorted(set(events) | set(expected_events)):
        got = events.get(cycle)
        want = expected_events.get(cycle)
        if got is None or want is None:
            errors.append(f"cycle {cycle}: expected {want}, got {got}")
            continue
        for name in ("valid", "first", "strobe"):
            if got[name] != want[name]:
                errors.append(f"cycle {cycle}: {name} {got[name]}, expected {want[name]}")
        if want["strobe"]:
            for name in ("enable", "code", "page"):
                if got[name] != want[name]:
                    errors.append(f"cycle {cycle}: strobe {name} {got[name]}, expected {want[name]}")
        if want["valid"] and got["sample"] != want["sample"]:
            errors.append(f"cycle {cycle}: sample {got['sample']:04x}, expected {want['sample']:04x}")
        if want["valid"] and want["first"] and got["tau"] != want["tau"]:
            errors.append(f"cycle {cycle}: tau {got['tau']:07x}, expected {want['tau']:07x}")

    if shadows != expected_shadows:
        for index, (got, want) in enumerate(zip(shadows, expected_shadows)):
            if got != want:
                errors.append(f"shadow change {index}: got {got}, expected {want}")
                break
        if len(shadows) != len(expected_shadows):
            errors.append(f"{len(shadows)} shadow changes, expected {len(expected_shadows)}")

    valid = [event for event in expected_events.values() if event["valid"]]
    firsts = sum(1 for event in valid if event["first"])
    together = sum(1 for event in valid if event["first"] and event["strobe"])
    racing = sum(1 for event in valid if event["racing_load"])
    clamped = sum(1 for event in valid
                  if {event["sample"] >> 8, event["sample"] & 0xFF} & {0x7F, 0x80})
    print(f"  front end: {len(valid)} samples, {firsts} first samples ({together} in the "
          f"strobe's cycle, {racing} with a shadow load in their cycle), {clamped} at a clamp, "
          f"{len(expected_shadows)} shadow changes")
    return errors
