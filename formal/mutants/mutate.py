#!/usr/bin/env python3
"""Mutated RTL copies"""

import argparse
import pathlib
import re
import shutil
import sys

# Each change is a list of (original text, mutated text), every original found exactly once
MUTANTS = {
    # Sign-off survivors
    "6": ("hs_sweep_ctrl.sv", [
        ("  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      marks_addr <= 4'd0;\n",
         "  always_ff @(posedge clk) begin\n"
         "    marks_addr <= {row_issue && row_issue_final, row_issue && row_issue_last, row_issue && (row == 5'd0), row_issue};\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"),
        ("      marks_addr <= {row_issue && row_issue_final, row_issue && row_issue_last, row_issue && (row == 5'd0), row_issue};\n"
         "      marks_sram <= marks_addr;\n",
         "      marks_sram <= marks_addr;\n"),
    ]),
    "10": ("hs_ring.sv", [
        ("  hs_sync_2ff u_request_sync (\n",
         "  hs_sync_2ff_open_meta u_request_sync (\n"),
    ]),
    "14": ("hs_ring.sv", [
        ("      if (!busy && request_sync != request_seen) begin\n"
         "        request_seen <= request_sync;\n"
         "        cmd_valid <= 1'b1;\n",
         "      request_seen <= request_sync;\n"
         "      if (!busy && request_sync != request_seen) begin\n"
         "        cmd_valid <= 1'b1;\n"),
    ]),
    "94": ("hs_correlator.sv", [
        ("      res_q <= 18'd0;\n"
         "      sweep_tau <= 25'd0;\n"
         "    end else if (emit) begin\n"
         "      res_bin <= drain_bin[7:0];\n"
         "      res_i <= hold_i[drain_index];\n"
         "      res_q <= hold_q[drain_index];\n"
         "      if (drain_bin == 9'd0) begin\n"
         "        sweep_tau <= swept_tau;\n"
         "      end\n"
         "    end\n"
         "  end\n",
         "      res_q <= 18'd0;\n"
         "    end else if (emit) begin\n"
         "      res_bin <= drain_bin[7:0];\n"
         "      res_i <= hold_i[drain_index];\n"
         "      res_q <= hold_q[drain_index];\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge gated_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      sweep_tau <= 25'd0;\n"
         "    end else if (!emit) begin\n"
         "      if (drain_bin == 9'd0) begin\n"
         "        sweep_tau <= swept_tau;\n"
         "      end\n"
         "    end\n"
         "  end\n"),
    ]),
    "32": ("hs_correlator.sv", [
        ("  assign gate_enable = marks_in[VALID] || marks_tree[VALID] || marks_stage[VALID] || marks_sum[VALID] || hold_load || drain_busy;\n",
         "  assign gate_enable = 1'b1 || hold_load || drain_busy;\n"),
    ]),
    "103": ("hs_profile_acc.sv", [
        ("    end else if (res_valid) begin\n"
         "      if (res_bin == 8'd0 && period_index == 6'd0) begin\n"
         "        last_period <= cfg_int_len;\n"
         "      end\n"
         "      if (res_last) begin\n",
         "    end else begin\n"
         "      if (res_bin == 8'd0 && period_index == 6'd0) begin\n"
         "        last_period <= cfg_int_len;\n"
         "      end\n"
         "      if (res_valid && res_last) begin\n"),
    ]),
    "105": ("hs_code_store.sv", [
        ("!sweep_issuing && !prime_read && !prime_req;\n",
         "!sweep_issuing && !prime_read && !1'b0;\n"),
    ]),

    "update_stuck": ("hs_ring.sv", [
        ("  assign update = ring_update & ~ring_shift & ~in_flight;\n",
         "  assign update = ~ring_shift & ~in_flight;\n"),
    ]),

    # Visible mutations that each proof must reject
    "row_valid_reset": ("hs_sweep_ctrl.sv", [
        ("      row_valid <= 1'b0;\n", ""),
        ("      row_valid <= marks_sram[0];\n", ""),
        ("  // Report page use\n",
         "  always_ff @(posedge clk) begin\n"
         "    row_valid <= marks_sram[0];\n"
         "  end\n"
         "\n"
         "  // Report page use\n"),
    ]),
    "taken_reset": ("hs_ring.sv", [
        ("      taken <= 1'b0;\n", ""),
        ("      taken <= take;\n", ""),
        ("  // Held frame, without reset\n",
         "  always_ff @(posedge ring_clk) begin\n"
         "    if (ring_update & ~ring_shift) begin\n"
         "      taken <= take;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  // Held frame, without reset\n"),
    ]),
    "acknowledge_early": ("hs_ring.sv", [
        ("      if (busy && cmd_done) begin\n"
         "        acknowledge <= request_seen;\n",
         "      if (busy) begin\n"
         "        acknowledge <= request_seen;\n"),
    ]),
    "take_in_reset": ("hs_ring.sv", [
        ("  assign take = update & ring_rst_n;\n",
         "  assign take = update;\n"),
    ]),
    "gate_short": ("hs_correlator.sv", [
        ("  assign gate_enable = marks_in[VALID] || marks_tree[VALID] || marks_stage[VALID] || marks_sum[VALID] || hold_load || drain_busy;\n",
         "  assign gate_enable = marks_in[VALID] || marks_tree[VALID] || marks_sum[VALID] || hold_load || drain_busy;\n"),
    ]),
    "short_count": ("hs_sweep_ctrl.sv", [
        ("      stat_short <= fe_strobe && capture_running;\n",
         "      stat_short <= fe_strobe;\n"),
    ]),
    "res_valid_reset": ("hs_correlator.sv", [
        ("      res_valid <= 1'b0;\n", ""),
        ("      res_valid <= emit;\n", ""),
        ("  always_ff @(posedge gated_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      res_bin <= 8'd0;\n",
         "  always_ff @(posedge clk) begin\n"
         "    res_valid <= emit;\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge gated_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      res_bin <= 8'd0;\n"),
    ]),
}

