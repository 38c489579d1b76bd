#!/usr/bin/env python3
"""Periphery unit tests"""

import argparse
import os
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parents[2]
RTL = REPO / "rtl"
sys.path.insert(0, str(HERE))

import front_end_vectors  # noqa: E402

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
GATE_MODEL = REPO / "tb/models/sg13g2_slgcp_1.v"
TIME_LIMIT = 600

UNITS = {
    "front_end": ["hs_front_end.sv", "hs_sincos_rom.sv", "hs_clock_gate.sv"],
    "ring_regs": ["hs_ring.sv", "hs_regs.sv", "hs_front_end.sv", "hs_sincos_rom.sv",
                  "hs_clock_gate.sv", "hs_sync_2ff.sv", "hs_reset_sync.sv"],
    "profile_acc": ["hs_profile_acc.sv", "hs_sram_256x48.sv", "hs_clock_gate.sv"],
}
SRAM_FILES = ["RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
LINT_TOPS = ["hs_front_end", "hs_profile_acc", "hs_regs", "hs_ring", "hs_reset_sync",
             "hs_sync_2ff", "hs_clock_gate", "hs_sram_256x48", "hs_sincos_rom"]


def run(command, log_path, cwd=None):
    """Run a command with a time limit; return (exit code, output)."""
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or "") if isinstance(error.stdout, str) else ""
        output += f"\ntimed out after {TIME_LIMIT} s\n"
        code = -1
    except OSError as error:
        output = f"cannot run {command[0]}: {error}\n"
        code = -1
    log_path.write_text(output)
    return code, output


def kit_config(build):
    config = build / "kit_lint.vlt"
    config.write_text('`verilator_config\nlint_off -file "' + str(PDK_ROOT) + '/*"\n')
    return config


def sources(unit):
    files = [str(RTL / name) for name in UNITS[unit]] + [str(GATE_MODEL)]
    if unit == "profile_acc":
        files += [str(SRAM_MODELS / name) for name in SRAM_FILES]
    return files


def build(unit, build_root):
    folder = build_root / unit
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-DFUNCTIONAL",
               "-Wno-TIMESCALEMOD", "--no-sched-zero-delay", str(kit_config(folder)),
               "--Mdir", str(folder / "obj"), "-o", f"tb_{unit}",
               "--top-module", f"tb_{unit}", str(HERE / f"tb_{unit}.sv")] + sources(unit)
    code, output = run(command, folder / "build.log")
    binary = folder / "obj" / f"tb_{unit}"
    if code != 0 or not binary.exists():
        return None, output
    return binary, output


def simulate(binary, arguments, log_path):
    code, output = run([str(binary)] + arguments, log_path)
    return code, output


def check_lint(build_root):
    folder = build_root / "lint"
    folder.mkdir(parents=True, exist_ok=True)
    config = kit_config(folder)
    files = sorted({str(RTL / name) for names in UNITS.values() for name in names})
    files += [str(GATE_MODEL)] + [str(SRAM_MODELS / name) for name in SRAM_FILES]
    errors = []
    for top in LINT_TOPS:
        command = ["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", str(config),
                   "--top-module", top] + files
        code, output = run(command, folder / f"{top}.log")
        if code != 0:
            errors.append(f"{top}: lint failed\n{output.strip()}")
    return errors


def check_table(build_root):
    folder = build_root / "table"
    folder.mkdir(parents=True, exist_ok=True)
    code, output = run([sys.executable, str(REPO / "scripts/gen_sincos_rom.py"), "--check"],
                       folder / "check.log")
    return [] if code == 0 else [output.strip()]


def check_front_end(build_root, binary, seed, corrupt=False):
    folder = build_root / "front_end"
    tag = "corrupt" if corrupt else f"seed{seed}"
    lines, events, shadows = front_end_vectors.generate(seed, 30000, corrupt=corrupt)
    stimulus = folder / f"stimulus_{tag}.txt"
    stimulus.write_text("\n".join(lines) + "\n")
    log = folder / f"outputs_{tag}.txt"
    if log.exists():
        log.unlink()
    code, output = simulate(binary, [f"+stimulus={stimulus}", f"+log={log}"],
                            folder / f"sim_{tag}.log")
    if code != 0:
        return [f"simulation exited with {code}\n{output[-2000:]}"]
    if not log.exists():
        return ["simulation wrote no output log"]
    return front_end_vectors.check(log, events, shadows)


def check_testbench(build_root, unit, binary, seed, corrupt=False):
    folder = build_root / unit
    tag = "corrupt" if corrupt else f"seed{seed}"
    arguments = [f"+seed={seed}"] + (["+corrupt"] if corrupt else [])
    code, output = simulate(binary, arguments, folder / f"sim_{tag}.log")
    for line in output.splitlines():
        if line.startswith("  "):
            print(line)
    if code != 0:
        return [f"simulation exited with {code}\n{output[-3000:]}"]
    if "TEST PASSED" not in output:
        first = next((line for line in output.splitlines() if line.startswith("ERROR")),
                     "no pass line in the simulation output")
        return [f"{first}\n{output[-3000:]}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=REPO / "build/per/unit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build_root = arguments.build.resolve()
    build_root.mkdir(parents=True, exist_ok=True)

    results = []

    def record(name, errors, expect_failure=False):
        passed = bool(errors) if expect_failure else not errors
        results.append((name, passed))
        status = "PASS" if passed else "FAIL"
        print(f"{status}: {name}", flush=True)
        if expect_failure and errors:
            print(f"  detected as expected: {errors[0].splitlines()[0]}")
        if not passed:
            if expect_failure:
                print("  a corrupted input was not detected")
            for error in errors[:20]:
                print("  " + error.replace("\n", "\n  "))

    print("lint", flush=True)
    record("lint", check_lint(build_root))
    print("sine and cosine table", flush=True)
    record("sincos_table", check_table(build_root))

    binaries = {}
    for unit in UNITS:
        print(f"building {unit}", flush=True)
        started = time.time()
        binary, output = build(unit, build_root)
        if binary is None:
            record(f"{unit}_build", [output[-3000:]])
            continue
        print(f"  built in {time.time() - started:.0f} s")
        binaries[unit] = binary

    seeds = [arguments.seed, arguments.seed + 1]
    for unit, binary in binaries.items():
        for seed in seeds:
            print(f"running {unit} seed {seed}", flush=True)
            if unit == "front_end":
                errors = check_front_end(build_root, binary, seed)
            else:
                errors = check_testbench(build_root, unit, binary, seed)
            record(f"{unit}_seed{seed}", errors)
        print(f"running {unit} with a corrupted input", flush=True)
        if unit == "front_end":
            errors = check_front_end(build_root, binary, seeds[0], corrupt=True)
        else:
            errors = check_testbench(build_root, unit, binary, seeds[0], corrupt=True)
        record(f"{unit}_detects_corruption", errors, expect_failure=True)

    for unit in UNITS:
        if unit not in binaries:
            record(f"{unit}_run", ["not built"])

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
