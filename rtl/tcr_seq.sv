// Codeword sequencer: buffer roles, per-codeword configuration, loads, passes and output.
module tcr_seq #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_n,

  // live register values, sampled at the codeword start
  input  logic         enable,
  input  logic         et_enable,
  input  logic [3:0]   cap1,
  input  logic [3:0]   cap2,
  input  logic [7:0]   scale,

  // loop
  input  logic         cw_start,
  input  logic [1:0]   cw_code,
  input  logic         cw_pilot_missed,
  input  logic         cw_abort,
  input  logic         sym_valid,
  input  logic [31:0]  sym_data,

  // symbol buffers
  output logic         fill_select,
  output logic         fill_en,
  output logic [8:0]   fill_addr,
  output logic [31:0]  fill_data,
  output logic         read0_en,
  output logic [8:0]   read0_addr,
  output logic         read1_en,
  output logic [8:0]   read1_addr,
  input  logic [31:0]  read0_data,
  input  logic [31:0]  read1_data,

  // LLR scaling
  output logic [7:0]   llr_scale,
  output logic [1:0]   llr_in_valid,
  output logic [15:0]  llr_in_x0,
  output logic [15:0]  llr_in_x1,
  output logic [10:0]  llr_in_tag,
  input  logic [1:0]   llr_out_valid,
  input  logic [7:0]   llr_out0,
  input  logic [7:0]   llr_out1,
  input  logic [10:0]  llr_out_tag,
  input  logic         llr_idle,

  // re-estimator
  output logic         reest_start,
  input  logic         reest_done,
  input  logic         reest_phase_valid,
  input  logic [15:0]  reest_phase,
  input  logic         reest_host_read,
  input  logic [7:0]   reest_host_addr,
  input  logic         reest_read0_en,
  input  logic [8:0]   reest_read0_addr,
  input  logic         reest_read1_en,
  input  logic [8:0]   reest_read1_addr,
  input  logic [1:0]   reest_llr_valid,
  input  logic [15:0]  reest_llr_x,
  input  logic [10:0]  reest_llr_tag,

  // decoder
  output logic [1:0]   code,             // of the codeword in the decoder, also for tcr_reest
  output logic         dec_start,
  output logic [3:0]   dec_cap,
  output logic         dec_et_enable,
  input  logic         dec_busy,
  input  logic         dec_done,
  input  logic         dec_converged,
  input  logic [3:0]   dec_iterations,
  output logic         host_en,
  output logic         host_we,
  output logic [7:0]   host_addr,
  output logic [15:0]  host_mask,
  output logic [127:0] host_wdata,
  input  logic [127:0] host_rdata,

  // packer
  output logic         frame_start,
  output logic [31:0]  status,
  output logic         frame_word_valid,
  output logic [7:0]   frame_word_addr,
  output logic [15:0]  frame_word_bits,
  output logic         frame_end,
  input  logic         slot_free,

  // register domain
  output logic         busy,
  output logic [15:0]  phase,
  output logic         drop_event
);

  typedef struct packed {
    logic                      pilot_missed;
    tcr_pkg::codeword_config_t settings;
  } descriptor_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PASS1,
    REEST_START,
    REEST,
    REEST_END,
    PASS2,
    OUTPUT_WAIT,
    OUTPUT_READ,
    OUTPUT_END
  } step_t;

  // FILL
  logic        filling;
  logic [8:0]  fill_count;
  descriptor_t fill_descriptor;
  descriptor_t job_descriptor;
  descriptor_t work_descriptor;
  logic [7:0]  job_number;
  logic [7:0]  work_number;
  logic [1:0]  start_code;
  logic [7:0]  sequence_number;
  logic        buffer_held;      // the decoding buffer holds a codeword that is not yet loaded
  logic        job_pending;      // that codeword waits for the decoder
  logic        fill_complete;
  logic        swap;
  logic        drop;
  logic        release_buffer;
  logic        dropped;
  logic        drop_held;
  logic        drop_first;
  logic        drop_second;

  // ENGINE
  step_t       step;
  logic [7:0]  count;
  logic        count_last;
  logic [7:0]  last_pair;
  logic [7:0]  last_word;
  logic        issuing;
  logic        need_pass2;
  logic        take_job;
  logic        pass1_ok;
  logic        pass2_ok;
  logic        pass2_run;
  logic [3:0]  iterations1;
  logic [3:0]  iterations2;
  logic        load_read;
  logic [2:0]  load_flight;
  logic [7:0]  load_arrivals;
  logic [8:0]  load_addr0;
  logic [8:0]  load_addr1;
  logic        output_begin;
  logic        output_read;
  logic [7:0]  output_addr;
  logic [2:0]  output_flight;
  logic [7:0]  output_arrivals;
  logic [10:0] pass2_wait;       // for the assertion only
  logic [15:0] phase_copy;
  logic [30:0] status_fields;    // status without its reserved bit 15
  logic        phase_taken;

  // CONFIGURATION AT THE CODEWORD START
  assign start_code = (cw_code == 2'd3) ? tcr_pkg::CODE_512 : cw_code;

  function automatic logic [3:0] clamp_cap(input logic [3:0] cap, input logic [3:0] maximum);
    if (cap == 4'd0) begin
      return 4'd1;
    end
    if (cap > maximum) begin
      return maximum;
    end
    return cap;
  endfunction

  function automatic logic [3:0] maximum_cap(input logic [1:0] code_field, input logic second);
    if (LANES == 8) begin
      case (code_field)
        tcr_pkg::CODE_128: return 4'd2;
        tcr_pkg::CODE_256: return 4'd3;
        default:           return 4'd4;
      endcase
    end
    case (code_field)
      tcr_pkg::CODE_128: return second ? 4'd4 : 4'd5;
      tcr_pkg::CODE_256: return 4'd7;
      default:           return 4'd9;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (cw_start) begin
      fill_descriptor.pilot_missed       <= cw_pilot_missed;
      fill_descriptor.settings.code      <= start_code;
      fill_descriptor.settings.et_enable <= et_enable;
      fill_descriptor.settings.cap1      <= clamp_cap(cap1, maximum_cap(start_code, 1'b0));
      fill_descriptor.settings.cap2      <= clamp_cap(cap2, maximum_cap(start_code, 1'b1));
      fill_descriptor.settings.scale     <= scale;
    end
    if (swap) begin
      job_descriptor <= fill_descriptor;
      job_number     <= sequence_number;
    end
    if (take_job) begin
      work_descriptor <= job_descriptor;
      work_number     <= job_number;
    end
  end

  // FILL AND SWAP
  assign fill_en   = filling & sym_valid & ~cw_start & ~cw_abort;
  assign fill_addr = fill_count;
  assign fill_data = sym_data;

  always_comb begin
    case (fill_descriptor.settings.code)
      tcr_pkg::CODE_128: fill_complete = fill_en & (fill_count == 9'd127);
      tcr_pkg::CODE_256: fill_complete = fill_en & (fill_count == 9'd255);
      default:           fill_complete = fill_en & (fill_count == 9'd511);
    endcase
  end

  assign swap = fill_complete & (~buffer_held | release_buffer);
  assign drop = fill_complete & buffer_held & ~release_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling         <= 1'b0;
      fill_count      <= '0;
      fill_select     <= 1'b0;
      sequence_number <= '0;
      buffer_held     <= 1'b0;
      job_pending     <= 1'b0;
      dropped         <= 1'b0;
    end else begin
      if (cw_start) begin
        filling    <= enable;
        fill_count <= '0;
      end else if (cw_abort || fill_complete) begin
        filling <= 1'b0;
      end else if (fill_en) begin
        fill_count <= fill_count + 9'd1;
      end

      if (fill_complete) begin
        sequence_number <= sequence_number + 8'd1;
      end

      if (swap) begin
        fill_select <= ~fill_select;
        buffer_held <= 1'b1;
        job_pending <= 1'b1;
      end else begin
        if (release_buffer) begin
          buffer_held <= 1'b0;
        end
        if (take_job) begin
          job_pending <= 1'b0;
        end
      end

      // The status beat takes the flag in the cycle that clears it, and a drop in that cycle
      // is kept for the next beat.
      if (drop) begin
        dropped <= 1'b1;
      end else if (output_begin) begin
        dropped <= 1'b0;
      end
    end
  end

  // A drop reaches the register domain as a pulse two core cycles long, so that one register
  // clock edge sees it exactly once. The core reset clears the terms of drop between edges and
  // can glitch it. drop_held is reset with them, so it never passes such a glitch on, and
  // drop_first resolves it for the event registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_held <= 1'b0;
    end else begin
      drop_held <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      drop_first  <= 1'b0;
      drop_second <= 1'b0;
      drop_event  <= 1'b0;
    end else begin
      drop_first  <= drop_held;
      drop_second <= drop_first;
      drop_event  <= drop_first | drop_second;
    end
  end

  // CODEWORD STEPS
  assign code          = work_descriptor.settings.code;
  assign dec_et_enable = work_descriptor.settings.et_enable;
  assign llr_scale     = work_descriptor.settings.scale;
  assign take_job      = (step == IDLE) & job_pending & ~dec_busy;
  assign need_pass2    = ~dec_converged | ~work_descriptor.settings.et_enable;
  assign output_begin  = (step == OUTPUT_WAIT) & slot_free & ~dec_busy;

  always_comb begin
    case (code)
      tcr_pkg::CODE_128: begin
        last_pair = 8'd63;
        last_word = 8'd3;
      end
      tcr_pkg::CODE_256: begin
        last_pair = 8'd127;
        last_word = 8'd7;
      end
      default: begin
        last_pair = 8'd255;
        last_word = 8'd15;
      end
    endcase
  end

  assign count_last = (count == ((step == LOAD) ? last_pair : last_word));

  always_comb begin
    release_buffer = 1'b0;
    if (step == PASS1 && dec_done && !need_pass2) begin
      release_buffer = 1'b1;
    end
    if (step == REEST && reest_done) begin
      release_buffer = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= IDLE;
      count         <= '0;
      issuing       <= 1'b0;
      reest_start   <= 1'b0;
      dec_start     <= 1'b0;
      dec_cap       <= '0;
      frame_start   <= 1'b0;
      frame_end     <= 1'b0;
      pass1_ok      <= 1'b0;
      pass2_ok      <= 1'b0;
      pass2_run     <= 1'b0;
      iterations1   <= '0;
      iterations2   <= '0;
    end else begin
      reest_start <= 1'b0;
      dec_start   <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      if (issuing) begin
        count <= count + 8'd1;
        if (count_last) begin
          issuing <= 1'b0;
        end
      end

      case (step)
        IDLE: begin
          if (take_job) begin
            step    <= LOAD;
            count   <= '0;
            issuing <= 1'b1;
          end
        end

        // pass-1 load, then pass 1
        LOAD: begin
          if (!issuing && !load_read && load_flight == '0 && llr_idle) begin
            step      <= PASS1;
            dec_start <= 1'b1;
            dec_cap   <= work_descriptor.settings.cap1;
          end
        end
        PASS1: begin
          if (dec_done) begin
            pass1_ok    <= dec_converged;
            iterations1 <= dec_iterations;
            pass2_run   <= need_pass2;
            pass2_ok    <= 1'b0;
            iterations2 <= '0;
            step        <= need_pass2 ? REEST_START : OUTPUT_WAIT;
          end
        end

        // re-estimation and pass-2 load, then pass 2
        REEST_START: begin
          if (!dec_busy) begin
            step        <= REEST;
            reest_start <= 1'b1;
          end
        end
        REEST: begin
          if (reest_done) begin
            step <= REEST_END;
          end
        end
        REEST_END: begin
          if (llr_idle) begin
            step      <= PASS2;
            dec_start <= 1'b1;
            dec_cap   <= work_descriptor.settings.cap2;
          end
        end
        PASS2: begin
          if (dec_done) begin
            pass2_ok    <= dec_converged;
            iterations2 <= dec_iterations;
            step        <= OUTPUT_WAIT;
          end
        end

        // output
        OUTPUT_WAIT: begin
          if (output_begin) begin
            step        <= OUTPUT_READ;
            frame_start <= 1'b1;
            count       <= '0;
            issuing     <= 1'b1;
          end
        end
        OUTPUT_READ: begin
          if (!issuing) begin
            step <= OUTPUT_END;
          end
        end
        OUTPUT_END: begin
          if (!output_read && output_flight == '0 && !frame_word_valid) begin
            step      <= IDLE;
            frame_end <= 1'b1;
          end
        end
      endcase
    end
  end

  // STATUS AND REGISTER-DOMAIN OUTPUTS
  always_ff @(posedge clk) begin
    if (output_begin) begin
      status_fields <= {
        pass2_run ? phase[15:8] : 8'd0,
        iterations2,
        iterations1,
        work_descriptor.pilot_missed,
        dropped,
        pass2_run ? pass2_ok : pass1_ok,
        pass2_run,
        pass1_ok,
        code,
        work_number
      };
    end
  end

  // Bit 15 is reserved and tied low outside the register. A register that holds a constant is
  // removed by synthesis, and its start state then differs between the RTL and the netlist.
  assign status = {status_fields[30:15], 1'b0, status_fields[14:0]};

  // The core reset can cut reest_phase_valid between edges, so the phase is copied with its
  // valid flag and taken a cycle later, whole or not at all.
  always_ff @(posedge clk) begin
    phase_copy <= reest_phase;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      busy        <= 1'b0;
      phase_taken <= 1'b0;
      phase       <= '0;
    end else begin
      busy        <= (step != IDLE) | job_pending;
      phase_taken <= reest_phase_valid;
      if (phase_taken) begin
        phase <= phase_copy;
      end
    end
  end

  // PASS-1 LOAD REQUESTS
  // Each cycle reads the symbols of two neighbouring positions of one posterior word, so that
  // one host write with a two-bit mask takes both LLRs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_read     <= 1'b0;
      load_flight   <= '0;
      load_arrivals <= '0;
      output_read   <= 1'b0;
      output_flight <= '0;
    end else begin
      load_read     <= issuing & (step == LOAD);
      load_flight   <= {load_flight[1:0], load_read};
      output_read   <= issuing & (step == OUTPUT_READ);
      output_flight <= {output_flight[1:0], output_read};
      if (step == IDLE) begin
        load_arrivals <= '0;
      end else if (load_flight[2]) begin
        load_arrivals <= load_arrivals + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_addr0  <= tcr_pkg::pb_index(code, LANES, 8'(count[7:3]), {count[2:0], 1'b0});
    load_addr1  <= tcr_pkg::pb_index(code, LANES, 8'(count[7:3]), {count[2:0], 1'b1});
    output_addr <= count;
  end

  // SHARED PORTS
  // The loader, the re-estimator and the output step never overlap, so each shared port takes
  // whichever source is active.
  assign read0_en   = load_read | reest_read0_en;
  assign read0_addr = load_read ? load_addr0 : reest_read0_addr;
  assign read1_en   = load_read | reest_read1_en;
  assign read1_addr = load_read ? load_addr1 : reest_read1_addr;

  assign llr_in_valid = {2{load_flight[2]}} | reest_llr_valid;
  assign llr_in_x0    = load_flight[2] ? read0_data[31:16] : reest_llr_x;
  assign llr_in_x1    = load_flight[2] ? read1_data[31:16] : reest_llr_x;
  assign llr_in_tag   = load_flight[2] ? {3'd0, load_arrivals} : reest_llr_tag;

  always_comb begin
    host_en    = (|llr_out_valid) | reest_host_read | output_read;
    host_we    = |llr_out_valid;
    host_wdata = {8{llr_out1, llr_out0}};
    for (int position = 0; position < 16; position++) begin
      host_mask[position] = (llr_out_tag[2:0] == 3'(position / 2)) & llr_out_valid[position % 2];
    end
    if (|llr_out_valid) begin
      host_addr = llr_out_tag[10:3];
    end else if (reest_host_read) begin
      host_addr = reest_host_addr;
    end else begin
      host_addr = output_addr;
    end
  end

  // HARD DECISIONS TO THE PACKER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_word_valid <= 1'b0;
      output_arrivals  <= '0;
    end else begin
      frame_word_valid <= output_flight[2];
      if (step == OUTPUT_WAIT) begin
        output_arrivals <= '0;
      end else if (output_flight[2]) begin
        output_arrivals <= output_arrivals + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_flight[2]) begin
      frame_word_addr <= output_arrivals;
      for (int position = 0; position < 16; position++) begin
        frame_word_bits[position] <= host_rdata[8 * position + 7];
      end
    end
  end

  // PASS-2 START LIMIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2_wait <= '0;
    end else if (step == PASS1 && dec_done) begin
      pass2_wait <= 11'd1;
    end else if (step == REEST_START || step == REEST || step == REEST_END) begin
      if (pass2_wait != '1) begin
        pass2_wait <= pass2_wait + 11'd1;
      end
    end else begin
      pass2_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && step == REEST_END && llr_idle) begin
      assert (pass2_wait < 11'd1100)
        else $error("pass 2 starts %0d cycles after pass 1 ended, over the 1,100 limit", pass2_wait);
    end
  end

endmodule
