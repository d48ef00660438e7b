// Unit testbench of the sequencer with stand-ins for the loop, the decoder and the packer.
`timescale 1ns/1ps
module tcr_seq_tb;

  parameter int LANES = 16;

  localparam real PERIOD       = 12.5;
  localparam int  SYMBOL_GAP   = 10;    // core cycles between loop symbols
  localparam int  MAXIMUM      = 64;    // codewords a run can send

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // LIVE REGISTERS AND LOOP
  logic         enable = 1'b1;
  logic         et_enable = 1'b1;
  logic [3:0]   cap1 = 4'd15;
  logic [3:0]   cap2 = 4'd15;
  logic [7:0]   scale = 8'd64;
  logic         cw_start = 1'b0;
  logic [1:0]   cw_code = 2'd0;
  logic         cw_pilot_missed = 1'b0;
  logic         cw_abort = 1'b0;
  logic         sym_valid = 1'b0;
  logic [31:0]  sym_data = '0;

  // DESIGN NETS
  logic         fill_select;
  logic         fill_en;
  logic [8:0]   fill_addr;
  logic [31:0]  fill_data;
  logic         read0_en;
  logic [8:0]   read0_addr;
  logic         read1_en;
  logic [8:0]   read1_addr;
  logic [31:0]  read0_data;
  logic [31:0]  read1_data;
  logic [7:0]   llr_scale;
  logic [1:0]   llr_in_valid;
  logic [15:0]  llr_in_x0;
  logic [15:0]  llr_in_x1;
  logic [10:0]  llr_in_tag;
  logic [1:0]   llr_out_valid;
  logic [7:0]   llr_out0;
  logic [7:0]   llr_out1;
  logic [10:0]  llr_out_tag;
  logic         llr_idle;
  logic         reest_start;
  logic         reest_done;
  logic         reest_phase_valid;
  logic [15:0]  reest_phase;
  logic         reest_host_read;
  logic [7:0]   reest_host_addr;
  logic         reest_read0_en;
  logic [8:0]   reest_read0_addr;
  logic         reest_read1_en;
  logic [8:0]   reest_read1_addr;
  logic [1:0]   reest_llr_valid;
  logic [15:0]  reest_llr_x;
  logic [10:0]  reest_llr_tag;
  logic [1:0]   code;
  logic         dec_start;
  logic [3:0]   dec_cap;
  logic         dec_et_enable;
  logic         dec_busy = 1'b0;
  logic         dec_done = 1'b0;
  logic         dec_converged = 1'b0;
  logic [3:0]   dec_iterations = '0;
  logic         host_en;
  logic         host_we;
  logic [7:0]   host_addr;
  logic [15:0]  host_mask;
  logic [127:0] host_wdata;
  logic [127:0] host_rdata;
  logic         frame_start;
  logic [31:0]  status;
  logic         frame_word_valid;
  logic [7:0]   frame_word_addr;
  logic [15:0]  frame_word_bits;
  logic         frame_end;
  logic         slot_free;
  logic         busy;
  logic [15:0]  phase;
  logic         drop_event;

  // UNITS, WIRED AS IN THE TOP
  tcr_seq #(.LANES(LANES)) dut (.*);

  tcr_symbuf u_symbuf (
    .clk         (clk),
    .fill_select (fill_select),
    .fill_en     (fill_en),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .read0_en    (read0_en),
    .read0_addr  (read0_addr),
    .read0_data  (read0_data),
    .read1_en    (read1_en),
    .read1_addr  (read1_addr),
    .read1_data  (read1_data)
  );

  tcr_llr u_llr (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scale     (llr_scale),
    .in_valid  (llr_in_valid),
    .in_x0     (llr_in_x0),
    .in_x1     (llr_in_x1),
    .in_tag    (llr_in_tag),
    .out_valid (llr_out_valid),
    .out_llr0  (llr_out0),
    .out_llr1  (llr_out1),
    .out_tag   (llr_out_tag),
    .idle      (llr_idle)
  );

  tcr_reest #(.LANES(LANES)) u_reest (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (reest_start),
    .code        (code),
    .done        (reest_done),
    .phase_valid (reest_phase_valid),
    .phase       (reest_phase),
    .host_read   (reest_host_read),
    .host_addr   (reest_host_addr),
    .host_rdata  (host_rdata),
    .read0_en    (reest_read0_en),
    .read0_addr  (reest_read0_addr),
    .read1_en    (reest_read1_en),
    .read1_addr  (reest_read1_addr),
    .read0_data  (read0_data),
    .read1_data  (read1_data),
    .llr_valid   (reest_llr_valid),
    .llr_x       (reest_llr_x),
    .llr_tag     (reest_llr_tag)
  );

  // RECORDS OF THE CODEWORDS SENT
  // Indexed by the sequence number that the design gives each completed codeword.
  int           errors = 0;
  int           completed = 0;
  logic [31:0]  symbols [MAXIMUM][512];
  logic [1:0]   sent_code [MAXIMUM];
  logic         sent_et [MAXIMUM];
  logic [3:0]   sent_cap1 [MAXIMUM];
  logic [3:0]   sent_cap2 [MAXIMUM];
  logic [7:0]   sent_scale [MAXIMUM];
  logic         sent_missed [MAXIMUM];
  logic         was_dropped [MAXIMUM];
  int           started [$];
  int           drops_seen = 0;
  int           drop_pulses = 0;
  int           frames = 0;
  int           pass2_runs = 0;
  int           longest_gap = 0;
  bit           late_decoder = 1'b0;
  bit           stall_stream = 1'b0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("BENCH FAIL: %s (time %0t)", message, $time);
    end
    errors++;
  endtask

  // REFERENCE ARITHMETIC
  function automatic int clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return int'(low);
    end
    if (value > high) begin
      return int'(high);
    end
    return int'(value);
  endfunction

  function automatic int channel_llr(input int x, input int factor);
    return clamp((longint'(x) * factor + 32768) >>> 16, -31, 31);
  endfunction

  function automatic int maximum_cap(input int code_field, input bit second);
    if (LANES == 8) begin
      return (code_field == 0) ? 2 : (code_field == 1) ? 3 : 4;
    end
    return (code_field == 0) ? (second ? 4 : 5) : (code_field == 1) ? 7 : 9;
  endfunction

  int angles [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  // The re-estimation of the plan, on the bench's own copy of the pass-1 posteriors.
  task automatic reference_reest(input int seq, input int posterior [512], output int pass2 [512],
                                 output int phi);
    longint cr = 0;
    longint ci = 0;
    longint x;
    longint y;
    longint t;
    int     z;
    int     n = 128 << sent_code[seq];
    for (int i = 0; i < n; i++) begin
      int clamped = clamp(posterior[i], -31, 31);
      cr += clamped * longint'($signed(symbols[seq][i][31:16]));
      ci += clamped * longint'($signed(symbols[seq][i][15:0]));
    end
    x = cr >>> 6;
    y = ci >>> 6;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        t = x + (y >>> i);
        y = y - (x >>> i);
        z = z + angles[i];
      end else begin
        t = x - (y >>> i);
        y = y + (x >>> i);
        z = z - angles[i];
      end
      x = t;
    end
    phi = z & 32'hFFFF;
    z = (phi >= 32768) ? phi - 65536 : phi;
    if (z >= 16384 || z < -16384) begin
      x = -9949;
      z = ((z - 32768) & 32'hFFFF);
      z = (z >= 32768) ? z - 65536 : z;
    end else begin
      x = 9949;
    end
    y = 0;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        t = x - (y >>> i);
        y = y + (x >>> i);
        z = z - angles[i];
      end else begin
        t = x + (y >>> i);
        y = y - (x >>> i);
        z = z + angles[i];
      end
      x = t;
    end
    for (int i = 0; i < n; i++) begin
      longint rotated = longint'($signed(symbols[seq][i][31:16])) * x
                      + longint'($signed(symbols[seq][i][15:0])) * y + 8192;
      pass2[i] = channel_llr(clamp(rotated >>> 14, -32768, 32767), sent_scale[seq]);
    end
  endtask

  // DECODER STAND-IN
  // Posteriors are kept by bit index. A pass replaces them with a fixed function of what was
  // loaded, so that pass 2 and the output see values that the loads did not write.
  logic [127:0] host_memory [32];
  logic [127:0] read_word [3];
  logic [2:0]   read_due;
  int           in_decoder = -1;
  logic [15:0]  reference_phase [MAXIMUM];
  bit           second_pass = 1'b0;

  function automatic int location(input int seq, input int index);
    logic [11:0] place = tcr_pkg::pb_location(sent_code[seq], LANES, 9'(index));
    return int'(place);
  endfunction

  function automatic int posterior_at(input int seq, input int index);
    int place = location(seq, index);
    return int'($signed(host_memory[place >> 4][8 * (place & 15) +: 8]));
  endfunction

  always_ff @(posedge clk) begin
    read_due     <= {read_due[1:0], host_en & ~host_we};
    read_word[0] <= host_memory[host_addr[4:0]];
    read_word[1] <= read_word[0];
    host_rdata   <= read_due[1] ? read_word[1] : {$urandom, $urandom, $urandom, $urandom};
    if (host_en && host_we) begin
      for (int position = 0; position < 16; position++) begin
        if (host_mask[position]) begin
          host_memory[host_addr[4:0]][8 * position +: 8] <= host_wdata[8 * position +: 8];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && host_en && dec_busy) begin
      fail("host port used while the decoder is busy");
    end
    if (rst_n && host_en && host_addr >= 8'(8 << code)) begin
      fail($sformatf("host address %0d outside the codeword", host_addr));
    end
  end

  int expected_pass2 [MAXIMUM][512];

  task automatic decoder_pass();
    int seq;
    int n;
    int expected [512];
    int posterior [512];
    int phi;
    bit converged;
    int iterations;
    int cap;
    bit second = second_pass;
    if (!second) begin
      if (started.size() == 0) begin
        fail("decoder started with no codeword waiting");
        return;
      end
      in_decoder = started.pop_front();
    end
    seq = in_decoder;
    n   = 128 << sent_code[seq];

    // what the load must have written
    for (int i = 0; i < n; i++) begin
      expected[i] = second ? expected_pass2[seq][i]
                           : channel_llr($signed(symbols[seq][i][31:16]), sent_scale[seq]);
    end
    for (int i = 0; i < n; i++) begin
      if (posterior_at(seq, i) != expected[i]) begin
        fail($sformatf("codeword %0d pass %0d: LLR %0d is %0d, expected %0d", seq, second + 1,
                       i, posterior_at(seq, i), expected[i]));
        break;
      end
    end
    if (second) begin
      if (phase != reference_phase[seq]) begin
        fail($sformatf("codeword %0d: phase %h, expected %h", seq, phase, reference_phase[seq]));
      end
      pass2_runs++;
    end
    cap = second ? sent_cap2[seq] : sent_cap1[seq];
    if (dec_cap != 4'(cap) || code != sent_code[seq] || dec_et_enable != sent_et[seq]) begin
      fail($sformatf("codeword %0d: decoder started with code %0d cap %0d et %0d, expected %0d %0d %0d",
                     seq, code, dec_cap, dec_et_enable, sent_code[seq], cap, sent_et[seq]));
    end

    // run the pass, then work out what pass 2 must load
    dec_busy = 1'b1;
    repeat (30 + 7 * (seq % 5)) @(negedge clk);
    for (int i = 0; i < n; i++) begin
      int place = location(seq, i);
      int value = clamp(3 * posterior_at(seq, i) + ((i * 37) % 11) - 5 + (second ? 1 : 0),
                        -127, 127);
      host_memory[place >> 4][8 * (place & 15) +: 8] = 8'(value);
      posterior[i] = value;
    end
    if (!second) begin
      reference_reest(seq, posterior, expected_pass2[seq], phi);
      reference_phase[seq] = 16'(phi);
    end
    converged  = second ? (seq % 2 == 0) : (seq % 3 == 1);
    iterations = (seq % 2 == 1) ? cap : 1;
    dec_converged  = converged;
    dec_iterations = 4'(iterations);
    dec_done       = 1'b1;
    @(negedge clk);
    dec_done = 1'b0;
    if (late_decoder && !second) begin
      repeat (1200) @(negedge clk);
    end else begin
      repeat (seq % 3) @(negedge clk);
    end
    dec_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (dec_start) begin
        decoder_pass();
      end
    end
  end

  // expected status fields of the codeword in the decoder
  bit   pass1_ok_seen [MAXIMUM];
  int   iterations1_seen [MAXIMUM];
  bit   pass2_seen [MAXIMUM];
  bit   pass2_ok_seen [MAXIMUM];
  int   iterations2_seen [MAXIMUM];
  int   pass1_end [MAXIMUM];
  int   cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (dec_done) begin
      if (!second_pass) begin
        pass1_ok_seen[in_decoder]    = dec_converged;
        iterations1_seen[in_decoder] = dec_iterations;
        pass2_seen[in_decoder]       = 1'b0;
        iterations2_seen[in_decoder] = 0;
        pass1_end[in_decoder]        = cycle;
        second_pass = !dec_converged || !sent_et[in_decoder];
      end else begin
        pass2_seen[in_decoder]       = 1'b1;
        pass2_ok_seen[in_decoder]    = dec_converged;
        iterations2_seen[in_decoder] = dec_iterations;
        second_pass = 1'b0;
      end
    end
    if (dec_start && second_pass && cycle - pass1_end[in_decoder] > longest_gap) begin
      longest_gap = cycle - pass1_end[in_decoder];
    end
  end

  // PACKER STAND-IN
  int   slots_used = 0;
  int   frame_seq = -1;
  int   words_seen = 0;
  int   previous_seq = -1;
  bit   drop_pending = 1'b0;
  logic drop_event_before = 1'b0;

  assign slot_free = !stall_stream && slots_used < 2;

  always @(posedge clk) begin
    if (frame_start) begin
      automatic int seq = int'(status[7:0]);
      automatic logic [31:0] expected;
      if (!slot_free) begin
        fail("frame started without a free slot");
      end
      slots_used++;
      frame_seq  = seq;
      words_seen = 0;
      if (seq != in_decoder) begin
        fail($sformatf("status names codeword %0d, decoder holds %0d", seq, in_decoder));
      end
      if (seq <= previous_seq) begin
        fail($sformatf("frame %0d after frame %0d", seq, previous_seq));
      end
      for (int skipped = previous_seq + 1; skipped < seq; skipped++) begin
        if (!was_dropped[skipped]) begin
          fail($sformatf("codeword %0d neither sent nor dropped", skipped));
        end
      end
      previous_seq = seq;
      expected = {
        pass2_seen[seq] ? reference_phase[seq][15:8] : 8'd0,
        4'(iterations2_seen[seq]),
        4'(iterations1_seen[seq]),
        1'b0,
        sent_missed[seq],
        drop_pending,
        pass2_seen[seq] ? pass2_ok_seen[seq] : pass1_ok_seen[seq],
        pass2_seen[seq],
        pass1_ok_seen[seq],
        sent_code[seq],
        8'(seq)
      };
      if (status !== expected) begin
        fail($sformatf("status %h, expected %h", status, expected));
      end
      drop_pending = 1'b0;
      frames++;
    end
    if (drop_event && !drop_event_before) begin
      drop_pending = 1'b1;
      drop_pulses++;
    end
    drop_event_before <= drop_event;
    if (frame_word_valid) begin
      automatic logic [15:0] bits;
      for (int position = 0; position < 16; position++) begin
        bits[position] = host_memory[frame_word_addr[4:0]][8 * position + 7];
      end
      if (frame_word_addr != 8'(words_seen)) begin
        fail($sformatf("frame word %0d has address %0d", words_seen, frame_word_addr));
      end
      if (frame_word_bits !== bits) begin
        fail($sformatf("frame %0d word %0d is %h, expected %h", frame_seq, words_seen,
                       frame_word_bits, bits));
      end
      words_seen++;
    end
    if (frame_end) begin
      if (words_seen != (4 << sent_code[frame_seq])) begin
        fail($sformatf("frame %0d ended after %0d words", frame_seq, words_seen));
      end
      fork
        begin
          repeat (20) @(posedge clk);
          wait (!stall_stream);
          slots_used--;
        end
      join_none
    end
  end

  // drop pulses last exactly two core cycles
  int drop_length = 0;

  always @(posedge clk) begin
    if (drop_event) begin
      drop_length++;
    end else begin
      if (drop_length != 0 && drop_length != 2) begin
        fail($sformatf("drop pulse of %0d cycles", drop_length));
      end
      drop_length = 0;
    end
  end

  // LOOP STAND-IN
  task automatic send_codeword(input int code_field, input bit missed, input int abort_at,
                               input real theta);
    int  n = 128 << ((code_field == 3) ? 2 : code_field);
    int  seq = completed;
    bit  counted = enable && abort_at < 0;
    real amplitude = 16000.0;
    @(negedge clk);
    cw_start        = 1'b1;
    cw_code         = 2'(code_field);
    cw_pilot_missed = missed;
    if (counted) begin
      sent_code[seq]   = 2'((code_field == 3) ? 2 : code_field);
      sent_et[seq]     = et_enable;
      sent_cap1[seq]   = 4'((cap1 == 0) ? 1 : (cap1 > maximum_cap(sent_code[seq], 0)) ?
                            maximum_cap(sent_code[seq], 0) : cap1);
      sent_cap2[seq]   = 4'((cap2 == 0) ? 1 : (cap2 > maximum_cap(sent_code[seq], 1)) ?
                            maximum_cap(sent_code[seq], 1) : cap2);
      sent_scale[seq]  = scale;
      sent_missed[seq] = missed;
    end
    @(negedge clk);
    cw_start = 1'b0;
    for (int i = 0; i < n; i++) begin
      real bit_sign = ($urandom % 2) ? -1.0 : 1.0;
      int  i_value = clamp(longint'(amplitude * bit_sign * $cos(theta)) + $signed($urandom % 6001) - 3000,
                           -32768, 32767);
      int  q_value = clamp(longint'(amplitude * bit_sign * $sin(theta)) + $signed($urandom % 6001) - 3000,
                           -32768, 32767);
      if (i == 5) begin
        i_value = 32767;
        q_value = -32768;
      end
      repeat (SYMBOL_GAP - 1) @(negedge clk);
      if (i == abort_at) begin
        cw_abort = 1'b1;
        @(negedge clk);
        cw_abort = 1'b0;
        return;
      end
      sym_valid = 1'b1;
      sym_data  = {16'(i_value), 16'(q_value)};
      if (counted) begin
        symbols[seq][i] = sym_data;
      end
      @(negedge clk);
      sym_valid = 1'b0;
    end
    if (counted) begin
      // A drop shows as drop_event three cycles after the last symbol.
      repeat (2) @(negedge clk);
      was_dropped[seq] = drop_event;
      if (drop_event) begin
        drops_seen++;
      end else begin
        started.push_back(seq);
      end
      completed++;
      repeat (32 * SYMBOL_GAP - 2) @(negedge clk);
    end else begin
      repeat (32 * SYMBOL_GAP) @(negedge clk);
    end
  endtask

  task automatic settle();
    int waited = 0;
    while ((busy || slots_used != 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
  endtask

  // TESTS
  task automatic test_steps();
    for (int round = 0; round < 12; round++) begin
      et_enable = (round % 4 != 3);
      cap1      = 4'(round + 3);
      cap2      = 4'(15 - round);
      scale     = 8'((round * 53 + 17) % 256);
      send_codeword(round % 3, round == 4, -1, 0.3 * round - 1.6);
    end
    settle();
    if (drops_seen != 0) begin
      fail($sformatf("%0d codewords dropped without back-pressure", drops_seen));
    end
  endtask

  task automatic test_backpressure();
    stall_stream = 1'b1;
    for (int round = 0; round < 8; round++) begin
      send_codeword(round % 2, 1'b0, -1, 0.7);
    end
    stall_stream = 1'b0;
    for (int round = 0; round < 3; round++) begin
      send_codeword(0, 1'b0, -1, -0.2);
    end
    settle();
    if (drops_seen == 0) begin
      fail("back-pressure dropped nothing");
    end
  endtask

  task automatic test_starts();
    cap1 = 4'd0;
    cap2 = 4'd0;
    send_codeword(3, 1'b1, -1, 2.5);
    cap1 = 4'd12;
    send_codeword(1, 1'b0, 77, 0.4);
    enable = 1'b0;
    send_codeword(0, 1'b0, -1, 0.1);
    enable = 1'b1;
    cap2 = 4'd2;
    send_codeword(0, 1'b0, -1, 3.0);
    settle();
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "steps";
    end
    repeat (4) @(negedge clk);
    rst_n   = 1'b1;
    clear_n = 1'b1;
    repeat (4) @(negedge clk);
    case (test)
      "steps":        test_steps();
      "backpressure": test_backpressure();
      "starts":       test_starts();
      "late": begin
        late_decoder = 1'b1;
        et_enable    = 1'b0;
        send_codeword(2, 1'b0, -1, 1.0);
        settle();
      end
      default: fail({"unknown test ", test});
    endcase

    if (frames + drops_seen != completed) begin
      fail($sformatf("%0d codewords completed, %0d frames and %0d drops", completed, frames, drops_seen));
    end
    if (drop_pulses != drops_seen) begin
      fail($sformatf("%0d drop pulses for %0d drops", drop_pulses, drops_seen));
    end
    $display("test %s lanes %0d: %0d codewords, %0d frames, %0d dropped, %0d second passes, longest pass-1 to pass-2 gap %0d cycles",
             test, LANES, completed, frames, drops_seen, pass2_runs, longest_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
