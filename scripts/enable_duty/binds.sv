// Load enables of register groups, measured by probe

bind ring probe #(
  .N(10),
  .NAMES("write_take bank0_ce bank1_ce bank2_ce bank3_ce bank0_we bank1_we bank2_we bank3_we rd_valid")
) u_duty_probe (
  .clk     (clk),
  .enables ({write_take,
             read_hit[0] | write_hit[0],
             read_hit[1] | write_hit[1],
             read_hit[2] | write_hit[2],
             read_hit[3] | write_hit[3],
             write_hit[0],
             write_hit[1],
             write_hit[2],
             write_hit[3],
             rd_valid})
);

bind query_buffer probe #(
  .N(3),
  .NAMES("write_take sram_ce_next sram_we_next")
) u_duty_probe (
  .clk     (clk),
  .enables ({write_take,
             rd_valid || write_valid_next,
             !rd_valid && write_valid_next})
);

bind out_buffer probe #(
  .N(3),
  .NAMES("pv_wr_valid read_sampled sram_ce_next")
) u_duty_probe (
  .clk     (clk),
  .enables ({pv_wr_valid,
             read_sampled,
             pv_rd_valid || pv_wr_valid || nm_rd_grant})
);

bind fill_unit probe #(
  .N(5),
  .NAMES("buffer0_load buffer1_load request_take input_valid fill_accept")
) u_duty_probe (
  .clk     (clk),
  .enables ({(buffer_pop && buffer_count == 2'd2) || (buffer_push && (buffer_pop || buffer_count == 2'd0)),
             buffer_push && buffer_count_next == 2'd2,
             request_take,
             input_valid,
             fill_accept})
);

bind result_port probe #(
  .N(6),
  .NAMES("push beat_valid output_load buffer0_write buffer1_write buffer2_write")
) u_duty_probe (
  .clk     (clk),
  .enables ({push,
             beat_valid,
             output_load,
             beat_valid && write_pointer == 2'd0,
             beat_valid && write_pointer == 2'd1,
             beat_valid && write_pointer == 2'd2})
);

bind softmax probe #(
  .N(3),
  .NAMES("interpolated_valid lanes_valid converted_rises")
) u_duty_probe (
  .clk     (clk),
  .enables ({interpolated_valid,
             lanes_valid,
             converted_valid && cube_rises})
);

bind seguidilla_attn probe #(
  .N(5),
  .NAMES("walker_clock_enable qk_clock_enable softmax_clock_enable pv_clock_enable norm_clock_enable")
) u_duty_probe (
  .clk     (clk),
  .enables ({walker_clock_enable,
             qk_clock_enable,
             softmax_clock_enable,
             pv_clock_enable,
             norm_clock_enable})
);

bind walker probe #(
  .N(5),
  .NAMES("query_switch advance_next candidate_load prefetch_advance map_next_write")
) u_duty_probe (
  .clk     (clk),
  .enables ({query_switch,
             advance_next,
             prefetch_state == PREFETCH_SCAN,
             prefetch_advance,
             prefetch_state == PREFETCH_ACT && (!candidate_entered || allocate_found)})
);

bind pv_array probe #(
  .N(3),
  .NAMES("p_valid read_return2 held_result_load")
) u_duty_probe (
  .clk     (clk),
  .enables ({p_valid,
             read_return[2],
             stage_valid[RESULT_STAGE]})
);

bind normalizer probe #(
  .N(3),
  .NAMES("result_valid0 row_sum_load row_sum_used_load")
) u_duty_probe (
  .clk     (clk),
  .enables ({result_valid[0],
             nm_rd_grant && (read_word == 4'd0),
             return_valid[1] && return_first[1]})
);

bind softmax_running_sum probe #(
  .N(1),
  .NAMES("rounding_valid")
) u_duty_probe (
  .clk     (clk),
  .enables (rounding_valid)
);

bind sequencer probe #(
  .N(2),
  .NAMES("row_start v_start")
) u_duty_probe (
  .clk     (clk),
  .enables ({row_start,
             v_start})
);
