// Unit testbench of the output packer.
`timescale 1ns/1ps
module tcr_packer_tb;
  import tcr_pkg::*;

  parameter int LANES = 16;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n_pin = 1'b1;
  logic rst_n;
  logic clear_n;

  always #6.25 clk = ~clk;

  tcr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n_pin),
    .test_mode (1'b0),
    .rst_n     (rst_n),
    .clear_n   (clear_n)
  );

  // DEVICE UNDER TEST
  logic        frame_start = 1'b0;
  logic [31:0] status = '0;
  logic [1:0]  code = '0;
  logic        frame_word_valid = 1'b0;
  logic [7:0]  frame_word_addr = '0;
  logic [15:0] frame_word_bits = '0;
  logic        frame_end = 1'b0;
  logic        slot_free;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tready = 1'b0;
  logic        tlast;
  logic        tuser;
  logic        pending;
  logic        frame_event;
  logic        failed_event;

  tcr_packer #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_n          (clear_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .status           (status),
    .code             (code),
    .frame_word_valid (frame_word_valid),
    .frame_word_addr  (frame_word_addr),
    .frame_word_bits  (frame_word_bits),
    .frame_end        (frame_end),
    .slot_free        (slot_free),
    .m_axis_tdata     (tdata),
    .m_axis_tvalid    (tvalid),
    .m_axis_tready    (tready),
    .m_axis_tlast     (tlast),
    .m_axis_tuser     (tuser),
    .pending          (pending),
    .frame_event      (frame_event),
    .failed_event     (failed_event)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0t: %s", $realtime, what);
      end
    end
  endtask

  typedef struct packed {
    logic [31:0]      status;
    logic [7:0][31:0] data;
    logic [3:0]       beats;
  } frame_t;

  frame_t expected [$];

  // FRAME SOURCE
  // Frames are written as the sequencer does, with the posterior words in random order.
  logic abort = 1'b0;
  int   frames_written = 0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic produce(input int count, input int max_gap);
    for (int frame = 0; frame < count; frame++) begin
      frame_t      entry;
      logic [1:0]  frame_code;
      logic [1:0]  layout;
      logic [255:0] info;
      int          words;
      int          order [$];

      do begin
        step();
        if (abort) return;
      end while (!slot_free);
      repeat ($urandom_range(max_gap)) begin
        step();
        if (abort) return;
      end

      frame_code = 2'($urandom);
      layout     = (frame_code == 2'd3) ? CODE_512 : frame_code;
      words      = 4 << layout;
      info       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      entry.status = $urandom;
      entry.status[9:8] = layout;
      entry.status[15]  = 1'b0;           // reserved, zero in every status beat
      entry.data  = info;
      entry.beats = 4'(2 << layout);

      frame_start = 1'b1;
      status      = entry.status;
      code        = frame_code;
      step();
      frame_start = 1'b0;
      status      = $urandom;
      code        = 2'($urandom);
      if (abort) return;

      for (int i = 0; i < words; i++) begin
        order.push_back(i);
      end
      order.shuffle();
      for (int i = 0; i < words; i++) begin
        repeat ($urandom_range(max_gap > 0 ? 2 : 0)) begin
          step();
          if (abort) return;
        end
        frame_word_valid = 1'b1;
        frame_word_addr  = 8'(order[i]);
        for (int position = 0; position < 16; position++) begin
          frame_word_bits[position] = info[pb_index(layout, LANES, 8'(order[i]), 4'(position))];
        end
        step();
        frame_word_valid = 1'b0;
        frame_word_addr  = 8'($urandom_range(15));
        frame_word_bits  = 16'($urandom);
        if (abort) return;
      end

      frame_end = 1'b1;
      expected.push_back(entry);
      frames_written++;
      step();
      frame_end = 1'b0;
      if (abort) return;
    end
  endtask

  // STREAM SINK
  // tready is random, with long stretches low so that both slots fill.
  int ready_percent = 50;

  always @(posedge clk) begin
    #1;
    if ($urandom_range(999) == 0) begin
      ready_percent = 0;
    end else if (ready_percent == 0 && $urandom_range(199) == 0) begin
      ready_percent = $urandom_range(100, 10);
    end
    tready = ($urandom_range(99) < ready_percent);
  end

  // STREAM MONITOR
  int   beat = 0;
  int   stored = 0;
  int   frames_sent = 0;
  int   frames_failed = 0;
  int   frame_pulses = 0;
  int   failed_pulses = 0;
  int   both_full_cycles = 0;
  int   stalled_beats = 0;
  int   codes_seen [4] = '{0, 0, 0, 0};
  logic held = 1'b0;
  logic [31:0] held_data;
  logic held_last;
  logic held_user;
  logic done_1 = 1'b0;
  logic done_2 = 1'b0;
  logic done_3 = 1'b0;
  logic failed_1 = 1'b0;
  logic failed_2 = 1'b0;
  logic failed_3 = 1'b0;
  logic frame_event_before = 1'b0;
  logic failed_event_before = 1'b0;
  logic pending_expected = 1'b0;
  logic monitor_on = 1'b0;

  always @(posedge clk) begin
    logic done;
    logic failed;
    done   = 1'b0;
    failed = 1'b0;
    if (monitor_on) begin
      if (held) begin
        check(tvalid && tdata == held_data && tlast == held_last && tuser == held_user,
              "beat changed before it was accepted");
      end
      check(slot_free == (stored < 2), $sformatf("slot_free %0d with %0d frames stored", slot_free, stored));
      check(pending == pending_expected, "pending does not follow the frame store");
      check(frame_event == (done_2 | done_3), "frame_event is not the second and third cycles after the last beat");
      check(failed_event == (failed_2 | failed_3), "failed_event is not the second and third cycles after a failed frame");
      if (stored == 2) both_full_cycles++;
      if (tvalid && !tready) stalled_beats++;

      if (tvalid && tready) begin
        if (expected.size() == 0) begin
          check(1'b0, "beat with no frame written");
        end else begin
          frame_t head;
          head = expected[0];
          if (beat == 0) begin
            check(tuser && !tlast && tdata == head.status,
                  $sformatf("status beat 0x%08x user %0d last %0d, expected 0x%08x", tdata, tuser, tlast, head.status));
          end else begin
            check(!tuser && tlast == (beat == int'(head.beats)) && tdata == head.data[beat - 1],
                  $sformatf("data beat %0d: 0x%08x user %0d last %0d, expected 0x%08x", beat, tdata, tuser, tlast,
                            head.data[beat - 1]));
          end
          if (tlast) begin
            done = 1'b1;
            failed = ~head.status[12];
            codes_seen[head.status[9:8]]++;
            frames_sent++;
            if (failed) frames_failed++;
            void'(expected.pop_front());
            beat = 0;
          end else begin
            beat++;
          end
        end
      end
    end

    if (frame_event && !frame_event_before) frame_pulses++;
    if (failed_event && !failed_event_before) failed_pulses++;
    held      = tvalid && !tready;
    held_data = tdata;
    held_last = tlast;
    held_user = tuser;
    frame_event_before  = frame_event;
    failed_event_before = failed_event;
    pending_expected = (stored > 0);
    if (frame_end) stored++;
    if (done) stored--;
    done_3   = done_2;
    done_2   = done_1;
    done_1   = done;
    failed_3 = failed_2;
    failed_2 = failed_1;
    failed_1 = failed;
  end

  task automatic clear_monitor();
    expected.delete();
    beat             = 0;
    stored           = 0;
    held             = 1'b0;
    done_1           = 1'b0;
    done_2           = 1'b0;
    done_3           = 1'b0;
    failed_1         = 1'b0;
    failed_2         = 1'b0;
    failed_3         = 1'b0;
    pending_expected = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int sent_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $timeformat(-9, 1, " ns", 0);

    #1;
    core_rst_n_pin = 1'b0;
    repeat (4) @(posedge clk);
    #3;
    core_rst_n_pin = 1'b1;
    @(posedge clk);
    check(!tvalid, "tvalid high after reset");
    monitor_on = 1'b1;

    // frames under random back-pressure, back to back and with gaps
    produce(150, 0);
    produce(150, 20);
    wait (expected.size() == 0);
    repeat (4) @(posedge clk);

    // core reset in mid-frame
    // The reset falls between clock edges while a frame is on the stream, and frames are
    // written again from the first cycle after its release.
    for (int round = 0; round < 10; round++) begin
      fork
        produce(20, 3);
        begin
          repeat ($urandom_range(100, 10)) @(posedge clk);
          do @(posedge clk); while (!(tvalid && beat > 0));
          #($urandom_range(11000, 500) / 1000.0);
          core_rst_n_pin = 1'b0;
          monitor_on     = 1'b0;
          abort          = 1'b1;
          #0.1;
          check(!tvalid, "tvalid still high after the reset fell");
        end
      join
      frame_start      = 1'b0;
      frame_word_valid = 1'b0;
      frame_end        = 1'b0;
      repeat (4) @(posedge clk);
      #1;
      clear_monitor();
      check(!tvalid && !pending && !frame_event && !failed_event, "outputs not cleared in reset");
      #2;
      core_rst_n_pin = 1'b1;
      abort          = 1'b0;
      monitor_on     = 1'b1;
      wait (rst_n);
      sent_before = frames_sent;
      produce(3, 0);
      wait (expected.size() == 0);
      repeat (4) @(posedge clk);
      check(frames_sent == sent_before + 3, "frames lost after a core reset");
    end

    // result
    check(frame_pulses == frames_sent, $sformatf("%0d frame events for %0d frames", frame_pulses, frames_sent));
    check(failed_pulses == frames_failed, $sformatf("%0d failed events for %0d failed frames", failed_pulses, frames_failed));
    check(both_full_cycles > 100, "both slots were never full together");
    check(stalled_beats > 100, "the stream was never held");
    for (int i = 0; i < 3; i++) begin
      check(codes_seen[i] > 10, $sformatf("too few frames of code %0d", i));
    end
    $display("LANES %0d: %0d frames written, %0d sent, %0d failed, %0d cycles with both slots full",
             LANES, frames_written, frames_sent, frames_failed, both_full_cycles);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "packer bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

endmodule
