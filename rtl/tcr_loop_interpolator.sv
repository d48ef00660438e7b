// Timing NCO and cubic Lagrange interpolator, one point every four cycles at most.
module tcr_loop_interpolator #(
  parameter int DEPTH = 24                     // samples in the history
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic        [11:0] sample_i,
  input  logic        [11:0] sample_q,
  input  logic signed [15:0] rate,             // 2^-24 samples a point
  input  logic               adjust_valid,
  input  logic signed [27:0] adjust,           // 2^-24 samples
  input  logic               hold,             // issue no point
  input  logic               done,             // a point left the correlator
  input  logic               flush,            // drop the points after the judged one
  output logic               point_valid,
  output logic signed [11:0] point_i,          // sample scale
  output logic signed [11:0] point_q
);

  localparam logic signed [29:0] ONE = 30'sh100_0000;

  // SAMPLE INPUT
  // The sample is registered ahead of the history's clock gate. Gated straight from the port,
  // the history could shift a cycle apart from the timing NCO when the port changes at the edge.
  logic        sample_ready;
  logic [21:0] sample_held;                    // LSB dropped

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_held <= {sample_i[11:1], sample_q[11:1]};
    end
  end

  // SAMPLE HISTORY
  // history[0] is the newest sample. A point between history[j] and
  // history[j-1] needs history[j+1] to history[j-2]. Deep enough for the points thrown away at a
  // loop update and the wait for its corrections, plus one entry for a sample that arrives
  // while the taps are read.
  logic [21:0] history [DEPTH];                // I in [21:11], Q in [10:0]
  logic        history_clk;

  tcr_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (sample_ready),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= sample_held;
    for (int k = 1; k < DEPTH; k++) begin
      history[k] <= history[k-1];
    end
  end

  // POINTS AHEAD
  // Points issued but not yet judged. A flush drops them, and the position is wound back by
  // one point for each, one a cycle, so that the first point issued again lies where the
  // first dropped one did.
  logic [2:0] ahead;
  logic [2:0] rewind;
  logic       issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead  <= '0;
      rewind <= '0;
    end else if (flush) begin
      ahead  <= '0;
      rewind <= ahead + 3'(issue) - 3'(done);
    end else begin
      ahead  <= ahead + 3'(issue) - 3'(done);
      rewind <= rewind - 3'(rewind != 3'd0);
    end
  end

  // TIMING NCO
  // position is the time of the next point against the newest sample, in samples. Each new
  // sample moves it back by one and each point issued moves it on by one plus the rate.
  logic signed [29:0] position;
  logic signed [29:0] position_step;
  logic signed [5:0]  position_whole;
  logic        [1:0]  busy;

  assign position_whole = position[29:24];
  assign issue          = !hold && (rewind == 3'd0) && (busy == 2'd0) && (position_whole <= -6'sd2);

  always_comb begin
    if (issue) begin
      position_step = ONE + 30'(rate);
    end else if (rewind != 3'd0) begin
      position_step = -(ONE + 30'(rate));
    end else begin
      position_step = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      busy     <= '0;
    end else begin
      position <= position - (sample_ready ? ONE : 30'sd0) + position_step + (adjust_valid ? 30'(adjust) : 30'sd0);
      if (flush) begin
        busy <= '0;
      end else begin
        busy <= issue ? 2'd3 : busy - 2'(busy != 2'd0);
      end
    end
  end

  // TAP FETCH
  // One tap a cycle, oldest first. The read index follows the history when a sample arrives.
  logic [4:0] stage;                           // fetch a, b, c, d, last product
  logic [4:0] read_index;
  logic [5:0] mu;
  logic       issue_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '0;
      read_index <= '0;
    end else begin
      stage <= flush ? 5'd0 : {stage[3:0], issue};
      if (issue) begin
        read_index <= 5'(-position_whole + 6'sd1) + 5'(sample_ready);
      end else begin
        read_index <= read_index - 5'd1 + 5'(sample_ready);
      end
    end
  end

  tcr_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    mu <= position[23:18];
  end

  // WEIGHTS
  // Lagrange weights times 128 at mu + 1/128, so that the c and d weights are the b and a
  // weights at the mirrored index. Each set of four sums to exactly 128.
  logic [6:0]        weight_index;
  logic signed [7:0] weight;

  assign weight_index = {stage[1] | stage[2], (stage[2] | stage[3]) ? ~mu : mu};

  always_comb begin
    case (weight_index)
      7'd0: weight = 8'sd0;
      7'd1: weight = -8'sd1;
      7'd2: weight = -8'sd2;
      7'd3: weight = -8'sd2;
      7'd4: weight = -8'sd3;
      7'd5: weight = -8'sd3;
      7'd6: weight = -8'sd4;
      7'd7: weight = -8'sd4;
      7'd8: weight = -8'sd5;
      7'd9: weight = -8'sd5;
      7'd10: weight = -8'sd5;
      7'd11: weight = -8'sd6;
      7'd12: weight = -8'sd6;
      7'd13: weight = -8'sd6;
      7'd14: weight = -8'sd7;
      7'd15: weight = -8'sd7;
      7'd16: weight = -8'sd7;
      7'd17: weight = -8'sd7;
      7'd18: weight = -8'sd8;
      7'd19: weight = -8'sd8;
      7'd20: weight = -8'sd8;
      7'd21: weight = -8'sd8;
      7'd22: weight = -8'sd8;
      7'd23: weight = -8'sd8;
      7'd24: weight = -8'sd8;
      7'd25: weight = -8'sd8;
      7'd26: weight = -8'sd8;
      7'd27: weight = -8'sd8;
      7'd28: weight = -8'sd8;
      7'd29: weight = -8'sd8;
      7'd30: weight = -8'sd8;
      7'd31: weight = -8'sd8;
      7'd32: weight = -8'sd8;
      7'd33: weight = -8'sd8;
      7'd34: weight = -8'sd8;
      7'd35: weight = -8'sd8;
      7'd36: weight = -8'sd7;
      7'd37: weight = -8'sd7;
      7'd38: weight = -8'sd7;
      7'd39: weight = -8'sd7;
      7'd40: weight = -8'sd7;
      7'd41: weight = -8'sd7;
      7'd42: weight = -8'sd6;
      7'd43: weight = -8'sd6;
      7'd44: weight = -8'sd6;
      7'd45: weight = -8'sd6;
      7'd46: weight = -8'sd5;
      7'd47: weight = -8'sd5;
      7'd48: weight = -8'sd5;
      7'd49: weight = -8'sd5;
      7'd50: weight = -8'sd4;
      7'd51: weight = -8'sd4;
      7'd52: weight = -8'sd4;
      7'd53: weight = -8'sd3;
      7'd54: weight = -8'sd3;
      7'd55: weight = -8'sd3;
      7'd56: weight = -8'sd2;
      7'd57: weight = -8'sd2;
      7'd58: weight = -8'sd2;
      7'd59: weight = -8'sd1;
      7'd60: weight = -8'sd1;
      7'd61: weight = -8'sd1;
      7'd62: weight = 8'sd0;
      7'd63: weight = 8'sd0;
      7'd64: weight = 8'sd127;
      7'd65: weight = 8'sd126;
      7'd66: weight = 8'sd126;
      7'd67: weight = 8'sd124;
      7'd68: weight = 8'sd123;
      7'd69: weight = 8'sd122;
      7'd70: weight = 8'sd120;
      7'd71: weight = 8'sd118;
      7'd72: weight = 8'sd118;
      7'd73: weight = 8'sd116;
      7'd74: weight = 8'sd114;
      7'd75: weight = 8'sd113;
      7'd76: weight = 8'sd111;
      7'd77: weight = 8'sd109;
      7'd78: weight = 8'sd108;
      7'd79: weight = 8'sd106;
      7'd80: weight = 8'sd104;
      7'd81: weight = 8'sd102;
      7'd82: weight = 8'sd101;
      7'd83: weight = 8'sd99;
      7'd84: weight = 8'sd97;
      7'd85: weight = 8'sd94;
      7'd86: weight = 8'sd93;
      7'd87: weight = 8'sd91;
      7'd88: weight = 8'sd88;
      7'd89: weight = 8'sd86;
      7'd90: weight = 8'sd84;
      7'd91: weight = 8'sd81;
      7'd92: weight = 8'sd80;
      7'd93: weight = 8'sd78;
      7'd94: weight = 8'sd75;
      7'd95: weight = 8'sd73;
      7'd96: weight = 8'sd71;
      7'd97: weight = 8'sd69;
      7'd98: weight = 8'sd66;
      7'd99: weight = 8'sd64;
      7'd100: weight = 8'sd62;
      7'd101: weight = 8'sd59;
      7'd102: weight = 8'sd57;
      7'd103: weight = 8'sd55;
      7'd104: weight = 8'sd52;
      7'd105: weight = 8'sd50;
      7'd106: weight = 8'sd48;
      7'd107: weight = 8'sd45;
      7'd108: weight = 8'sd43;
      7'd109: weight = 8'sd41;
      7'd110: weight = 8'sd38;
      7'd111: weight = 8'sd36;
      7'd112: weight = 8'sd34;
      7'd113: weight = 8'sd32;
      7'd114: weight = 8'sd29;
      7'd115: weight = 8'sd27;
      7'd116: weight = 8'sd25;
      7'd117: weight = 8'sd22;
      7'd118: weight = 8'sd20;
      7'd119: weight = 8'sd18;
      7'd120: weight = 8'sd16;
      7'd121: weight = 8'sd14;
      7'd122: weight = 8'sd11;
      7'd123: weight = 8'sd9;
      7'd124: weight = 8'sd7;
      7'd125: weight = 8'sd5;
      7'd126: weight = 8'sd3;
      7'd127: weight = 8'sd1;
    endcase
  end

  logic        [21:0] tap;
  logic signed [7:0]  tap_weight;
  logic               product_first;
  logic               product_valid;

  always_ff @(posedge clk) begin
    tap           <= history[read_index];
    tap_weight    <= weight;
    product_first <= stage[0];
  end

  // SUMS
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  assign product_valid = |stage[4:1];

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= (product_first ? 19'sd0 : sum_i) + booth_product(tap[21:11], tap_weight);
      sum_q <= (product_first ? 19'sd0 : sum_q) + booth_product(tap[10:0], tap_weight);
    end
  end

  // Radix-4 Booth form, written out because it maps to fewer cells than the generic multiplier.
  function automatic logic signed [18:0] booth_product(input logic signed [10:0] value, input logic signed [7:0] factor);
    logic [2:0]         digit;
    logic signed [11:0] multiple;
    logic signed [18:0] term;
    logic signed [18:0] total;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      digit = {factor[2 * k + 1], factor[2 * k], (k == 0) ? 1'b0 : factor[2 * k - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 12'(value);
        3'b011, 3'b100:                 multiple = 12'(value) <<< 1;
        default:                        multiple = '0;
      endcase
      term  = digit[2] ? ~19'(multiple) : 19'(multiple);
      total = total + (term <<< (2 * k)) + (19'(digit[2]) <<< (2 * k));
    end
    return total;
  endfunction

  // OUTPUT
  // The sum is 64 times the point in sample LSBs. Overshoot past the sample range is clipped.
  function automatic logic signed [11:0] scale_output(input logic signed [18:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((value + 19'sd32) >>> 6);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -13'sd2047) begin
      return -12'sd2047;
    end
    return 12'(rounded);
  endfunction

  logic output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_load <= 1'b0;
      point_valid <= 1'b0;
    end else if (flush) begin
      output_load <= 1'b0;
      point_valid <= 1'b0;
    end else begin
      output_load <= stage[4];
      point_valid <= output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      point_i <= scale_output(sum_i);
      point_q <= scale_output(sum_q);
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      assert (position_whole >= -6'(DEPTH - 3)) else $error("interpolator lags the samples by more than the history");
    end
    if (rst_n && rewind != 3'd0) begin
      assert (!adjust_valid) else $error("timing correction during the rewind");
    end
  end

endmodule
