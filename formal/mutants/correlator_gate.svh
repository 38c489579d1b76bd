// Register pairs behind the clock gate

always_comb begin
  assert (gold_correlator.marks_stage == mutant_correlator.marks_stage);
  assert (gold_correlator.marks_sum == mutant_correlator.marks_sum);
  assert (gold_correlator.hold_load == mutant_correlator.hold_load);
  assert (gold_correlator.hold_final == mutant_correlator.hold_final);
  assert (gold_correlator.group_base == mutant_correlator.group_base);
  assert (gold_correlator.drain_busy == mutant_correlator.drain_busy);
  assert (gold_correlator.drain_phase == mutant_correlator.drain_phase);
  assert (gold_correlator.drain_index == mutant_correlator.drain_index);
  assert (gold_correlator.drain_base == mutant_correlator.drain_base);
end

// The mutant clocks its lag trees in every cycle, so a tree register matches only while a valid
// row is in its stage
for (genvar lag = 0; lag < LAGS; lag++) begin : g_pairs
  always_comb begin
    assert (gold_correlator.acc_i[lag] == mutant_correlator.acc_i[lag]);
    assert (gold_correlator.acc_q[lag] == mutant_correlator.acc_q[lag]);
    assert (gold_correlator.hold_i[lag] == mutant_correlator.hold_i[lag]);
    assert (gold_correlator.hold_q[lag] == mutant_correlator.hold_q[lag]);
    if (gold_correlator.marks_stage[0]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        assert (gold_correlator.g_lag[lag].u_tree.stage_i[quarter]
                == mutant_correlator.g_lag[lag].u_tree.stage_i[quarter]);
        assert (gold_correlator.g_lag[lag].u_tree.stage_q[quarter]
                == mutant_correlator.g_lag[lag].u_tree.stage_q[quarter]);
      end
    end
    if (gold_correlator.marks_sum[0]) begin
      assert (gold_correlator.g_lag[lag].u_tree.sum_i == mutant_correlator.g_lag[lag].u_tree.sum_i);
      assert (gold_correlator.g_lag[lag].u_tree.sum_q == mutant_correlator.g_lag[lag].u_tree.sum_q);
    end
  end
end
