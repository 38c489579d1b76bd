// Invariants behind the read guard, for the original copy

localparam int GROUPS = (256 + LAGS - 1) / LAGS;
localparam logic [7:0] FINAL_BASE = 8'((GROUPS - 1) * LAGS);
localparam int LAST_INDEX = LAGS - 1;

logic       sweep_busy;
logic       sweep_issuing;
logic [4:0] row;
logic       drain_busy;
logic       drain_phase;
logic [2:0] drain_index;
logic [7:0] drain_base;
logic [7:0] group_base;
logic       hold_load;
logic       hold_final;
logic [3:0] marks_addr;
logic [3:0] marks_sram;
logic [3:0] marks_in;
logic [3:0] marks_stage;
logic [3:0] marks_sum;
logic [4:0] drain_done;
logic       loads_early;
logic       valid_behind_sum;
logic       valid_behind_stage;
logic       valid_behind_in;
logic       valid_behind_sram;
logic       last_ahead;
logic [4:0] group;
logic       final_in_flight;

assign sweep_busy = gold_front.u_sweep_ctrl.sweep_busy;
assign sweep_issuing = gold_front.u_sweep_ctrl.sweep_issuing;
assign row = gold_front.u_sweep_ctrl.row;
assign drain_busy = gold_front.u_correlator.drain_busy;
assign drain_phase = gold_front.u_correlator.drain_phase;
assign drain_index = gold_front.u_correlator.drain_index;
assign drain_base = gold_front.u_correlator.drain_base;
assign group_base = gold_front.u_correlator.group_base;
assign hold_load = gold_front.u_correlator.hold_load;
assign hold_final = gold_front.u_correlator.hold_final;
assign marks_addr = gold_front.u_sweep_ctrl.marks_addr;
assign marks_sram = gold_front.u_sweep_ctrl.marks_sram;
assign marks_in = {gold_front.u_sweep_ctrl.row_final, gold_front.u_sweep_ctrl.row_last,
                   gold_front.u_sweep_ctrl.row_first, gold_front.u_sweep_ctrl.row_valid};
assign marks_stage = gold_front.u_correlator.marks_stage;
assign marks_sum = gold_front.u_correlator.marks_sum;

