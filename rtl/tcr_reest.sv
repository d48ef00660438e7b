// Data-aided carrier phase re-estimation and re-derotation of the buffered codeword.
module tcr_reest #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [1:0]         code,
  output logic               done,
  output logic               phase_valid,
  output logic [15:0]        phase,

  // posterior reads on the decoder host port
  output logic               host_read,
  output logic [7:0]         host_addr,
  input  logic [127:0]       host_rdata,

  // symbol reads on the decoding buffer
  output logic               read0_en,
  output logic [8:0]         read0_addr,
  output logic               read1_en,
  output logic [8:0]         read1_addr,
  input  logic [31:0]        read0_data,
  input  logic [31:0]        read1_data,

  // re-derotated symbols to the LLR scaling
  output logic [1:0]         llr_valid,
  output logic signed [15:0] llr_x,
  output logic [10:0]        llr_tag
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    SETTLE,
    VECTOR_START,
    VECTOR,
    ROTATE_START,
    ROTATE,
    DEROTATE
  } state_t;

  localparam logic signed [31:0] ROTATION_START = 32'sd9949;
  localparam logic signed [35:0] ROUNDING       = 36'sd8192;

  state_t               state;
  logic [8:0]           count;
  logic [8:0]           last_count;
  logic                 count_last;
  logic                 derotating;      // multipliers take the rotation, not the posteriors
  logic [2:0]           flight;          // symbol reads on their way out of the buffer
  logic [3:0]           stage_valid;
  logic [8:0]           data_count;
  logic                 datapath_clock;
  logic [7:0]           issue_address;
  logic [3:0]           issue_position;
  logic [4:0]           host_word;       // host_addr without its zero high bits
  logic [7:0]           llr_pair;        // llr_tag without its zero high bits

  logic signed [6:0]    soft0;           // clamped posteriors
  logic signed [6:0]    soft1;
  logic signed [15:0]   operand_a [4];
  logic signed [6:0]    operand_b [6];
  logic signed [21:0]   product [6];
  logic signed [22:0]   pair_sum [3];
  logic signed [35:0]   total;
  logic signed [35:0]   total_next;

  logic signed [31:0]   x_value;
  logic signed [31:0]   y_value;
  logic signed [15:0]   z_value;
  logic [3:0]           shift;
  logic                 turn;            // add the Y term to X in this CORDIC step
  logic signed [31:0]   x_shifted;
  logic signed [31:0]   y_shifted;
  logic signed [31:0]   x_base;
  logic signed [31:0]   y_base;
  logic signed [31:0]   x_addend;
  logic signed [31:0]   y_addend;
  logic                 x_invert;
  logic                 y_invert;
  logic signed [31:0]   x_sum;
  logic signed [31:0]   y_sum;
  logic [15:0]          angle;
  logic signed [15:0]   z_sum;
  logic                 accumulate;
  logic                 cordic_step;

  // CONTROL
  always_comb begin
    case (code)
      tcr_pkg::CODE_128: last_count = (state == DEROTATE) ? 9'd127 : 9'd63;
      tcr_pkg::CODE_256: last_count = (state == DEROTATE) ? 9'd255 : 9'd127;
      default:           last_count = (state == DEROTATE) ? 9'd511 : 9'd255;
    endcase
  end

  assign count_last = (count == last_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      derotating  <= 1'b0;
      done        <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      done        <= 1'b0;
      phase_valid <= 1'b0;
      count       <= count + 9'd1;
      case (state)
        IDLE: begin
          count      <= '0;
          derotating <= 1'b0;
          if (start) begin
            state <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (count_last) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          count <= '0;
          if (~|{read0_en, flight, stage_valid, llr_valid}) begin
            state <= derotating ? IDLE : VECTOR_START;
            done  <= derotating;
          end
        end
        VECTOR_START: begin
          count <= '0;
          state <= VECTOR;
        end
        VECTOR: begin
          if (count[3:0] == 4'd15) begin
            state       <= ROTATE_START;
            phase_valid <= 1'b1;
          end
        end
        ROTATE_START: begin
          count <= '0;
          state <= ROTATE;
        end
        ROTATE: begin
          if (count[3:0] == 4'd15) begin
            state      <= DEROTATE;
            count      <= '0;
            derotating <= 1'b1;
          end
        end
        DEROTATE: begin
          if (count_last) begin
            state <= SETTLE;
          end
        end
      endcase
    end
  end

  tcr_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | (state != IDLE)),
    .scan_en (scan_en),
    .gclk    (datapath_clock)
  );

  // READ REQUESTS
  // Correlation reads a symbol pair and its posterior word every cycle, and the posterior word is
  // read again for each of its eight pairs so that no copy of it is kept here.
  always_comb begin
    if (state == DEROTATE) begin
      issue_address  = 8'(count[8:4]);
      issue_position = count[3:0];
    end else begin
      issue_address  = 8'(count[7:3]);
      issue_position = {count[2:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_en  <= 1'b0;
      read1_en  <= 1'b0;
      host_read <= 1'b0;
      flight    <= '0;
    end else begin
      read0_en  <= (state == CORRELATE) | (state == DEROTATE);
      read1_en  <= (state == CORRELATE);
      host_read <= (state == CORRELATE);
      flight    <= {flight[1:0], read0_en};
    end
  end

  always_ff @(posedge datapath_clock) begin
    read0_addr <= tcr_pkg::pb_index(code, LANES, issue_address, issue_position);
    read1_addr <= tcr_pkg::pb_index(code, LANES, issue_address, issue_position | 4'd1);
    host_word  <= issue_address[4:0];
  end

  assign host_addr = 8'(host_word);

  // ARRIVING DATA
  // data_count numbers the arriving pairs in correlation and the leaving symbols in re-derotation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      data_count  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], flight[2]};
      if (state == IDLE || state == ROTATE) begin
        data_count <= '0;
      end else if (derotating ? stage_valid[3] : flight[2]) begin
        data_count <= data_count + 9'd1;
      end
    end
  end

  assign soft0 = clamp_posterior(host_rdata[16 * data_count[2:0] +: 8]);
  assign soft1 = clamp_posterior(host_rdata[16 * data_count[2:0] + 8 +: 8]);

  function automatic logic signed [6:0] clamp_posterior(input logic signed [7:0] posterior);
    if (posterior > 8'sd31) begin
      return 7'sd31;
    end
    if (posterior < -8'sd31) begin
      return -7'sd31;
    end
    return posterior[6:0];
  endfunction

  // MULTIPLIER OPERANDS
  // The six multipliers form x I and x Q of two symbols in correlation, and I c and Q s of one
  // symbol in re-derotation, with c and s cut into 6-bit pieces. Products i and i + 3 are added
  // in both cases. Operands are selected ahead of their registers to keep the mode select out of
  // the multiplier paths, and products 2 and 5 go unused in correlation.
  always_ff @(posedge datapath_clock) begin
    if (derotating) begin
      operand_a[0] <= read0_data[31:16];
      operand_a[1] <= read0_data[31:16];
      operand_a[2] <= read0_data[15:0];
      operand_a[3] <= read0_data[15:0];
      operand_b[0] <= {1'b0, x_value[5:0]};
      operand_b[1] <= {1'b0, x_value[11:6]};
      operand_b[3] <= {1'b0, y_value[5:0]};
      operand_b[4] <= {1'b0, y_value[11:6]};
    end else begin
      operand_a[0] <= read0_data[31:16];
      operand_a[1] <= read0_data[15:0];
      operand_a[2] <= read1_data[31:16];
      operand_a[3] <= read1_data[15:0];
      operand_b[0] <= soft0;
      operand_b[1] <= soft0;
      operand_b[3] <= soft1;
      operand_b[4] <= soft1;
    end
    operand_b[2] <= {x_value[17], x_value[17:12]};
    operand_b[5] <= {y_value[17], y_value[17:12]};
  end

  // PRODUCTS AND SUMS
  always_ff @(posedge datapath_clock) begin
    product[0] <= operand_a[0] * operand_b[0];
    product[1] <= operand_a[1] * operand_b[1];
    product[2] <= operand_a[0] * operand_b[2];
    product[3] <= operand_a[2] * operand_b[3];
    product[4] <= operand_a[3] * operand_b[4];
    product[5] <= operand_a[2] * operand_b[5];
    for (int i = 0; i < 3; i++) begin
      pair_sum[i] <= 23'(product[i]) + 23'(product[i + 3]);
    end
    total <= total_next;
  end

  assign total_next = (36'(pair_sum[2]) <<< 12) + (36'(pair_sum[1]) <<< 6) + 36'(pair_sum[0]) + ROUNDING;

  // RE-DEROTATED OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= '0;
    end else begin
      llr_valid <= {2{derotating & stage_valid[3]}} & {data_count[0], ~data_count[0]};
    end
  end

  always_ff @(posedge datapath_clock) begin
    llr_x    <= saturate(total);
    llr_pair <= data_count[8:1];
  end

  assign llr_tag = 11'(llr_pair);

  function automatic logic signed [15:0] saturate(input logic signed [35:0] value);
    logic signed [21:0] shifted;
    shifted = value[35:14];
    if (shifted > 22'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -22'sd32768) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

  // ACCUMULATORS AND CORDIC
  // X and Y accumulate Cr and Ci, then carry both CORDICs, and finally hold c and s for the
  // re-derotation. One adder each serves every step: the start of the vectoring CORDIC adds
  // the scaled sums to zero, negated when X is negative.
  assign accumulate  = ~derotating & stage_valid[2];
  assign cordic_step = (state == VECTOR) | (state == ROTATE);
  assign shift       = count[3:0];
  assign turn        = (state == VECTOR) ? ~y_value[31] : z_value[15];
  assign x_shifted   = x_value >>> shift;
  assign y_shifted   = y_value >>> shift;

  always_comb begin
    x_base   = x_value;
    y_base   = y_value;
    x_addend = 32'(pair_sum[0]);
    y_addend = 32'(pair_sum[1]);
    x_invert = 1'b0;
    y_invert = 1'b0;
    if (state == VECTOR_START) begin
      x_base   = '0;
      y_base   = '0;
      x_addend = x_value >>> 6;
      y_addend = y_value >>> 6;
      x_invert = x_value[31];
      y_invert = x_value[31];
    end else if (cordic_step) begin
      x_addend = y_shifted;
      y_addend = x_shifted;
      x_invert = ~turn;
      y_invert = turn;
    end
  end

  assign x_sum = x_base + (x_addend ^ {32{x_invert}}) + {31'd0, x_invert};
  assign y_sum = y_base + (y_addend ^ {32{y_invert}}) + {31'd0, y_invert};

  always_comb begin
    case (shift)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  assign z_sum = z_value + (angle ^ {16{~turn}}) + {15'd0, ~turn};

  always_ff @(posedge datapath_clock) begin
    if (state == IDLE) begin
      x_value <= '0;
      y_value <= '0;
    end else if (accumulate || cordic_step || state == VECTOR_START) begin
      x_value <= x_sum;
      y_value <= y_sum;
    end else if (state == ROTATE_START) begin
      x_value <= (z_value[15] ^ z_value[14]) ? -ROTATION_START : ROTATION_START;
      y_value <= '0;
    end

    if (state == VECTOR_START) begin
      z_value <= {x_value[31], 15'd0};
    end else if (cordic_step) begin
      z_value <= z_sum;
    end else if (state == ROTATE_START) begin
      // Taking half a turn off an angle beyond a quarter turn leaves bit 15 equal to bit 14.
      z_value <= {z_value[14], z_value[14:0]};
    end
  end

  assign phase = z_value;

endmodule
