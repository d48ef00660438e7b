// Carrier and timing loop with pilot search, lock and codeword framing.
module tcr_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        enable,
  input  logic [1:0]  code,
  input  logic [31:0] pilot,
  input  logic [15:0] sync_setting,
  input  logic [15:0] loop_setting,
  input  logic        resync,
  input  logic        samples_lost,
  output logic        cw_start,
  output logic [1:0]  cw_code,
  output logic        cw_pilot_missed,
  output logic        cw_abort,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic        locked,
  output logic        lock_event,
  output logic [15:0] frequency
);

  // ACTIVE SETTINGS
  // Live register values while unlocked, the copy taken at the last pilot position while locked.
  logic        in_lock;
  logic [1:0]  held_code;
  logic [31:0] held_pilot;
  logic [15:0] held_sync;
  logic [15:0] held_loop;
  logic [1:0]  active_code;
  logic [31:0] active_pilot;
  logic [15:0] active_sync;
  logic [15:0] active_loop;

  assign active_code  = in_lock ? held_code  : code;
  assign active_pilot = in_lock ? held_pilot : pilot;
  assign active_sync  = in_lock ? held_sync  : sync_setting;
  assign active_loop  = in_lock ? held_loop  : loop_setting;

  // DATAPATH
  // The interpolator works on the raw samples and the derotator turns each point, so that the
  // points dropped at a loop update can be made again with the new carrier phase.
  logic               carrier_adjust_valid;
  logic signed [23:0] carrier_adjust;
  logic signed [15:0] carrier_frequency;
  logic               timing_adjust_valid;
  logic signed [27:0] timing_adjust;
  logic signed [15:0] timing_rate;
  logic               updating;
  logic               update_start;
  logic               point_valid;
  logic signed [11:0] raw_point_i;
  logic signed [11:0] raw_point_q;
  logic               y_valid;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic               done;
  logic        [8:0]  metric;
  logic signed [8:0]  pilot_i;
  logic signed [8:0]  pilot_q;
  logic signed [8:0]  timing_i;
  logic signed [8:0]  timing_q;
  logic signed [15:0] point_i;
  logic signed [15:0] point_q;

  tcr_loop_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .rate         (timing_rate),
    .adjust_valid (timing_adjust_valid),
    .adjust       (timing_adjust),
    .hold         (updating),
    .done         (done),
    .flush        (update_start),
    .point_valid  (point_valid),
    .point_i      (raw_point_i),
    .point_q      (raw_point_q)
  );

  tcr_loop_derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .point_valid  (point_valid),
    .point_i      (raw_point_i),
    .point_q      (raw_point_q),
    .frequency    (carrier_frequency),
    .adjust_valid (carrier_adjust_valid),
    .adjust       (carrier_adjust),
    .done         (done),
    .flush        (update_start),
    .y_valid      (y_valid),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  tcr_loop_correlator u_correlator (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .y_valid  (y_valid),
    .y_i      (y_i),
    .y_q      (y_q),
    .pilot    (active_pilot),
    .flush    (update_start),
    .done     (done),
    .metric   (metric),
    .pilot_i  (pilot_i),
    .pilot_q  (pilot_q),
    .timing_i (timing_i),
    .timing_q (timing_q),
    .point_i  (point_i),
    .point_q  (point_q)
  );

  // STREAM WATCHDOG
  // Six missing samples in a row count as a loss of the stream.
  logic [4:0] quiet;
  logic       stream_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (sample_valid) begin
      quiet <= '0;
    end else if (quiet != 5'd31) begin
      quiet <= quiet + 5'd1;
    end
  end

  assign stream_lost = (quiet == 5'd30);

  // PREVIOUS POINTS
  logic [8:0]        metric_last;
  logic [8:0]        metric_before;
  logic signed [8:0] last_pilot_i;
  logic signed [8:0] last_pilot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_last   <= '0;
      metric_before <= '0;
    end else if (done) begin
      metric_last   <= metric;
      metric_before <= metric_last;
    end
  end

  logic point_clk;

  tcr_clock_gate u_point_gate (
    .clk     (clk),
    .enable  (done),
    .scan_en (scan_en),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk) begin
    last_pilot_i <= pilot_i;
    last_pilot_q <= pilot_q;
  end

  // PILOT DECISION
  // At each point the previous point is judged. While searching it must pass the threshold and
  // be a peak against both neighbours, which are half a symbol away. A candidate or a lock is
  // then checked only at its expected position, so a data word that looks like the pilot cannot
  // displace it. lock_count goes on counting detections after lock, because the second one of a
  // track takes the full carrier frequency step.
  // The interpolator and correlator histories have no reset. After a reset or restart a search
  // detection waits for 37 centre points, which refill the windows of the judged point and both
  // neighbours and the samples behind them.
  logic       tracking;
  logic       last_centre;
  logic [9:0] symbol_count;
  logic [3:0] lock_count;
  logic [3:0] misses;
  logic [9:0] block_length;
  logic [3:0] lock_target;
  logic [3:0] loss_target;
  logic       hit;
  logic       peak;
  logic       expected;
  logic       found;
  logic       confirm;
  logic       miss;
  logic       lose;
  logic       boundary;
  logic       restart;
  logic       judge;
  logic       filled;
  logic       point_centre;

  // The spacing comes from the code copied at the last pilot position, the one that framed the
  // codeword in progress, even while unlocked. A code written during a track would otherwise
  // move the expected position, and once it falls behind the symbol count the track never ends.
  assign block_length = (held_code == 2'd0) ? 10'd160 : (held_code == 2'd1) ? 10'd288 : 10'd544;
  assign lock_target  = (active_sync[11:8] == 4'd0) ? 4'd1 : active_sync[11:8];
  assign loss_target  = (active_sync[15:12] == 4'd0) ? 4'd1 : active_sync[15:12];

  assign restart  = resync || stream_lost || samples_lost;
  assign judge    = done && !restart;
  assign filled   = symbol_count >= 10'd37;
  assign hit      = metric_last >= {1'b0, active_sync[5:0], 2'b00};
  assign peak     = (metric_last >= metric_before) && (metric_last > metric);
  assign expected = tracking && last_centre && (symbol_count == block_length);
  assign found    = judge && !tracking && filled && hit && peak;
  assign confirm  = judge && expected && hit;
  assign miss     = judge && expected && !hit;
  assign lose     = miss && in_lock && (misses + 4'd1 >= loss_target);
  assign boundary = found || confirm || (miss && in_lock && !lose);

  // A detection on a mid-symbol point moves the symbol grid by half a symbol.
  assign point_centre = found ? 1'b0 : !last_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_lock      <= 1'b0;
      tracking     <= 1'b0;
      lock_count   <= '0;
      misses       <= '0;
      last_centre  <= 1'b0;
      symbol_count <= '0;
    end else if (restart) begin
      in_lock      <= 1'b0;
      tracking     <= 1'b0;
      lock_count   <= '0;
      misses       <= '0;
      symbol_count <= '0;
    end else if (done) begin
      last_centre <= point_centre;
      if (found) begin
        tracking   <= 1'b1;
        lock_count <= 4'd1;
        in_lock    <= (lock_target == 4'd1);
      end
      if (confirm) begin
        misses <= '0;
        if (lock_count != 4'hf) begin
          lock_count <= lock_count + 4'd1;
        end
        if (!in_lock) begin
          in_lock <= (lock_count + 4'd1 >= lock_target);
        end
      end
      if (miss) begin
        misses <= misses + 4'd1;
        if (!in_lock || lose) begin
          in_lock    <= 1'b0;
          tracking   <= 1'b0;
          lock_count <= '0;
          misses     <= '0;
        end
      end
      if (boundary) begin
        symbol_count <= '0;
      end else if (point_centre && symbol_count != 10'h3ff) begin
        symbol_count <= symbol_count + 10'd1;
      end
    end
  end

  logic held_clk;

  tcr_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (boundary),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_code  <= code;
    held_pilot <= pilot;
    held_sync  <= sync_setting;
    held_loop  <= loop_setting;
  end

  // LOOP FILTERS
  // A detection starts an update and drops the points behind the judged one's neighbour. No
  // point is issued until the corrections are in, so the codeword's first symbols take them.
  assign update_start = found || confirm;

  tcr_loop_update u_update (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (update_start),
    .first                (found),
    .second               (confirm && lock_count == 4'd1),
    .pilot_i              (last_pilot_i),
    .pilot_q              (last_pilot_q),
    .timing_i             (timing_i),
    .timing_q             (timing_q),
    .loop_setting         (active_loop),
    .code                 (active_code),
    .clear                (resync),
    .missed               (miss),
    .busy                 (updating),
    .carrier_adjust_valid (carrier_adjust_valid),
    .carrier_adjust       (carrier_adjust),
    .carrier_frequency    (carrier_frequency),
    .timing_adjust_valid  (timing_adjust_valid),
    .timing_adjust        (timing_adjust),
    .timing_rate          (timing_rate)
  );

  // CODEWORD FRAMING
  // An abandoned codeword is flagged one cycle ahead of the start that replaces it.
  logic       cw_active;
  logic [8:0] cw_index;
  logic [8:0] cw_last;
  logic       start_pending;
  logic       missed_pending;
  logic       emit;

  assign emit = judge && point_centre && cw_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_active       <= 1'b0;
      cw_index        <= '0;
      cw_last         <= '0;
      start_pending   <= 1'b0;
      missed_pending  <= 1'b0;
      cw_start        <= 1'b0;
      cw_abort        <= 1'b0;
      cw_code         <= '0;
      cw_pilot_missed <= 1'b0;
      sym_valid       <= 1'b0;
    end else begin
      start_pending <= 1'b0;
      cw_start      <= start_pending;
      cw_abort      <= 1'b0;
      sym_valid     <= emit;
      if (start_pending) begin
        cw_pilot_missed <= missed_pending;
      end
      if (restart) begin
        cw_active <= 1'b0;
        cw_abort  <= cw_active;
      end else if (boundary) begin
        cw_abort <= cw_active;
        if (enable) begin
          cw_active      <= 1'b1;
          cw_index       <= '0;
          cw_last        <= (code == 2'd0) ? 9'd127 : (code == 2'd1) ? 9'd255 : 9'd511;
          cw_code        <= code;
          start_pending  <= 1'b1;
          missed_pending <= miss;
        end else begin
          cw_active <= 1'b0;
        end
      end else if (emit) begin
        cw_index <= cw_index + 9'd1;
        if (cw_index == cw_last) begin
          cw_active <= 1'b0;
        end
      end
    end
  end

  logic symbol_clk;

  tcr_clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    sym_data <= {point_i, point_q};
  end

  // REGISTER DOMAIN OUTPUTS
  // These cross to clk_reg, so they are cleared on a clock edge. The core reset clears in_lock,
  // lock_seen and the frequency between edges. lock_step is reset with them, so a reset can make
  // it fall but never rise, and event_first then resolves it for the event registers. A reset
  // never raises an event this way, and a lock change in the two cycles before it can be lost.
  logic        lock_seen;
  logic        lock_change;
  logic        lock_step;
  logic        event_first;
  logic        event_second;
  logic        running;
  logic [15:0] frequency_first;
  logic [15:0] frequency_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen <= 1'b0;
      lock_step <= 1'b0;
    end else begin
      lock_seen <= in_lock;
      lock_step <= lock_change;
    end
  end

  assign lock_change = (lock_seen != in_lock);

  // A frequency word taken at the first edge after the assertion can be mixed. It is held one
  // more cycle and dropped if running, taken at that later edge, shows the reset.
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      locked           <= 1'b0;
      event_first      <= 1'b0;
      event_second     <= 1'b0;
      lock_event       <= 1'b0;
      frequency_first  <= '0;
      frequency_second <= '0;
      frequency        <= '0;
    end else begin
      locked           <= in_lock;
      event_first      <= lock_step;
      event_second     <= event_first;
      lock_event       <= event_first | event_second;
      frequency_first  <= carrier_frequency;
      frequency_second <= frequency_first;
      if (running) begin
        frequency <= frequency_second;
      end
    end
  end

endmodule
