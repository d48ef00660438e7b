// Two-slot frame store and the AXI4-Stream master of decoded frames.
module tcr_packer
  import tcr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        scan_en,

  // FRAMES FROM THE SEQUENCER
  input  logic        frame_start,
  input  logic [31:0] status,
  input  logic [1:0]  code,
  input  logic        frame_word_valid,
  input  logic [7:0]  frame_word_addr,
  input  logic [15:0] frame_word_bits,
  input  logic        frame_end,
  output logic        slot_free,

  // STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // TO THE REGISTERS
  output logic        pending,
  output logic        frame_event,
  output logic        failed_event
);

  localparam int WORDS = 16;                 // physical posterior words of n = 512 information bits
  localparam int DECODED_BIT = 12;

  logic              write_slot;
  logic              read_slot;
  logic [1:0]        slot_full;
  logic [3:0]        beat;                   // beat on the port, 0 for the status beat
  logic [2:0]        next_word;
  logic [2:0]        last_word;
  logic [31:0]       slot_status [2];
  logic [1:0]        slot_code [2];
  logic [15:0]       store [2][WORDS];
  logic [1:0]        read_code;
  logic [16*WORDS-1:0] read_words;
  logic [31:0]       beats_128 [2];
  logic [31:0]       beats_256 [4];
  logic [31:0]       beats_512 [8];
  logic [31:0]       next_data;
  logic              advance;
  logic              frame_done;
  logic              frame_failed;
  logic              frame_first;
  logic              frame_second;
  logic              frame_decoded;          // DECODED of the frame on the port
  logic              decoded_seen;
  logic              failed_second;

  // FRAME STORE
  // Every word has its own clock gate, so a slot idles between frames and a word
  // needs no enable multiplexer.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic status_clock;

    tcr_clock_gate u_status_gate (
      .clk     (clk),
      .enable  (frame_start & (write_slot == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (status_clock)
    );

    logic [30:0] status_word;              // status without its reserved bit 15
    logic [1:0]  code_word;

    always_ff @(posedge status_clock) begin
      status_word <= {status[31:16], status[14:0]};
      code_word   <= code;
    end

    // Bit 15 is reserved and stored nowhere. As a register it held a constant that a flat read of
    // the RTL removes and this block's synthesis, which maps each module on its own, keeps.
    assign slot_status[slot] = {status_word[30:15], 1'b0, status_word[14:0]};
    assign slot_code[slot]   = code_word;

    for (genvar address = 0; address < WORDS; address++) begin : g_word
      logic word_clock;

      tcr_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (frame_word_valid & (write_slot == 1'(slot)) & (frame_word_addr[3:0] == 4'(address))),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      logic [15:0] bits;

      always_ff @(posedge word_clock) begin
        bits <= frame_word_bits;
      end

      assign store[slot][address] = bits;
    end
  end

  // SLOTS
  assign slot_free    = ~slot_full[write_slot];
  assign advance      = m_axis_tvalid & m_axis_tready;
  assign frame_done   = advance & m_axis_tlast;
  assign frame_failed = frame_first & ~decoded_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      slot_full  <= 2'b00;
    end else begin
      if (frame_end) begin
        write_slot <= ~write_slot;
      end
      if (frame_done) begin
        read_slot <= ~read_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (frame_end && write_slot == 1'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (frame_done && read_slot == 1'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  // BIT ORDER
  // Data beat k, bit j carries information bit 32k + j, read from its posterior word and
  // position in the slot being sent.
  assign read_code = slot_code[read_slot];

  for (genvar address = 0; address < WORDS; address++) begin : g_read
    assign read_words[16*address +: 16] = store[read_slot][address];
  end

  for (genvar word = 0; word < 8; word++) begin : g_beat
    for (genvar position = 0; position < 32; position++) begin : g_bit
      if (word < 2) begin : g_128
        localparam logic [11:0] FROM = pb_location(CODE_128, LANES, 9'(32 * word + position));
        assign beats_128[word][position] = read_words[FROM[7:0]];
      end
      if (word < 4) begin : g_256
        localparam logic [11:0] FROM = pb_location(CODE_256, LANES, 9'(32 * word + position));
        assign beats_256[word][position] = read_words[FROM[7:0]];
      end
      localparam logic [11:0] FROM_512 = pb_location(CODE_512, LANES, 9'(32 * word + position));
      assign beats_512[word][position] = read_words[FROM_512[7:0]];
    end
  end

  assign next_word = beat[2:0];

  always_comb begin
    case (read_code)
      CODE_128: next_data = beats_128[next_word[0]];
      CODE_256: next_data = beats_256[next_word[1:0]];
      default:  next_data = beats_512[next_word];
    endcase
  end

  always_comb begin
    case (read_code)
      CODE_128: last_word = 3'd1;
      CODE_256: last_word = 3'd3;
      default:  last_word = 3'd7;
    endcase
  end

  // STREAM CONTROL
  // A frame's status beat is loaded one cycle after the previous frame ends, which keeps
  // tready off the slot multiplexers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      beat          <= '0;
    end else if (!m_axis_tvalid) begin
      m_axis_tvalid <= slot_full[read_slot];
      beat          <= '0;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= ~m_axis_tlast;
      beat          <= beat + 4'd1;
    end
  end

  // STREAM DATA
  always_ff @(posedge clk) begin
    if (!m_axis_tvalid) begin
      m_axis_tdata  <= slot_status[read_slot];
      m_axis_tuser  <= 1'b1;
      m_axis_tlast  <= 1'b0;
      frame_decoded <= slot_status[read_slot][DECODED_BIT];
    end else if (m_axis_tready) begin
      m_axis_tdata <= next_data;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= (next_word == last_word);
    end
  end

  // EVENTS
  // Each event is held for exactly two core cycles, so one register clock edge samples it. The
  // core reset can only lower frame_done, and frame_first resolves it for the event registers.
  // The failed flag is taken from frame_first and a copy of DECODED made at the same edge, so
  // both counts take the same decision.
  always_ff @(posedge clk) begin
    decoded_seen <= frame_decoded;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      frame_first   <= 1'b0;
      frame_second  <= 1'b0;
      frame_event   <= 1'b0;
      failed_second <= 1'b0;
      failed_event  <= 1'b0;
      pending       <= 1'b0;
    end else begin
      frame_first   <= frame_done;
      frame_second  <= frame_first;
      frame_event   <= frame_first | frame_second;
      failed_second <= frame_failed;
      failed_event  <= frame_failed | failed_second;
      pending       <= |slot_full;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (frame_start) begin
      assert (slot_free);
    end
    if (frame_word_valid) begin
      assert (frame_word_addr[7:4] == 4'd0);
    end
  end

endmodule
