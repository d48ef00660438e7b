// Pilot and timing correlations over the last 32 symbols, eight taps a cycle.
module tcr_loop_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               y_valid,
  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  input  logic        [31:0] pilot,            // symbol 0 in bit 31, 1 sent as -1
  input  logic               flush,            // drop the points after the judged one
  output logic               done,
  output logic        [8:0]  metric,           // max + min/2 of |pilot correlation|
  output logic signed [8:0]  pilot_i,
  output logic signed [8:0]  pilot_q,
  output logic signed [8:0]  timing_i,
  output logic signed [8:0]  timing_q,
  output logic signed [15:0] point_i,
  output logic signed [15:0] point_q
);

  // SOFT VALUES
  // A point of 4096 makes one soft step, so the nominal symbol amplitude gives about 3.9.
  function automatic logic signed [3:0] soften(input logic signed [15:0] value);
    logic signed [4:0] rounded;
    rounded = 5'((17'(value) + 17'sd2048) >>> 12);
    if (rounded > 5'sd7) begin
      return 4'sd7;
    end else if (rounded < -5'sd7) begin
      return -4'sd7;
    end
    return 4'(rounded);
  endfunction

  // HALF-SYMBOL HISTORY
  // Entry 0 is the newest point. Even entries are the points of its own kind, odd entries the
  // points between them. Entry 62 is the oldest one used.
  // A point dropped by a flush may already be in the history. It is left there, because a
  // flush comes with a pilot detection, and no pilot decision is taken in the next 63 points.
  logic signed [3:0] soft_i [63];
  logic signed [3:0] soft_q [63];
  logic              history_clk;

  tcr_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (y_valid),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    soft_i[0] <= soften(y_i);
    soft_q[0] <= soften(y_q);
    for (int k = 1; k < 63; k++) begin
      soft_i[k] <= soft_i[k-1];
      soft_q[k] <= soft_q[k-1];
    end
  end

  // GROUP STEP
  // The tap select is its own register, because it fans out to every tap multiplexer.
  logic [2:0] group;
  logic [1:0] group_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group       <= '0;
      group_index <= '0;
    end else if (flush) begin
      group       <= '0;
      group_index <= '0;
    end else if (y_valid) begin
      group       <= 3'd4;
      group_index <= '0;
    end else if (group != 3'd0) begin
      group       <= group - 3'd1;
      group_index <= group_index + 2'd1;
    end
  end

  // TAPS
  // Group g reads entries 16g to 16g+16 in steps of two. The taps and the group's pilot bits
  // are registered ahead of the adder trees, so the multiplexers and the active pilot select
  // stay out of the tree's stage. Entry 2i pairs with pilot bit i for the pilot sum. The timing
  // sum belongs to the previous point, whose odd entries are now the even entries one tap
  // further on, so tap i+1 pairs with the change between pilot bits i and i+1.
  logic signed [3:0] tap_i [9];
  logic signed [3:0] tap_q [9];
  logic [7:0]        tap_bits;                 // pilot bits of the group
  logic [7:0]        tap_changes;              // changes from each bit to the next
  logic [2:0]        tap_tag;                  // valid, first group, last group

  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++) begin
      if (16 * int'(group_index) + 2 * m < 63) begin
        tap_i[m] <= soft_i[16 * int'(group_index) + 2 * m];
        tap_q[m] <= soft_q[16 * int'(group_index) + 2 * m];
      end else begin
        tap_i[m] <= '0;
        tap_q[m] <= '0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      tap_bits[k]    <= pilot[8 * int'(group_index) + k];
      tap_changes[k] <= (8 * int'(group_index) + k != 31) && (pilot[(8 * int'(group_index) + k + 1) % 32] != pilot[8 * int'(group_index) + k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_tag <= '0;
    end else if (flush) begin
      tap_tag <= '0;
    end else begin
      tap_tag <= {group != 3'd0, group == 3'd4, group == 3'd1};
    end
  end

  // GROUP SUMS
  // A pilot tap has weight +1 for a 0 bit and -1 for a 1 bit. A timing tap has weight +1 on a
  // 1 to 0 change from bit i to bit i+1, -1 on 0 to 1 and 0 else. A negated tap is inverted
  // and its one is added with the group's count.
  logic signed [6:0] pilot_sum_i;
  logic signed [6:0] pilot_sum_q;
  logic signed [6:0] timing_sum_i;
  logic signed [6:0] timing_sum_q;
  logic [3:0]        pilot_ones;
  logic [3:0]        timing_ones;

  always_comb begin
    pilot_sum_i  = '0;
    pilot_sum_q  = '0;
    timing_sum_i = '0;
    timing_sum_q = '0;
    pilot_ones   = '0;
    timing_ones  = '0;
    for (int k = 0; k < 8; k++) begin
      automatic logic symbol_bit = tap_bits[k];
      automatic logic change = tap_changes[k];
      automatic logic signed [3:0] pilot_mask = {4{symbol_bit}};
      automatic logic signed [3:0] timing_mask = {4{!symbol_bit}};
      pilot_sum_i = pilot_sum_i + 7'(tap_i[k] ^ pilot_mask);
      pilot_sum_q = pilot_sum_q + 7'(tap_q[k] ^ pilot_mask);
      pilot_ones  = pilot_ones + 4'(symbol_bit);
      if (change) begin
        timing_sum_i = timing_sum_i + 7'(tap_i[k + 1] ^ timing_mask);
        timing_sum_q = timing_sum_q + 7'(tap_q[k + 1] ^ timing_mask);
        timing_ones  = timing_ones + 4'(!symbol_bit);
      end
    end
  end

  logic signed [6:0] group_pilot_i;
  logic signed [6:0] group_pilot_q;
  logic signed [6:0] group_timing_i;
  logic signed [6:0] group_timing_q;
  logic [3:0]        group_pilot_ones;
  logic [3:0]        group_timing_ones;
  logic [2:0]        group_tag;

  always_ff @(posedge clk) begin
    group_pilot_i     <= pilot_sum_i;
    group_pilot_q     <= pilot_sum_q;
    group_timing_i    <= timing_sum_i;
    group_timing_q    <= timing_sum_q;
    group_pilot_ones  <= pilot_ones;
    group_timing_ones <= timing_ones;
  end

  // ACCUMULATE
  logic signed [8:0] total_pilot_i;
  logic signed [8:0] total_pilot_q;
  logic signed [8:0] total_timing_i;
  logic signed [8:0] total_timing_q;
  logic              total_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_tag   <= '0;
      total_ready <= 1'b0;
    end else if (flush) begin
      group_tag   <= '0;
      total_ready <= 1'b0;
    end else begin
      group_tag   <= tap_tag;
      total_ready <= group_tag[2] && group_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_tag[2]) begin
      total_pilot_i  <= (group_tag[1] ? 9'sd0 : total_pilot_i) + 9'(group_pilot_i) + 9'(group_pilot_ones);
      total_pilot_q  <= (group_tag[1] ? 9'sd0 : total_pilot_q) + 9'(group_pilot_q) + 9'(group_pilot_ones);
      total_timing_i <= (group_tag[1] ? 9'sd0 : total_timing_i) + 9'(group_timing_i) + 9'(group_timing_ones);
      total_timing_q <= (group_tag[1] ? 9'sd0 : total_timing_q) + 9'(group_timing_q) + 9'(group_timing_ones);
    end
  end

  // POINT DATA
  // The point is moved on before the next one can arrive, and it is still held when done is
  // raised four cycles later.
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic               held_clk;
  logic               moved_clk;

  tcr_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (y_valid),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  tcr_clock_gate u_moved_gate (
    .clk     (clk),
    .enable  (group == 3'd1),
    .scan_en (scan_en),
    .gclk    (moved_clk)
  );

  always_ff @(posedge held_clk) begin
    held_i <= y_i;
    held_q <= y_q;
  end

  always_ff @(posedge moved_clk) begin
    point_i <= held_i;
    point_q <= held_q;
  end

  // METRIC
  logic [8:0] magnitude_i;
  logic [8:0] magnitude_q;
  logic [8:0] larger;
  logic [8:0] smaller;

  assign magnitude_i = total_pilot_i[8] ? 9'(-total_pilot_i) : 9'(total_pilot_i);
  assign magnitude_q = total_pilot_q[8] ? 9'(-total_pilot_q) : 9'(total_pilot_q);
  assign larger      = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller     = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;

  logic result_clk;

  tcr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (total_ready),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    metric   <= larger + (smaller >> 1);
    pilot_i  <= total_pilot_i;
    pilot_q  <= total_pilot_q;
    timing_i <= total_timing_i;
    timing_q <= total_timing_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= total_ready && !flush;
    end
  end

endmodule
