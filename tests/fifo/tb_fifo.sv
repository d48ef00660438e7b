// FIFO bench: steady stream, overflow, each reset alone in mid-stream, and resets between clock edges.
`timescale 1ns/1ps
module tb_fifo;

  logic        clk_sample = 1'b0;
  logic        clk_core = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [23:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [15:0] drop_count_gray;
  real         core_half = 6.25;
  real         fall_offsets [6] = '{0.3, 0.8, 2.5, 12.0, 31.0, 55.0};

  always #31.2517 clk_sample = ~clk_sample;
  always #(core_half) clk_core = ~clk_core;

  tcr_in_fifo dut (
    .clk_sample      (clk_sample),
    .sample_rst_n    (sample_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .drop_count_gray (drop_count_gray)
  );

  function automatic int drops();
    logic [15:0] binary;
    binary[15] = drop_count_gray[15];
    for (int k = 14; k >= 0; k--) binary[k] = binary[k+1] ^ drop_count_gray[k];
    return int'(binary);
  endfunction

  // SOURCE
  // Every sample carries its own number, so loss, repeats and stale entries show in the order.
  int sent = 0;
  int value_next = 0;
  int sent_in_sample_reset = 0;
  logic source_on = 1'b1;
  int first_after_reset = -1;
  int failures = 0;

  int watch_from = 1 << 30;
  int presented_after = 0;
  int delivered_after = 0;

  always @(posedge clk_sample) begin
    if (smp_valid) begin
      if (int'(smp_data) >= watch_from) presented_after++;
      sent <= sent + 1;
      if (!sample_rst_n) sent_in_sample_reset <= sent_in_sample_reset + 1;
    end
    smp_valid <= source_on;
    if (source_on) begin
      value_next <= value_next + 1;
      smp_data   <= 24'(value_next);
    end
  end

  // SINK
  int received = 0;
  int last_value = -1;
  int minimum_value = 0;
  int last_valid_cycle = -100;
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (sample_valid) begin
      int value;
      value = int'({sample_i, sample_q});
      if (value <= last_value || value < minimum_value) begin
        $display("FAIL: sample %0d after %0d (oldest allowed %0d) at %0t", value, last_value, minimum_value, $time);
        failures++;
      end
      if (core_cycle - last_valid_cycle < 4) begin
        $display("FAIL: samples %0d cycles apart", core_cycle - last_valid_cycle);
        failures++;
      end
      if (first_after_reset < 0) first_after_reset = value;
      if (value >= watch_from) delivered_after++;
      last_value = value;
      last_valid_cycle = core_cycle;
      received++;
    end
  end

  // RESET CROSSINGS
  // The drop counter's enable may change only at sample edges and the output valid only at core
  // edges, whatever a reset does between them, except under the reset that also holds their
  // loads: the counter is cleared by sample_rst_n and the loop by core_rst_n. A change is judged
  // 1 ps later, once the edge that may have caused it has been recorded.
  realtime sample_edge = -1.0;
  realtime core_edge = -1.0;
  int drop_moves = 0;
  int valid_moves = 0;

  always @(posedge clk_sample) sample_edge = $realtime;
  always @(posedge clk_core) core_edge = $realtime;

  always @(dut.drop) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (changed > 0.0 && changed != sample_edge && sample_rst_n) begin
      drop_moves++;
      if (drop_moves <= 20) $display("FAIL: drop enable changed at %0.3f ns, last sample edge %0.3f ns", changed, sample_edge);
      failures++;
    end
  end

  always @(dut.sample_valid) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (changed > 0.0 && changed != core_edge && core_rst_n) begin
      valid_moves++;
      if (valid_moves <= 20) $display("FAIL: sample_valid changed at %0.3f ns, last core edge %0.3f ns", changed, core_edge);
      failures++;
    end
  end

  // The binary drop count and its Gray copy must agree at every sample edge.
  always @(negedge clk_sample) begin
    if (drop_count_gray !== (dut.drop_count ^ (dut.drop_count >> 1))) begin
      $display("FAIL: drop count %0d, Gray copy %04h", dut.drop_count, drop_count_gray);
      failures++;
    end
  end

  // The source stops and the FIFO drains before the count is taken.
  task automatic settle();
    source_on = 1'b0;
    repeat (40) @(posedge clk_sample);
    source_on = 1'b1;
  endtask

  // A sample in the two sample edges of a reset synchronizer's release is neither taken nor
  // counted, and a reset flushes what the FIFO holds.
  task automatic expect_balance(string phase, int flushed_max);
    int missing;
    missing = sent - sent_in_sample_reset - received - drops();
    $display("%s: sent %0d, received %0d, dropped %0d, not taken in sample reset %0d, flushed %0d",
             phase, sent, received, drops(), sent_in_sample_reset, missing);
    if (missing < 0 || missing > flushed_max) begin
      $display("FAIL: %s loses %0d samples, %0d allowed", phase, missing, flushed_max);
      failures++;
    end
  endtask

  // The core reset holds the write side while exactly the target number of samples arrive, and
  // the count, which lags by two sample edges, is read once the reset is over. The sample reset
  // first clears the count.
  task automatic count_to(int target);
    settle();
    source_on = 1'b0;
    @(negedge clk_sample);
    sample_rst_n = 1'b0;
    repeat (2) @(negedge clk_sample);
    sample_rst_n = 1'b1;
    repeat (4) @(negedge clk_sample);
    core_rst_n = 1'b0;
    @(negedge clk_sample);
    source_on = 1'b1;
    repeat (target) @(negedge clk_sample);
    source_on = 1'b0;
    repeat (2) @(negedge clk_sample);
    core_rst_n = 1'b1;
    repeat (6) @(negedge clk_sample);
    if (drops() != target) begin
      $display("FAIL: drop count %0d, not %0d, before the core reset", drops(), target);
      failures++;
    end
    source_on = 1'b1;
  endtask

  // core_rst_n falls the given time before a sample edge. Every sample presented from that edge
  // on is either taken by the core after the release or counted, and the one at the first edge
  // may go either way when the fall is within 1 ns of it.
  task automatic core_reset_before_edge(real lead, int hold_edges);
    int base;
    int counted;
    int expected;
    repeat (20) @(posedge clk_sample);
    #(62.5034 - lead);
    watch_from = int'(smp_data);
    presented_after = 0;
    delivered_after = 0;
    base = drops();
    core_rst_n = 1'b0;
    repeat (hold_edges) @(posedge clk_sample);
    #23;
    core_rst_n = 1'b1;
    repeat (30) @(posedge clk_sample);
    settle();
    counted = drops() - base;
    expected = presented_after - delivered_after;
    $display("core reset %0.1f ns before an edge: count %0d to %0d, %0d samples presented, %0d taken", lead,
             base, drops(), presented_after, delivered_after);
    if (counted != expected && !(lead <= 1.0 && counted == expected - 1)) begin
      $display("FAIL: core reset %0.1f ns before an edge counted %0d samples, %0d expected", lead, counted, expected);
      failures++;
    end
    if (dut.drop_count !== 16'(drops())) begin
      $display("FAIL: drop count %0d, Gray copy decodes to %0d", dut.drop_count, drops());
      failures++;
    end
    watch_from = 1 << 30;
  endtask

  // A reset falls 3 ns after the core edge at which sample_valid rose.
  task automatic reset_while_valid(bit core);
    core_half = 6.25;
    repeat (20) @(posedge clk_sample);
    do begin
      @(posedge clk_core);
      #1;
    end while (!sample_valid);
    #2;
    if (core) core_rst_n = 1'b0;
    else sample_rst_n = 1'b0;
    repeat (4) @(posedge clk_sample);
    #11;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (10) @(posedge clk_sample);
  endtask

  initial begin
    // STEADY STREAM
    repeat (4) @(posedge clk_sample);
    sample_rst_n <= 1'b1;
    core_rst_n   <= 1'b1;
    repeat (300) @(posedge clk_sample);
    @(negedge clk_sample);
    settle();
    expect_balance("steady", 2);
    if (received < 250) begin
      $display("FAIL: only %0d samples through", received);
      failures++;
    end

    // OVERFLOW
    // A slow core clock lets the FIFO fill. Every sample must come out or be counted.
    core_half = 90.0;
    repeat (200) @(posedge clk_sample);
    core_half = 6.25;
    settle();
    expect_balance("overflow", 2);
    if (drops() == 0) begin
      $display("FAIL: overflow dropped nothing");
      failures++;
    end

    // CORE RESET ALONE
    // The FIFO holds a few samples when the core reset arrives. Nothing sent before the reset may
    // come out after it, and samples during the reset are counted.
    core_half = 20.0;
    repeat (30) @(posedge clk_sample);
    #13;
    core_rst_n    = 1'b0;
    minimum_value = value_next;
    core_half     = 6.25;
    repeat (20) @(posedge clk_sample);
    #7;
    core_rst_n = 1'b1;
    settle();
    expect_balance("core reset", 2 + 16);

    // SAMPLE RESET ALONE
    core_half = 20.0;
    repeat (30) @(posedge clk_sample);
    #17;
    sample_rst_n  = 1'b0;
    minimum_value = value_next;
    core_half     = 6.25;
    repeat (10) @(posedge clk_sample);
    if (drops() != 0) begin
      $display("FAIL: drop counter %0d during the sample reset", drops());
      failures++;
    end
    @(negedge clk_sample);
    sample_rst_n = 1'b1;
    first_after_reset = -1;
    begin
      int release_value;
      int sent_base;
      int received_base;
      release_value = value_next;
      sent_base     = sent;
      received_base = received;
      repeat (100) @(posedge clk_sample);
      settle();
      // the reset synchronizer releases the write side on the second sample edge
      if (first_after_reset < 0 || first_after_reset > release_value + 2) begin
        $display("FAIL: first sample after the sample reset is %0d, released at %0d", first_after_reset, release_value);
        failures++;
      end
      $display("after sample reset: %0d of %0d samples through, %0d dropped", received - received_base,
               sent - sent_base, drops());
      if (sent - sent_base - (received - received_base) > 2 || drops() != 0) begin
        $display("FAIL: stream after the sample reset loses samples");
        failures++;
      end
    end

    // CORE RESET BETWEEN SAMPLE EDGES
    // SAMPLES stands at 255 each time, so the count's next step changes nine bits. The second
    // reset of each pair checks that the count goes on exactly from where the first left it.
    foreach (fall_offsets[i]) begin
      count_to(255);
      core_reset_before_edge(fall_offsets[i], 5);
      core_reset_before_edge(30.0, 3);
    end

    // RESETS AS A SAMPLE LEAVES THE FIFO
    reset_while_valid(1'b1);
    reset_while_valid(1'b0);
    $display("drop enable moved between sample edges %0d times, sample_valid between core edges %0d times",
             drop_moves, valid_moves);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
