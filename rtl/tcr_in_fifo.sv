// Sample FIFO from clk_sample to clk_core, 16 entries, with Gray pointers and a drop counter.
module tcr_in_fifo (
  input  logic        clk_sample,
  input  logic        sample_rst_n,            // raw pin
  input  logic        clk_core,
  input  logic        core_rst_n,              // raw pin
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        samples_lost,            // core domain
  output logic [15:0] drop_count_gray
);

  // RESETS
  // Either reset clears both pointer sets, so neither side can see entries the other side has
  // forgotten. The drop counter follows the sample reset alone. The write side and the counter
  // share one synchronizer for the sample reset, so they are released at the same edge.
  logic both_rst_n;
  logic count_rst_n;
  logic write_core_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic read_clear_n;

  assign both_rst_n = sample_rst_n & core_rst_n;

  tcr_reset_sync u_count_reset (
    .clk       (clk_sample),
    .rst_in_n  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n     (count_rst_n),
    .clear_n   ()
  );

  tcr_reset_sync u_write_core_reset (
    .clk       (clk_sample),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (write_core_rst_n),
    .clear_n   ()
  );

  assign write_rst_n = count_rst_n & write_core_rst_n;

  // The core reset clears the read side at once, as it does the loop. A sample reset clears it
  // on a core clock edge instead, because the loop's registers, which that reset leaves alone,
  // take sample_valid and the sample. In test mode the pins bypass the synchronizers and a
  // sample reset pulse can fall between two core edges, so it clears the read side at once too.
  logic read_rst_in_n;

  assign read_rst_in_n = core_rst_n & (sample_rst_n | ~test_mode);

  tcr_reset_sync u_read_reset (
    .clk       (clk_core),
    .rst_in_n  (read_rst_in_n),
    .test_mode (test_mode),
    .rst_n     (read_rst_n),
    .clear_n   ()
  );

  tcr_reset_sync u_read_clear (
    .clk       (clk_core),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (),
    .clear_n   (read_clear_n)
  );

  // POINTERS
  logic [4:0] read_gray;
  logic [4:0] write_gray;

  // WRITE SIDE
  logic [4:0] write_pointer;
  logic [4:0] write_next;
  logic [4:0] read_gray_sync;
  logic       full;
  logic       write;

  assign write_next = write_pointer + 5'd1;
  assign full       = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
  assign write      = smp_valid && write_rst_n && !full;

  always_ff @(posedge clk_sample or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  tcr_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk   (clk_sample),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // STORAGE
  // Each entry has its own clock gate, opened only by a write to it.
  logic [23:0] entry [16];

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        entry_clk;
    logic [23:0] data;

    tcr_clock_gate u_gate (
      .clk     (clk_sample),
      .enable  (write && write_pointer[3:0] == 4'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= smp_data;
    end

    assign entry[k] = data;
  end

  // DROP COUNTER
  // A core reset clears write_rst_n and the pointers between clock edges, so the drop decision
  // passes two flops before it reaches the 32 counter flops. A reset near an edge then counts
  // its sample at that edge or the next, but the same way for every bit.
  logic        drop_request;
  logic        drop;
  logic [15:0] drop_count;
  logic [15:0] drop_next;

  assign drop_request = smp_valid && (!write_rst_n || full);

  tcr_sync u_drop_sync (
    .clk   (clk_sample),
    .rst_n (count_rst_n),
    .d     (drop_request),
    .q     (drop)
  );

  assign drop_next = drop_count + 16'd1;

  always_ff @(posedge clk_sample or negedge count_rst_n) begin
    if (!count_rst_n) begin
      drop_count      <= '0;
      drop_count_gray <= '0;
    end else if (drop) begin
      drop_count      <= drop_next;
      drop_count_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // READ SIDE
  // One read every four cycles at most, which the loop's derotator needs. Writes come every
  // five cycles, so the FIFO still drains. The entry is picked by a one-hot copy of the read
  // pointer, which costs far fewer cells than a 16-way multiplexer.
  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic [15:0] read_select;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_gray_seen;
  logic [1:0]  pause;
  logic        empty;
  logic        read;
  logic [23:0] read_data;

  tcr_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // A sample reset clears the write pointer at once but this side only after its own clear
  // has passed two flops, which can take one edge longer than the pointer's synchronizer.
  // write_gray_seen delays the pointer by one more edge, so the jump never reaches a read.
  assign read_next = read_pointer + 5'd1;
  assign empty     = (read_gray == write_gray_seen);
  assign read      = read_clear_n && !empty && (pause == 2'd0);

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer    <= '0;
      read_select     <= 16'd1;
      read_gray       <= '0;
      write_gray_seen <= '0;
      pause           <= '0;
      sample_valid    <= 1'b0;
    end else if (!read_clear_n) begin
      read_pointer    <= '0;
      read_select     <= 16'd1;
      read_gray       <= '0;
      write_gray_seen <= '0;
      pause           <= '0;
      sample_valid    <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      sample_valid    <= read;
      if (read) begin
        read_pointer <= read_next;
        read_select  <= {read_select[14:0], read_select[15]};
        read_gray    <= read_next ^ (read_next >> 1);
        pause        <= 2'd3;
      end else if (pause != 2'd0) begin
        pause <= pause - 2'd1;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < 16; k++) begin
      read_data = read_data | (entry[k] & {24{read_select[k]}});
    end
  end

  logic output_clk;

  tcr_clock_gate u_output_gate (
    .clk     (clk_core),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sample_i <= read_data[23:12];
    sample_q <= read_data[11:0];
  end

  // LOST SAMPLES
  // The loop restarts while this side is cleared and for every dropped sample, since it can no
  // longer trust its symbol count. A drop lasts a whole sample cycle, five core cycles.
  logic drop_seen;

  tcr_sync u_drop_seen_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (drop),
    .q     (drop_seen)
  );

  assign samples_lost = !read_clear_n || drop_seen;

endmodule