# Release 1.1 forms of a change, tried when the release 1.0 text is not found. The correlator
# also registers sweep_change, which keeps its own enable in mutant 94.
RELEASE_1_1 = {
    "94": [
        ("      res_q <= 18'd0;\n"
         "      sweep_tau <= 25'd0;\n"
         "      sweep_change <= 1'b0;\n"
         "    end else if (emit) begin\n"
         "      res_bin <= drain_bin[7:0];\n"
         "      res_i <= hold_i[drain_index];\n"
         "      res_q <= hold_q[drain_index];\n"
         "      if (drain_bin == 9'd0) begin\n"
         "        sweep_tau <= swept_tau;\n"
         "        sweep_change <= swept_change;\n"
         "      end\n"
         "    end\n"
         "  end\n",
         "      res_q <= 18'd0;\n"
         "      sweep_change <= 1'b0;\n"
         "    end else if (emit) begin\n"
         "      res_bin <= drain_bin[7:0];\n"
         "      res_i <= hold_i[drain_index];\n"
         "      res_q <= hold_q[drain_index];\n"
         "      if (drain_bin == 9'd0) begin\n"
         "        sweep_change <= swept_change;\n"
         "      end\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge gated_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      sweep_tau <= 25'd0;\n"
         "    end else if (!emit) begin\n"
         "      if (drain_bin == 9'd0) begin\n"
         "        sweep_tau <= swept_tau;\n"
         "      end\n"
         "    end\n"
         "  end\n"),
    ],
}

# Release 1.4 numbers two survivors of its own draw differently, for the same changes
RENUMBERED = {
    "1.4": {"93": "94", "103": "105"},
    "1.6": {"7": "6", "31": "32", "92": "94", "103": "105"},
    "1.7": {"7": "6", "26": "update_stuck", "92": "94", "103": "105"},
}

# Synchronizer whose first stage has lost its reset, for mutant 10 alone
OPEN_META = """
// Two-flop synchronizer, first stage without reset

module hs_sync_2ff_open_meta (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= meta;
    end
  end

endmodule
"""


def mutate(text, changes, name):
    for original, mutated in changes:
        count = text.count(original)
        if count != 1:
            if name in RELEASE_1_1 and changes is not RELEASE_1_1[name]:
                return mutate(text, RELEASE_1_1[name], name)
            sys.exit(f"mutant {name}: the text to change is found {count} times, not once:\n{original}")
        text = text.replace(original, mutated)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--also", type=pathlib.Path, nargs="*", default=[], help="harness units to rename as well")
    parser.add_argument("--release", default="", help="release whose draw numbers the mutants")
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    args = parser.parse_args()

    sources = sorted(args.rtl.glob("*.sv"))
    modules = set()
    for path in sources:
        modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    for path in args.also:
        modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    modules.add("hs_sync_2ff_open_meta")
    renamed = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")

    numbers = RENUMBERED.get(args.release, {})
    for name in args.names:
        change = numbers.get(name, name)
        if change not in MUTANTS:
            sys.exit(f"unknown mutant {name}")
        target, changes = MUTANTS[change]
        folder = args.out / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        (folder / "renamed").mkdir()

        # Copy the RTL with the one change
        for path in sources:
            text = path.read_text()
            if path.name == target:
                text = mutate(text, changes, change)
            if change == "10" and path.name == "hs_sync_2ff.sv":
                text += OPEN_META
            (folder / "rtl" / path.name).write_text(text)

        # Suffix every module name, so that the copy sits beside the original in one proof
        for path in sorted((folder / "rtl").glob("*.sv")) + args.also:
            text = renamed.sub(r"\1_mutant", path.read_text())
            (folder / "renamed" / path.name).write_text(text)
        print(f"mutant {name}: {target} changed, copies in {folder}")


if __name__ == "__main__":
    main()
