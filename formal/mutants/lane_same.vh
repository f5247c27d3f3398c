always @* begin
  if (cycle == 4'd0) begin
    assert (gold_s_gen_lane_0_coefficient == gate_s_gen_lane_0_coefficient && gold_s_gen_lane_0_u_multiplier_upper == gate_s_gen_lane_0_u_multiplier_upper && gold_s_gen_lane_0_u_multiplier_lower == gate_s_gen_lane_0_u_multiplier_lower && gold_s_gen_lane_0_u_multiplier_product == gate_s_gen_lane_0_u_multiplier_product && gold_s_gen_lane_0_wdata == gate_s_gen_lane_0_wdata && gold_s_gen_lane_0_u_updater_operand == gate_s_gen_lane_0_u_updater_operand);
    assert (gold_s_gen_lane_1_coefficient == gate_s_gen_lane_1_coefficient && gold_s_gen_lane_1_u_multiplier_upper == gate_s_gen_lane_1_u_multiplier_upper && gold_s_gen_lane_1_u_multiplier_lower == gate_s_gen_lane_1_u_multiplier_lower && gold_s_gen_lane_1_u_multiplier_product == gate_s_gen_lane_1_u_multiplier_product && gold_s_gen_lane_1_wdata == gate_s_gen_lane_1_wdata && gold_s_gen_lane_1_u_updater_operand == gate_s_gen_lane_1_u_updater_operand);
    assert (gold_s_gen_lane_2_coefficient == gate_s_gen_lane_2_coefficient && gold_s_gen_lane_2_u_multiplier_upper == gate_s_gen_lane_2_u_multiplier_upper && gold_s_gen_lane_2_u_multiplier_lower == gate_s_gen_lane_2_u_multiplier_lower && gold_s_gen_lane_2_u_multiplier_product == gate_s_gen_lane_2_u_multiplier_product && gold_s_gen_lane_2_wdata == gate_s_gen_lane_2_wdata && gold_s_gen_lane_2_u_updater_operand == gate_s_gen_lane_2_u_updater_operand);
    assert (gold_s_gen_lane_3_coefficient == gate_s_gen_lane_3_coefficient && gold_s_gen_lane_3_u_multiplier_upper == gate_s_gen_lane_3_u_multiplier_upper && gold_s_gen_lane_3_u_multiplier_lower == gate_s_gen_lane_3_u_multiplier_lower && gold_s_gen_lane_3_u_multiplier_product == gate_s_gen_lane_3_u_multiplier_product && gold_s_gen_lane_3_wdata == gate_s_gen_lane_3_wdata && gold_s_gen_lane_3_u_updater_operand == gate_s_gen_lane_3_u_updater_operand);
    assert (gold_s_gen_lane_4_coefficient == gate_s_gen_lane_4_coefficient && gold_s_gen_lane_4_u_multiplier_upper == gate_s_gen_lane_4_u_multiplier_upper && gold_s_gen_lane_4_u_multiplier_lower == gate_s_gen_lane_4_u_multiplier_lower && gold_s_gen_lane_4_u_multiplier_product == gate_s_gen_lane_4_u_multiplier_product && gold_s_gen_lane_4_wdata == gate_s_gen_lane_4_wdata && gold_s_gen_lane_4_u_updater_operand == gate_s_gen_lane_4_u_updater_operand);
    assert (gold_s_gen_lane_5_coefficient == gate_s_gen_lane_5_coefficient && gold_s_gen_lane_5_u_multiplier_upper == gate_s_gen_lane_5_u_multiplier_upper && gold_s_gen_lane_5_u_multiplier_lower == gate_s_gen_lane_5_u_multiplier_lower && gold_s_gen_lane_5_u_multiplier_product == gate_s_gen_lane_5_u_multiplier_product && gold_s_gen_lane_5_wdata == gate_s_gen_lane_5_wdata && gold_s_gen_lane_5_u_updater_operand == gate_s_gen_lane_5_u_updater_operand);
    assert (gold_s_gen_lane_6_coefficient == gate_s_gen_lane_6_coefficient && gold_s_gen_lane_6_u_multiplier_upper == gate_s_gen_lane_6_u_multiplier_upper && gold_s_gen_lane_6_u_multiplier_lower == gate_s_gen_lane_6_u_multiplier_lower && gold_s_gen_lane_6_u_multiplier_product == gate_s_gen_lane_6_u_multiplier_product && gold_s_gen_lane_6_wdata == gate_s_gen_lane_6_wdata && gold_s_gen_lane_6_u_updater_operand == gate_s_gen_lane_6_u_updater_operand);
    assert (gold_s_gen_lane_7_coefficient == gate_s_gen_lane_7_coefficient && gold_s_gen_lane_7_u_multiplier_upper == gate_s_gen_lane_7_u_multiplier_upper && gold_s_gen_lane_7_u_multiplier_lower == gate_s_gen_lane_7_u_multiplier_lower && gold_s_gen_lane_7_u_multiplier_product == gate_s_gen_lane_7_u_multiplier_product && gold_s_gen_lane_7_wdata == gate_s_gen_lane_7_wdata && gold_s_gen_lane_7_u_updater_operand == gate_s_gen_lane_7_u_updater_operand);
    assert (gold_s_gen_lane_8_coefficient == gate_s_gen_lane_8_coefficient && gold_s_gen_lane_8_u_multiplier_upper == gate_s_gen_lane_8_u_multiplier_upper && gold_s_gen_lane_8_u_multiplier_lower == gate_s_gen_lane_8_u_multiplier_lower && gold_s_gen_lane_8_u_multiplier_product == gate_s_gen_lane_8_u_multiplier_product && gold_s_gen_lane_8_wdata == gate_s_gen_lane_8_wdata && gold_s_gen_lane_8_u_updater_operand == gate_s_gen_lane_8_u_updater_operand);
    assert (gold_s_gen_lane_9_coefficient == gate_s_gen_lane_9_coefficient && gold_s_gen_lane_9_u_multiplier_upper == gate_s_gen_lane_9_u_multiplier_upper && gold_s_gen_lane_9_u_multiplier_lower == gate_s_gen_lane_9_u_multiplier_lower && gold_s_gen_lane_9_u_multiplier_product == gate_s_gen_lane_9_u_multiplier_product && gold_s_gen_lane_9_wdata == gate_s_gen_lane_9_wdata && gold_s_gen_lane_9_u_updater_operand == gate_s_gen_lane_9_u_updater_operand);
    assert (gold_s_gen_lane_10_coefficient == gate_s_gen_lane_10_coefficient && gold_s_gen_lane_10_u_multiplier_upper == gate_s_gen_lane_10_u_multiplier_upper && gold_s_gen_lane_10_u_multiplier_lower == gate_s_gen_lane_10_u_multiplier_lower && gold_s_gen_lane_10_u_multiplier_product == gate_s_gen_lane_10_u_multiplier_product && gold_s_gen_lane_10_wdata == gate_s_gen_lane_10_wdata && gold_s_gen_lane_10_u_updater_operand == gate_s_gen_lane_10_u_updater_operand);
    assert (gold_s_gen_lane_11_coefficient == gate_s_gen_lane_11_coefficient && gold_s_gen_lane_11_u_multiplier_upper == gate_s_gen_lane_11_u_multiplier_upper && gold_s_gen_lane_11_u_multiplier_lower == gate_s_gen_lane_11_u_multiplier_lower && gold_s_gen_lane_11_u_multiplier_product == gate_s_gen_lane_11_u_multiplier_product && gold_s_gen_lane_11_wdata == gate_s_gen_lane_11_wdata && gold_s_gen_lane_11_u_updater_operand == gate_s_gen_lane_11_u_updater_operand);
    assert (gold_s_u_adder_tree_quads == gate_s_u_adder_tree_quads && gold_s_u_adder_tree_sum == gate_s_u_adder_tree_sum);
  end
  if (settled) begin
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd0)) assert (gold_s_gen_lane_0_coefficient == gate_s_gen_lane_0_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_0_u_multiplier_upper == gate_s_gen_lane_0_u_multiplier_upper && gold_s_gen_lane_0_u_multiplier_lower == gate_s_gen_lane_0_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_0_u_multiplier_product == gate_s_gen_lane_0_u_multiplier_product);
    if (gold_s_gen_lane_0_wmask && gold_s_gen_sram_0_write) assert (gold_s_gen_lane_0_wdata == gate_s_gen_lane_0_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd0)) assert (gold_s_gen_lane_1_coefficient == gate_s_gen_lane_1_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_1_u_multiplier_upper == gate_s_gen_lane_1_u_multiplier_upper && gold_s_gen_lane_1_u_multiplier_lower == gate_s_gen_lane_1_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_1_u_multiplier_product == gate_s_gen_lane_1_u_multiplier_product);
    if (gold_s_gen_lane_1_wmask && gold_s_gen_sram_0_write) assert (gold_s_gen_lane_1_wdata == gate_s_gen_lane_1_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd1)) assert (gold_s_gen_lane_2_coefficient == gate_s_gen_lane_2_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_2_u_multiplier_upper == gate_s_gen_lane_2_u_multiplier_upper && gold_s_gen_lane_2_u_multiplier_lower == gate_s_gen_lane_2_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_2_u_multiplier_product == gate_s_gen_lane_2_u_multiplier_product);
    if (gold_s_gen_lane_2_wmask && gold_s_gen_sram_0_write) assert (gold_s_gen_lane_2_wdata == gate_s_gen_lane_2_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd1)) assert (gold_s_gen_lane_3_coefficient == gate_s_gen_lane_3_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_3_u_multiplier_upper == gate_s_gen_lane_3_u_multiplier_upper && gold_s_gen_lane_3_u_multiplier_lower == gate_s_gen_lane_3_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_3_u_multiplier_product == gate_s_gen_lane_3_u_multiplier_product);
    if (gold_s_gen_lane_3_wmask && gold_s_gen_sram_0_write) assert (gold_s_gen_lane_3_wdata == gate_s_gen_lane_3_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd2)) assert (gold_s_gen_lane_4_coefficient == gate_s_gen_lane_4_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_4_u_multiplier_upper == gate_s_gen_lane_4_u_multiplier_upper && gold_s_gen_lane_4_u_multiplier_lower == gate_s_gen_lane_4_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_4_u_multiplier_product == gate_s_gen_lane_4_u_multiplier_product);
    if (gold_s_gen_lane_4_wmask && gold_s_gen_sram_1_write) assert (gold_s_gen_lane_4_wdata == gate_s_gen_lane_4_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd2)) assert (gold_s_gen_lane_5_coefficient == gate_s_gen_lane_5_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_5_u_multiplier_upper == gate_s_gen_lane_5_u_multiplier_upper && gold_s_gen_lane_5_u_multiplier_lower == gate_s_gen_lane_5_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_5_u_multiplier_product == gate_s_gen_lane_5_u_multiplier_product);
    if (gold_s_gen_lane_5_wmask && gold_s_gen_sram_1_write) assert (gold_s_gen_lane_5_wdata == gate_s_gen_lane_5_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd3)) assert (gold_s_gen_lane_6_coefficient == gate_s_gen_lane_6_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_6_u_multiplier_upper == gate_s_gen_lane_6_u_multiplier_upper && gold_s_gen_lane_6_u_multiplier_lower == gate_s_gen_lane_6_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_6_u_multiplier_product == gate_s_gen_lane_6_u_multiplier_product);
    if (gold_s_gen_lane_6_wmask && gold_s_gen_sram_1_write) assert (gold_s_gen_lane_6_wdata == gate_s_gen_lane_6_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd3)) assert (gold_s_gen_lane_7_coefficient == gate_s_gen_lane_7_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_7_u_multiplier_upper == gate_s_gen_lane_7_u_multiplier_upper && gold_s_gen_lane_7_u_multiplier_lower == gate_s_gen_lane_7_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_7_u_multiplier_product == gate_s_gen_lane_7_u_multiplier_product);
    if (gold_s_gen_lane_7_wmask && gold_s_gen_sram_1_write) assert (gold_s_gen_lane_7_wdata == gate_s_gen_lane_7_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd4)) assert (gold_s_gen_lane_8_coefficient == gate_s_gen_lane_8_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_8_u_multiplier_upper == gate_s_gen_lane_8_u_multiplier_upper && gold_s_gen_lane_8_u_multiplier_lower == gate_s_gen_lane_8_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_8_u_multiplier_product == gate_s_gen_lane_8_u_multiplier_product);
    if (gold_s_gen_lane_8_wmask && gold_s_gen_sram_2_write) assert (gold_s_gen_lane_8_wdata == gate_s_gen_lane_8_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd4)) assert (gold_s_gen_lane_9_coefficient == gate_s_gen_lane_9_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_9_u_multiplier_upper == gate_s_gen_lane_9_u_multiplier_upper && gold_s_gen_lane_9_u_multiplier_lower == gate_s_gen_lane_9_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_9_u_multiplier_product == gate_s_gen_lane_9_u_multiplier_product);
    if (gold_s_gen_lane_9_wmask && gold_s_gen_sram_2_write) assert (gold_s_gen_lane_9_wdata == gate_s_gen_lane_9_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd5)) assert (gold_s_gen_lane_10_coefficient == gate_s_gen_lane_10_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_10_u_multiplier_upper == gate_s_gen_lane_10_u_multiplier_upper && gold_s_gen_lane_10_u_multiplier_lower == gate_s_gen_lane_10_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_10_u_multiplier_product == gate_s_gen_lane_10_u_multiplier_product);
    if (gold_s_gen_lane_10_wmask && gold_s_gen_sram_2_write) assert (gold_s_gen_lane_10_wdata == gate_s_gen_lane_10_wdata);
    if (stage[2] || (gold_s_u_coef_access_captured && access_read && access_pair == 6'd5)) assert (gold_s_gen_lane_11_coefficient == gate_s_gen_lane_11_coefficient);
    if (stage[3]) assert (gold_s_gen_lane_11_u_multiplier_upper == gate_s_gen_lane_11_u_multiplier_upper && gold_s_gen_lane_11_u_multiplier_lower == gate_s_gen_lane_11_u_multiplier_lower);
    if (stage[4]) assert (gold_s_gen_lane_11_u_multiplier_product == gate_s_gen_lane_11_u_multiplier_product);
    if (gold_s_gen_lane_11_wmask && gold_s_gen_sram_2_write) assert (gold_s_gen_lane_11_wdata == gate_s_gen_lane_11_wdata);
    if (stage[5]) assert (gold_s_u_adder_tree_quads == gate_s_u_adder_tree_quads);
    if (stage[6]) assert (gold_s_u_adder_tree_sum == gate_s_u_adder_tree_sum);
`ifdef STEP_WITH_START
    if (stage[2]) assert (gold_s_gen_lane_0_u_updater_operand == gate_s_gen_lane_0_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_1_u_updater_operand == gate_s_gen_lane_1_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_2_u_updater_operand == gate_s_gen_lane_2_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_3_u_updater_operand == gate_s_gen_lane_3_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_4_u_updater_operand == gate_s_gen_lane_4_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_5_u_updater_operand == gate_s_gen_lane_5_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_6_u_updater_operand == gate_s_gen_lane_6_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_7_u_updater_operand == gate_s_gen_lane_7_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_8_u_updater_operand == gate_s_gen_lane_8_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_9_u_updater_operand == gate_s_gen_lane_9_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_10_u_updater_operand == gate_s_gen_lane_10_u_updater_operand);
    if (stage[2]) assert (gold_s_gen_lane_11_u_updater_operand == gate_s_gen_lane_11_u_updater_operand);
`endif
  end
end
