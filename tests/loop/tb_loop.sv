// Loop bench: acquisition, codeword symbols against the sent bits, loss of lock and resync.
`timescale 1ns/1ps
module tb_loop;

  // SETTINGS
  localparam logic [31:0] PILOT = 32'h034776C7;
  localparam logic [15:0] SYNC  = 16'h3219;      // LOSS_COUNT 3, LOCK_COUNT 2, THRESHOLD 25
  localparam logic [15:0] LOOP  = 16'h4221;      // timing KI 4 KP 2, carrier KI 2 KP 1
  localparam int MAX_SAMPLES = 40000;
  localparam int MAX_WORDS   = 40 * 512 / 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        enable = 1'b1;
  logic [1:0]  code = 2'd2;
  logic        resync = 1'b0;
  logic        cw_start;
  logic [1:0]  cw_code;
  logic        cw_pilot_missed;
  logic        cw_abort;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        locked;
  logic        lock_event;
  logic [15:0] frequency;

  always #6.25 clk = ~clk;

  tcr_loop dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_n         (clear_n),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .enable          (enable),
    .code            (code),
    .pilot           (PILOT),
    .sync_setting    (SYNC),
    .loop_setting    (LOOP),
    .resync          (resync),
    .samples_lost    (1'b0),
    .cw_start        (cw_start),
    .cw_code         (cw_code),
    .cw_pilot_missed (cw_pilot_missed),
    .cw_abort        (cw_abort),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .locked          (locked),
    .lock_event      (lock_event),
    .frequency       (frequency)
  );

  // CASE DATA
  logic [23:0] samples [MAX_SAMPLES];
  logic [31:0] bit_words [MAX_WORDS];
  string       case_dir;
  string       mode;
  int          n;
  int          frames;
  int          sample_count;
  int          lead;
  int          max_errors_permille;
  int          resync_at;
  int          gap_start;
  int          gap_end;
  int          lock_by;
  int          failures = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/loop/clean";
    if (!$value$plusargs("mode=%s", mode)) mode = "normal";
    if (!$value$plusargs("n=%d", n)) n = 512;
    if (!$value$plusargs("frames=%d", frames)) frames = 12;
    if (!$value$plusargs("samples=%d", sample_count)) sample_count = 0;
    if (!$value$plusargs("lead=%d", lead)) lead = 57;
    if (!$value$plusargs("max_errors=%d", max_errors_permille)) max_errors_permille = 0;
    if (!$value$plusargs("resync_at=%d", resync_at)) resync_at = -1;
    if (!$value$plusargs("gap_start=%d", gap_start)) gap_start = -1;
    if (!$value$plusargs("gap_end=%d", gap_end)) gap_end = -1;
    code = (n == 128) ? 2'd0 : (n == 256) ? 2'd1 : 2'd2;
    for (int k = 0; k < MAX_SAMPLES; k++) samples[k] = 'x;
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/bits.hex"}, bit_words);
    if (sample_count == 0) begin
      while (sample_count < MAX_SAMPLES && !$isunknown(samples[sample_count])) sample_count++;
    end
    // pilot blocks end at symbol lead + 32 + k(32 + n): lock is due by the end of the third one
    lock_by = 2 * (lead + 3 * (32 + n)) + 40;
    $display("case %s mode %s n %0d frames %0d samples %0d", case_dir, mode, n, frames, sample_count);
  end

  // STIMULUS
  // One sample every five cycles, with a spacing of four or six now and then as the FIFO gives.
  int sample_index = 0;
  int spacing = 0;
  int seed = 7;
  int lock_sample = -1;

  initial begin
    repeat (10) @(posedge clk);
    rst_n   <= 1'b1;
    clear_n <= 1'b1;
    repeat (5) @(posedge clk);
    while (sample_index < sample_count) begin
      int wait_cycles;
      wait_cycles = 5;
      if ($urandom(seed) % 16 == 0) wait_cycles = 4;
      if ($urandom(seed) % 16 == 1) wait_cycles = 6;
      seed = seed + 1;
      repeat (wait_cycles - 1) @(posedge clk);
      sample_valid <= 1'b1;
      sample_i     <= samples[sample_index][23:12];
      sample_q     <= samples[sample_index][11:0];
      if (sample_index == resync_at) resync <= 1'b1;
      @(posedge clk);
      sample_valid <= 1'b0;
      resync       <= 1'b0;
      sample_index++;
    end
    repeat (100) @(posedge clk);
    finish_checks();
  end

  // CODEWORD CHECKS
  int cw_count = 0;
  int cw_checked = 0;
  int cw_symbols = 0;
  int cw_open = 0;
  int cw_errors_total = 0;
  int cw_bits_total = 0;
  int last_frame = -1;
  int lock_rises = 0;
  int lock_falls = 0;
  int aborts = 0;
  int missed_count = 0;
  int cw_first_sample = 0;
  logic [0:0] received [512];

  function automatic logic sent_bit(int index);
    return bit_words[index / 32][index % 32];
  endfunction

  function automatic int best_frame(output int errors);
    int best = -1;
    errors = n + 1;
    for (int f = 0; f < frames; f++) begin
      int e = 0;
      for (int k = 0; k < n; k++) e += (received[k] != sent_bit(f * n + k)) ? 1 : 0;
      if (e < errors) begin
        errors = e;
        best = f;
      end
    end
    return best;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (cw_abort) begin
        aborts++;
        cw_open = 0;
      end
      if (cw_start) begin
        if (!enable) begin
          $display("FAIL: codeword start while disabled");
          failures++;
        end
        if (cw_open && cw_symbols != n) begin
          $display("FAIL: codeword ended after %0d symbols without an abort", cw_symbols);
          failures++;
        end
        if (cw_code != code) begin
          $display("FAIL: codeword code %0d", cw_code);
          failures++;
        end
        cw_open = 1;
        cw_symbols = 0;
        cw_first_sample = sample_index;
        cw_count++;
        if (cw_pilot_missed) missed_count++;
      end
      if (sym_valid) begin
        if (!cw_open || cw_symbols >= n) begin
          $display("FAIL: symbol outside a codeword at %0t", $time);
          failures++;
        end else begin
          received[cw_symbols] = sym_data[31];
          cw_symbols++;
          if (cw_symbols == n) check_codeword();
        end
      end
    end
  end

  // Codewords that overlap the noise gap, or start within two blocks after it, are not judged.
  function automatic bit in_gap(int first_sample);
    int last_sample;
    last_sample = first_sample + 2 * n + 100;
    return gap_start >= 0 && last_sample >= gap_start && first_sample < gap_end + 4 * (32 + n);
  endfunction

  task automatic check_codeword();
    int errors;
    int frame;
    frame = best_frame(errors);
    $display("codeword %0d at sample %0d: frame %0d, %0d errors, locked %0d, I %0d", cw_count, sample_index,
             frame, errors, locked, $signed(sym_data[31:16]));
    if (locked && !in_gap(cw_first_sample)) begin
      cw_checked++;
      cw_errors_total += errors;
      cw_bits_total += n;
      if (errors * 1000 > max_errors_permille * n) begin
        $display("FAIL: %0d errors in a locked codeword", errors);
        failures++;
      end
      if (last_frame >= 0 && frame != last_frame + 1 && errors * 4 < n) begin
        $display("FAIL: frame %0d follows frame %0d", frame, last_frame);
        failures++;
      end
      last_frame = frame;
    end
    cw_open = 0;
  endtask

  // LOCK CHECKS
  logic locked_previous = 1'b0;
  int   event_length = 0;

  always @(posedge clk) begin
    if (clear_n) begin
      if (locked != locked_previous) begin
        if (locked) begin
          lock_rises++;
          if (lock_sample < 0) lock_sample = sample_index;
        end else if (sample_index < sample_count) begin
          lock_falls++;
          last_frame = -1;
        end
        $display("locked %0d at sample %0d, frequency word %0d", locked, sample_index, $signed(frequency));
      end
      if (lock_event) begin
        event_length++;
      end else if (event_length != 0) begin
        if (event_length != 2) begin
          $display("FAIL: lock event of %0d cycles", event_length);
          failures++;
        end
        event_length = 0;
      end
      locked_previous = locked;
    end
  end

  task automatic finish_checks();
    $display("locked at sample %0d (due by %0d), %0d rises, %0d falls, %0d codewords, %0d checked, %0d aborts, %0d missed",
             lock_sample, lock_by, lock_rises, lock_falls, cw_count, cw_checked, aborts, missed_count);
    if (cw_bits_total > 0) $display("error rate %0d / %0d", cw_errors_total, cw_bits_total);
    if (lock_sample < 0 || lock_sample > lock_by) begin
      $display("FAIL: no lock by sample %0d", lock_by);
      failures++;
    end
    if (cw_checked < 2) begin
      $display("FAIL: only %0d locked codewords checked", cw_checked);
      failures++;
    end
    if (mode == "gap" || mode == "resync") begin
      if (lock_falls < 1 || lock_rises < 2) begin
        $display("FAIL: expected a loss and a new lock");
        failures++;
      end
    end else if (lock_falls != 0) begin
      $display("FAIL: lock lost %0d times", lock_falls);
      failures++;
    end
    if (mode == "resync" && aborts < 1) begin
      $display("FAIL: resync abandoned no codeword");
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
    end
    $finish;
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