// Drain steps taken so far
assign drain_done = {1'b0, drain_index, drain_phase};

// Copies differ only in the first drain step of a sweep, or before any drain after reset
assign loads_early = drain_index == '0 && drain_base == '0 && (drain_busy || group_base == '0);

// Row markers in the read pipeline, from the address register to the holding bank
assign valid_behind_sum = marks_stage[0] || marks_in[0] || marks_sram[0] || marks_addr[0] || sweep_issuing;
assign valid_behind_stage = marks_in[0] || marks_sram[0] || marks_addr[0] || sweep_issuing;
assign valid_behind_in = marks_sram[0] || marks_addr[0] || sweep_issuing;
assign valid_behind_sram = marks_addr[0] || sweep_issuing;
assign group = gold_front.u_sweep_ctrl.group;
assign final_in_flight = (marks_addr[0] && marks_addr[3]) || (marks_sram[0] && marks_sram[3])
                      || (marks_in[0] && marks_in[3]) || (marks_stage[0] && marks_stage[3])
                      || (marks_sum[0] && marks_sum[3]) || (hold_load && hold_final);
assign last_ahead = hold_load || (marks_sum[0] && marks_sum[2]) || (marks_stage[0] && marks_stage[2])
                 || (marks_in[0] && marks_in[2]) || (marks_sram[0] && marks_sram[2])
                 || (marks_addr[0] && marks_addr[2]);

always_comb begin
  // Group bases step by the lag count
  assert (drain_base % 8'(LAGS) == '0 && group_base % 8'(LAGS) == '0);
  assert (drain_base <= FINAL_BASE && group_base <= FINAL_BASE);
  assert (drain_busy || drain_index == 3'(LAST_INDEX) || (drain_index == '0 && drain_base == '0 && group_base == '0));

  // The swept delay holds while a sweep runs, and the copies agree outside the first drain step
  assert (gold_sweep_tau == mutant_sweep_tau || loads_early);
  assert (!sweep_issuing || sweep_busy);
  assert (!(marks_addr[0] || marks_sram[0] || marks_in[0] || marks_stage[0] || marks_sum[0] || hold_load)
          || sweep_busy);
  assert (!drain_busy || drain_base == FINAL_BASE || sweep_busy);

  // Nothing follows the final row down the pipeline
  assert (!(marks_addr[0] && marks_addr[3]) || (!sweep_issuing && sweep_busy));
  assert (!(marks_sram[0] && marks_sram[3]) || (!valid_behind_sram && sweep_busy));
  assert (!(marks_in[0] && marks_in[3]) || (!valid_behind_in && sweep_busy));
  assert (!(marks_stage[0] && marks_stage[3]) || (!valid_behind_stage && sweep_busy));
  assert (!(marks_sum[0] && marks_sum[3]) || (!valid_behind_sum && sweep_busy));
  assert (!(hold_load && hold_final) || (!valid_behind_sum && !marks_sum[0] && sweep_busy));

  // The accumulated group follows the issued one, one behind while a last row is in flight
  if (final_in_flight) begin
    assert (group_base == FINAL_BASE);
  end else if (last_ahead) begin
    assert (group != '0 && group_base == 8'(LAGS) * 8'(group - 1'b1));
  end else begin
    assert (group_base == 8'(LAGS) * 8'(group));
  end

  // Markers mean something only on a valid row, and a final row is also a last row
  assert ((marks_addr[0] || marks_addr[3:1] == '0) && (!marks_addr[3] || marks_addr[2]));
  assert ((marks_sram[0] || marks_sram[3:1] == '0) && (!marks_sram[3] || marks_sram[2]));
  assert ((marks_in[0] || marks_in[3:1] == '0) && (!marks_in[3] || marks_in[2]));
  assert ((marks_stage[0] || marks_stage[3:1] == '0) && (!marks_stage[3] || marks_stage[2]));
  assert ((marks_sum[0] || marks_sum[3:1] == '0) && (!marks_sum[3] || marks_sum[2]));
  assert (!hold_final || hold_load);

  // The row and group counters rest at 0 between sweeps
  assert (sweep_issuing || (row == '0 && group == '0));

  // Each group's last row is alone in the pipeline, and the next group follows it closely
  assert (!(marks_addr[0] && marks_addr[2]) || row == '0);
  assert (!(marks_sram[0] && marks_sram[2]) || (row <= 5'd1 && !(marks_addr[0] && marks_addr[2])));
  assert (!(marks_in[0] && marks_in[2])
          || (row <= 5'd2 && !(marks_sram[0] && marks_sram[2]) && !(marks_addr[0] && marks_addr[2])));
  assert (!(marks_stage[0] && marks_stage[2])
          || (row <= 5'd3 && !(marks_in[0] && marks_in[2]) && !(marks_sram[0] && marks_sram[2])
              && !(marks_addr[0] && marks_addr[2])));
  assert (!(marks_sum[0] && marks_sum[2])
          || (row <= 5'd4 && !(marks_stage[0] && marks_stage[2]) && !(marks_in[0] && marks_in[2])
              && !(marks_sram[0] && marks_sram[2]) && !(marks_addr[0] && marks_addr[2])));
  assert (!hold_load
          || (row <= 5'd5 && !(marks_sum[0] && marks_sum[2]) && !(marks_stage[0] && marks_stage[2])
              && !(marks_in[0] && marks_in[2]) && !(marks_sram[0] && marks_sram[2])
              && !(marks_addr[0] && marks_addr[2])));

  // A group drains before the next one's last row arrives, and a new sweep issues its rows more
  // slowly than the final group drains
  assert (!drain_busy || (!last_ahead && (!sweep_issuing || row <= 5'(drain_done) + 5'd6)));
  assert (!(drain_busy && drain_base == FINAL_BASE)
          || !sweep_issuing || (group == '0 && row + 5'd1 <= 5'(drain_done)));

  // The update starts three cycles after the last result, with the final base still in place
  assert (!(gold_out.res_valid && gold_out.res_last)
          || (drain_busy && drain_phase && drain_index == 3'(LAST_INDEX) && drain_base == FINAL_BASE && !hold_load
              && !(marks_sum[0] && marks_sum[2]) && !(marks_stage[0] && marks_stage[2])));
  assert (!(gold_estimator.mag_in_valid && gold_estimator.abs_last)
          || (!drain_busy && drain_base == FINAL_BASE && !hold_load && !(marks_sum[0] && marks_sum[2])));
  assert (!(gold_estimator.mag_valid && gold_estimator.mag_last)
          || (!drain_busy && drain_base == FINAL_BASE && !hold_load));
  assert (!gold_reads_tau || (!drain_busy && drain_base == FINAL_BASE));
  assert (!gold_estimator.busy || gold_estimator.step <= 7'd75);
end
