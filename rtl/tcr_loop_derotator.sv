// Carrier NCO and point derotator, one shared multiplier over four cycles a point.
module tcr_loop_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               point_valid,
  input  logic signed [11:0] point_i,          // sample scale
  input  logic signed [11:0] point_q,
  input  logic signed [15:0] frequency,        // 2^-24 cycles a sample, taken once a point
  input  logic               adjust_valid,
  input  logic signed [23:0] adjust,           // 2^-24 cycles
  input  logic               done,             // a point left the correlator
  input  logic               flush,            // drop the points after the judged one
  output logic               y_valid,
  output logic signed [15:0] y_i,              // 16 times the sample scale
  output logic signed [15:0] y_q
);

  // POINTS AHEAD
  // Points that entered here but have not been judged. A flush drops them, and the NCO is
  // wound back by one step for each, one a cycle, so the first point issued again gets the
  // phase it would have had.
  logic [2:0] ahead;
  logic [2:0] rewind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead  <= '0;
      rewind <= '0;
    end else if (flush) begin
      ahead  <= '0;
      rewind <= ahead + 3'(point_valid) - 3'(done);
    end else begin
      ahead  <= ahead + 3'(point_valid) - 3'(done);
      rewind <= rewind - 3'(rewind != 3'd0);
    end
  end

  // CARRIER NCO
  logic [23:0] phase;
  logic [23:0] phase_step;
  logic [23:0] phase_adjust;

  always_comb begin
    if (point_valid) begin
      phase_step = 24'(frequency);
    end else if (rewind != 3'd0) begin
      phase_step = -24'(frequency);
    end else begin
      phase_step = '0;
    end
  end

  assign phase_adjust = adjust_valid ? adjust : 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + phase_step + phase_adjust;
    end
  end

  // POINT AND STEP
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic        [7:0]  angle;
  logic        [2:0]  step;

  always_ff @(posedge clk) begin
    if (point_valid) begin
      held_i <= point_i;
      held_q <= point_q;
      angle  <= phase[23:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (flush) begin
      step <= '0;
    end else if (point_valid) begin
      step <= 3'd1;
    end else if (step == 3'd4) begin
      step <= '0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  // SINE TABLE
  // Steps 1 and 3 take the cosine, steps 2 and 4 the sine. The table holds a quarter wave
  // sampled at half-step offsets, so no entry is zero and the sign comes from the quadrant.
  logic [7:0] table_angle;
  logic [5:0] table_index;
  logic [7:0] magnitude;

  assign table_angle = step[0] ? angle + 8'd64 : angle;
  assign table_index = table_angle[6] ? ~table_angle[5:0] : table_angle[5:0];

  always_comb begin
    case (table_index)
      6'd0: magnitude = 8'd2;
      6'd1: magnitude = 8'd5;
      6'd2: magnitude = 8'd8;
      6'd3: magnitude = 8'd11;
      6'd4: magnitude = 8'd14;
      6'd5: magnitude = 8'd17;
      6'd6: magnitude = 8'd20;
      6'd7: magnitude = 8'd23;
      6'd8: magnitude = 8'd27;
      6'd9: magnitude = 8'd30;
      6'd10: magnitude = 8'd33;
      6'd11: magnitude = 8'd36;
      6'd12: magnitude = 8'd39;
      6'd13: magnitude = 8'd42;
      6'd14: magnitude = 8'd45;
      6'd15: magnitude = 8'd48;
      6'd16: magnitude = 8'd50;
      6'd17: magnitude = 8'd53;
      6'd18: magnitude = 8'd56;
      6'd19: magnitude = 8'd59;
      6'd20: magnitude = 8'd62;
      6'd21: magnitude = 8'd64;
      6'd22: magnitude = 8'd67;
      6'd23: magnitude = 8'd70;
      6'd24: magnitude = 8'd72;
      6'd25: magnitude = 8'd75;
      6'd26: magnitude = 8'd78;
      6'd27: magnitude = 8'd80;
      6'd28: magnitude = 8'd82;
      6'd29: magnitude = 8'd85;
      6'd30: magnitude = 8'd87;
      6'd31: magnitude = 8'd89;
      6'd32: magnitude = 8'd92;
      6'd33: magnitude = 8'd94;
      6'd34: magnitude = 8'd96;
      6'd35: magnitude = 8'd98;
      6'd36: magnitude = 8'd100;
      6'd37: magnitude = 8'd102;
      6'd38: magnitude = 8'd104;
      6'd39: magnitude = 8'd106;
      6'd40: magnitude = 8'd107;
      6'd41: magnitude = 8'd109;
      6'd42: magnitude = 8'd111;
      6'd43: magnitude = 8'd112;
      6'd44: magnitude = 8'd114;
      6'd45: magnitude = 8'd115;
      6'd46: magnitude = 8'd116;
      6'd47: magnitude = 8'd118;
      6'd48: magnitude = 8'd119;
      6'd49: magnitude = 8'd120;
      6'd50: magnitude = 8'd121;
      6'd51: magnitude = 8'd122;
      6'd52: magnitude = 8'd123;
      6'd53: magnitude = 8'd124;
      6'd54: magnitude = 8'd125;
      6'd55: magnitude = 8'd125;
      6'd56: magnitude = 8'd126;
      6'd57: magnitude = 8'd126;
      6'd58: magnitude = 8'd127;
      6'd59: magnitude = 8'd127;
      6'd60: magnitude = 8'd128;
      6'd61: magnitude = 8'd128;
      6'd62: magnitude = 8'd128;
      6'd63: magnitude = 8'd128;
    endcase
  end

  // MULTIPLY
  // y_i = I cos + Q sin and y_q = Q cos - I sin. The sign of the sine or cosine is applied to the
  // Booth digits, and each product carries half of the rounding constant.
  logic signed [11:0] operand;
  logic signed [11:0] operand_q;
  logic        [7:0]  magnitude_q;
  logic               negate_q;
  logic        [2:0]  step_q;
  logic signed [19:0] product;
  logic        [2:0]  product_step;

  assign operand = (step == 3'd1 || step == 3'd4) ? held_i : held_q;

  always_ff @(posedge clk) begin
    operand_q      <= operand;
    magnitude_q    <= magnitude;
    negate_q       <= table_angle[7] ^ (step == 3'd4);
    product        <= booth_product(operand_q, magnitude_q, negate_q);
  end

  // Radix-4 Booth form, written out because it maps to fewer cells than the generic multiplier.
  function automatic logic signed [19:0] booth_product(input logic signed [11:0] value, input logic [7:0] factor,
                                                       input logic negate);
    logic        [9:0]  extended;
    logic        [2:0]  digit;
    logic signed [12:0] multiple;
    logic signed [19:0] term;
    logic signed [19:0] total;
    logic               negative;
    extended = {2'b00, factor};
    total    = 20'sd2;
    for (int k = 0; k < 5; k++) begin
      digit = {extended[2 * k + 1], extended[2 * k], (k == 0) ? 1'b0 : extended[2 * k - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 13'(value);
        3'b011, 3'b100:                 multiple = 13'(value) <<< 1;
        default:                        multiple = '0;
      endcase
      negative = digit[2] ^ negate;
      term     = negative ? ~20'(multiple) : 20'(multiple);
      total    = total + (term <<< (2 * k)) + (20'(negative) <<< (2 * k));
    end
    return total;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q       <= '0;
      product_step <= '0;
    end else if (flush) begin
      step_q       <= '0;
      product_step <= '0;
    end else begin
      step_q       <= step;
      product_step <= step_q;
    end
  end

  // ACCUMULATE, ROUND AND LIMIT
  // The sum is 128 times the turned point, so an eighth of it is the output scale.
  function automatic logic signed [15:0] scale_output(input logic signed [20:0] value);
    logic signed [17:0] scaled;
    scaled = 18'(value >>> 3);
    if (scaled > 18'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -18'sd32767) begin
      return -16'sh7fff;
    end
    return 16'(scaled);
  endfunction

  logic signed [19:0] partial;
  logic signed [20:0] sum;

  assign sum = 21'(partial) + 21'(product);

  always_ff @(posedge clk) begin
    if (product_step == 3'd1 || product_step == 3'd3) begin
      partial <= product;
    end
    if (product_step == 3'd2) begin
      y_i <= scale_output(sum);
    end
    if (product_step == 3'd4) begin
      y_q <= scale_output(sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= (product_step == 3'd4) && !flush;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && point_valid) begin
      assert (step == 3'd0 || step == 3'd4) else $error("points closer than four cycles");
    end
    if (rst_n && rewind != 3'd0) begin
      assert (!adjust_valid && !point_valid) else $error("carrier correction during the rewind");
    end
  end

endmodule
