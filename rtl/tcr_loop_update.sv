// Pilot phase and timing errors and the two PI loop filters, computed serially once a pilot block.
module tcr_loop_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               first,            // first detection: full correction, no frequency step
  input  logic               second,           // second detection: full carrier phase, frequency gain 1/4
  input  logic signed [8:0]  pilot_i,
  input  logic signed [8:0]  pilot_q,
  input  logic signed [8:0]  timing_i,
  input  logic signed [8:0]  timing_q,
  input  logic        [15:0] loop_setting,
  input  logic        [1:0]  code,
  input  logic               clear,            // drop any update and zero both frequency terms
  input  logic               missed,           // pilot missed at its expected position
  output logic               busy,
  output logic               carrier_adjust_valid,
  output logic signed [23:0] carrier_adjust,   // 2^-24 cycles
  output logic signed [15:0] carrier_frequency,// 2^-24 cycles a sample
  output logic               timing_adjust_valid,
  output logic signed [27:0] timing_adjust,    // 2^-24 samples
  output logic signed [15:0] timing_rate       // 2^-24 samples a point
);

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    TURN,
    DIVIDE,
    SHIFT,
    APPLY,
    FOLD
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [1:0]  job;
  logic        first_held;
  logic        second_held;
  logic [15:0] gains;
  logic [3:0]  block_shift;                    // log2 of twice the codeword length
  logic [16:0] block_cycle;                    // one cycle a pilot block, 2^-24 cycles a sample

  // CORDIC ANGLES
  // atan(2^-k) in 2^-16 cycles
  function automatic logic [15:0] angle_step(input logic [3:0] k);
    case (k)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      default: return 16'd20;
    endcase
  endfunction

  // VECTORING
  // The pilot correlation is turned onto the positive real axis first. The timing correlation
  // then takes the same ten turns on the same datapath, so that x ends as Re(T conj(C)) / |C|
  // with the same CORDIC gain as x_pilot.
  logic signed [12:0] x;
  logic signed [12:0] y;
  logic signed [12:0] x_pilot;
  logic signed [8:0]  held_timing_i;
  logic signed [8:0]  held_timing_q;
  logic               flip;
  logic               timing_pass;
  logic        [9:0]  turns;                   // turn directions of the pilot pass
  logic        [15:0] angle;
  logic               turn_down;

  assign turn_down = timing_pass ? turns[count] : !y[12];

  // DIVISION
  // |x| / x_pilot to ten fraction bits, limited to just under one symbol.
  logic        [12:0] remainder;
  logic        [12:0] numerator;
  logic        [9:0]  quotient;
  logic        [9:0]  limited;
  logic               negative;
  logic               saturated;
  logic signed [10:0] timing_error;            // 2^-10 symbols, late sampling negative

  assign numerator    = x[12] ? 13'(-x) : 13'(x);
  assign limited      = saturated ? 10'h3ff : quotient;
  assign timing_error = negative ? -11'(limited) : 11'(limited);

  // SHIFTER
  logic signed [27:0] shifter;
  logic signed [27:0] job_value;
  logic        [4:0]  job_shift;
  logic               job_skip;
  logic signed [28:0] term_sum;

  always_comb begin
    case (job)
      2'd0: begin
        job_value = 28'($signed(angle)) <<< 8;
        job_shift = (first_held || second_held) ? 5'd0 : 5'(gains[3:0]);
        job_skip  = 1'b0;
      end
      2'd1: begin
        job_value = 28'(timing_error) <<< 15;
        job_shift = first_held ? 5'd0 : 5'(gains[11:8]);
        job_skip  = 1'b0;
      end
      2'd2: begin
        job_value = 28'($signed(angle)) <<< 8;
        job_shift = (second_held ? 5'd2 : 5'(gains[7:4])) + 5'(block_shift);
        job_skip  = first_held;
      end
      default: begin
        job_value = 28'(timing_error) <<< 15;
        job_shift = 5'(gains[15:12]) + 5'(block_shift);
        job_skip  = first_held;
      end
    endcase
  end

  assign term_sum = 29'(job[0] ? timing_rate : carrier_frequency) + 29'(shifter);

  // HALF-CYCLE STEP
  // Phase errors beyond a quarter cycle and of opposite signs at two register-gain updates in a
  // row mean that the frequency is about half a cycle a block from the carrier, where the errors
  // alternate near 180 degrees and give the loop no direction. The frequency is then moved by
  // half a cycle a block towards zero, and two more such updates are needed for another step.
  logic error_held;                            // last update's error usable for the step
  logic error_wide;
  logic error_negative;
  logic wide;
  logic half_step;

  assign wide      = angle[15] != angle[14];
  assign half_step = error_held && error_wide && wide && (error_negative != angle[15]);

  // FREQUENCY FOLD
  // The pilot phase cannot tell frequencies a whole cycle a block apart, so the carrier
  // frequency is kept within half a cycle a block of zero. Without the fold, a phase step
  // near 180 degrees could leave the loop locked one cycle a block off the carrier.
  logic signed [18:0] fold_term;
  logic signed [18:0] fold_sum;
  logic signed [18:0] fold_cycle;
  logic signed [18:0] fold_half;
  logic signed [18:0] fold_above;
  logic signed [18:0] fold_below;
  logic signed [15:0] folded;

  assign fold_term  = 19'(shifter);
  assign fold_cycle = $signed({2'b00, block_cycle});
  assign fold_half  = $signed({3'b000, block_cycle[16:1]});

  always_comb begin
    if (!half_step) begin
      fold_sum = fold_term;
    end else if (fold_term[18]) begin
      fold_sum = fold_term + fold_half;
    end else begin
      fold_sum = fold_term - fold_half;
    end
  end
  assign fold_above = fold_sum - fold_cycle;
  assign fold_below = fold_sum + fold_cycle;

  always_comb begin
    if (fold_sum > fold_half) begin
      folded = 16'(fold_above);
    end else if (fold_sum < -fold_half) begin
      folded = 16'(fold_below);
    end else begin
      folded = 16'(fold_sum);
    end
  end

  function automatic logic signed [15:0] limit(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sd32767;
    end else if (value < -29'sd32767) begin
      return -16'sd32767;
    end
    return 16'(value);
  endfunction

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= IDLE;
      count                <= '0;
      job                  <= '0;
      first_held           <= 1'b0;
      second_held          <= 1'b0;
      error_held           <= 1'b0;
      error_wide           <= 1'b0;
      error_negative       <= 1'b0;
      gains                <= '0;
      block_shift          <= '0;
      carrier_frequency    <= '0;
      timing_rate          <= '0;
      carrier_adjust_valid <= 1'b0;
      timing_adjust_valid  <= 1'b0;
    end else if (clear) begin
      state                <= IDLE;
      error_held           <= 1'b0;
      carrier_frequency    <= '0;
      timing_rate          <= '0;
      carrier_adjust_valid <= 1'b0;
      timing_adjust_valid  <= 1'b0;
    end else begin
      carrier_adjust_valid <= 1'b0;
      timing_adjust_valid  <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= ROTATE;
            count       <= '0;
            first_held  <= first;
            second_held <= second;
            gains       <= loop_setting;
            if (first) begin
              error_held <= 1'b0;
            end
            block_shift <= (code == 2'd0) ? 4'd8 : (code == 2'd1) ? 4'd9 : 4'd10;
            block_cycle <= (code == 2'd0) ? 17'd52429 : (code == 2'd1) ? 17'd29127 : 17'd15420;
          end
        end
        ROTATE: begin
          count <= count + 4'd1;
          if (count == 4'd9) begin
            state <= timing_pass ? DIVIDE : TURN;
            count <= '0;
          end
        end
        TURN: begin
          state <= ROTATE;
        end
        DIVIDE: begin
          count <= count + 4'd1;
          if (count == 4'd10) begin
            state <= SHIFT;
            job   <= '0;
            count <= '0;
          end
        end
        SHIFT: begin
          if (job_skip) begin
            job   <= job + 2'd1;
            state <= (job == 2'd3) ? IDLE : SHIFT;
          end else begin
            state <= APPLY;
          end
        end
        APPLY: begin
          case (job)
            2'd0:    carrier_adjust_valid <= 1'b1;
            2'd1:    timing_adjust_valid  <= 1'b1;
            2'd3:    timing_rate          <= limit(term_sum);
            default: begin
            end
          endcase
          job   <= job + 2'd1;
          state <= (job == 2'd2) ? FOLD : (job == 2'd3) ? IDLE : SHIFT;
        end
        FOLD: begin
          carrier_frequency <= folded;
          error_held        <= !second_held && !half_step;
          error_wide        <= wide;
          error_negative    <= angle[15];
          state             <= SHIFT;
        end
        default: state <= IDLE;
      endcase
      if (missed) begin
        error_held <= 1'b0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        flip          <= pilot_i[8];
        timing_pass   <= 1'b0;
        held_timing_i <= timing_i;
        held_timing_q <= timing_q;
        if (pilot_i[8]) begin
          x     <= -(13'(pilot_i) <<< 1);
          y     <= -(13'(pilot_q) <<< 1);
          angle <= 16'h8000;
        end else begin
          x     <= 13'(pilot_i) <<< 1;
          y     <= 13'(pilot_q) <<< 1;
          angle <= 16'h0000;
        end
      end
      ROTATE: begin
        if (!timing_pass) begin
          turns[count] <= turn_down;
          angle        <= turn_down ? angle + angle_step(count) : angle - angle_step(count);
        end
        if (turn_down) begin
          x <= x + (y >>> count);
          y <= y - (x >>> count);
        end else begin
          x <= x - (y >>> count);
          y <= y + (x >>> count);
        end
      end
      TURN: begin
        x_pilot     <= x;
        timing_pass <= 1'b1;
        if (flip) begin
          x <= -(13'(held_timing_i) <<< 1);
          y <= -(13'(held_timing_q) <<< 1);
        end else begin
          x <= 13'(held_timing_i) <<< 1;
          y <= 13'(held_timing_q) <<< 1;
        end
      end
      DIVIDE: begin
        if (count == 4'd0) begin
          negative  <= x[12];
          saturated <= numerator >= 13'(x_pilot);
          remainder <= numerator;
          quotient  <= '0;
        end else begin
          if ((remainder <<< 1) >= 13'(x_pilot)) begin
            remainder <= (remainder <<< 1) - 13'(x_pilot);
            quotient  <= {quotient[8:0], 1'b1};
          end else begin
            remainder <= remainder <<< 1;
            quotient  <= {quotient[8:0], 1'b0};
          end
        end
      end
      SHIFT: begin
        shifter <= job_value >>> job_shift;
      end
      APPLY: begin
        if (job == 2'd2) begin
          shifter <= 28'(term_sum);
        end
      end
      default: begin
      end
    endcase
  end

  assign busy           = (state != IDLE);
  assign carrier_adjust = 24'(shifter);
  assign timing_adjust  = shifter;

endmodule
