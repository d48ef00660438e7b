// Port bench: acquisition, sample reset and carrier phase step, seen at the block's pins.
`timescale 1ns/1ps
module tb_ports;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_CAPS         = 12'h008;
  localparam logic [11:0] REG_LLR          = 12'h00C;
  localparam logic [11:0] REG_SYNC         = 12'h014;
  localparam logic [11:0] REG_LOOP         = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h020;
  localparam logic [11:0] REG_STATUS       = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h028;
  localparam logic [11:0] REG_SAMPLE_DROPS = 12'h02C;
  localparam logic [11:0] REG_PHASE        = 12'h034;

  localparam int SAMPLE_LIMIT = 1 << 15;
  localparam int CODEWORD_LIMIT = 32;
  localparam int FRAME_LIMIT = 64;

  // CLOCKS
  // clk_reg is clk_core divided by two with rising edges aligned. The sample clock runs 480 ppm
  // slow, so that its edges drift across the core edges.
  localparam real CORE_PERIOD = 12.5;
  localparam real SAMPLE_PERIOD = 5.0 * CORE_PERIOD * 1.00048;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_sample = 1'b0;
  bit core_clocks_on = 1'b1;
  longint core_cycle = 0;

  // clk_core and clk_reg stop together, low, and keep their alignment.
  initial begin
    fork
      forever begin
        #(CORE_PERIOD / 2.0);
        if (core_clocks_on) begin
          clk_core = 1'b1;
          clk_reg = ~clk_reg;
        end
        #(CORE_PERIOD / 2.0);
        clk_core = 1'b0;
      end
      begin
        #(0.37 * CORE_PERIOD);
        forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
      end
    join
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // DUT
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic [23:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq_lock;
  logic        irq_frame;
  logic [7:0]  scan_out;

  tcr dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .clk_sample     (clk_sample),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .sample_rst_n   (sample_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq_lock       (irq_lock),
    .irq_frame      (irq_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("%0.1f ns CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    note($sformatf("frames %0d, check failures %0d", frames_received, errors));
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
    wait (1'b0);
  endtask

  // CASE DATA
  logic [31:0] samples [SAMPLE_LIMIT];
  logic [31:0] frame_words [10 * CODEWORD_LIMIT];
  logic [31:0] meta [8];
  int sample_count = 0;
  int codeword_count = 0;
  int case_ctrl;
  int case_caps;
  int case_llr;
  int case_sync;
  int case_frequency;
  int code_field;
  int code_length;
  int pilot_sample [CODEWORD_LIMIT];
  logic [31:0] sent_bits [CODEWORD_LIMIT][8];

  task automatic load_case(input string directory);
    int handle;
    foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
    foreach (samples[i]) samples[i] = 32'hFFFF_FFFF;
    foreach (frame_words[i]) frame_words[i] = 32'hFFFF_FFFF;
    handle = $fopen({directory, "/meta.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("no case in %s", directory));
      finish_run();
    end
    $fclose(handle);
    $readmemh({directory, "/meta.hex"}, meta);
    $readmemh({directory, "/frames.hex"}, frame_words);
    $readmemh({directory, "/samples.hex"}, samples);

    sample_count = int'(meta[0]);
    codeword_count = int'(meta[1]);
    case_ctrl = int'(meta[2]);
    case_caps = int'(meta[3]);
    case_llr = int'(meta[4]);
    case_sync = int'(meta[5]);
    case_frequency = int'($signed(meta[6][15:0]));
    if (meta[6] === 32'hFFFF_FFFF || sample_count <= 0 || sample_count >= SAMPLE_LIMIT || codeword_count <= 0
        || codeword_count > CODEWORD_LIMIT || samples[sample_count - 1] === 32'hFFFF_FFFF
        || samples[sample_count] !== 32'hFFFF_FFFF || frame_words[10 * codeword_count - 1] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s unreadable or out of range", directory));
      finish_run();
    end
    code_field = int'(frame_words[0][1:0]);
    code_length = 128 << code_field;
    for (int k = 0; k < codeword_count; k++) begin
      pilot_sample[k] = int'(frame_words[10 * k + 1]);
      for (int w = 0; w < 8; w++) sent_bits[k][w] = frame_words[10 * k + 2 + w];
    end
    note($sformatf("case %s: %0d samples, %0d codewords of n = %0d", directory, sample_count, codeword_count,
                   code_length));
  endtask

  function automatic int codeword_middle(input int k);
    return pilot_sample[k] + 64 + code_length;
  endfunction

  // SAMPLE SOURCE
  // The transmitter never stops, so samples presented during a sample reset are lost.
  int sample_index = 0;
  int sample_limit = SAMPLE_LIMIT;      // samples presented up to this index only
  bit stream_on = 1'b0;

  always @(posedge clk_sample) begin
    if (smp_valid) sample_index++;
    smp_valid <= stream_on && sample_index < sample_count && sample_index < sample_limit;
    smp_data <= samples[sample_index][23:0];
  end

  task automatic wait_sample(input int index);
    while (sample_index < index) @(posedge clk_sample);
  endtask

  // REGISTER ACCESS
  // Requests are driven on falling edges of clk_reg and responses taken at rising edges.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < 200);
    @(negedge clk_reg);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!s_axil_bvalid && waited < 200);
    if (waited >= 200) fail($sformatf("write to %03h not answered", address));
    else if (s_axil_bresp !== 2'd0) fail($sformatf("write to %03h answered %0d", address, s_axil_bresp));
    @(negedge clk_reg);
    s_axil_bready <= 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!s_axil_arready && waited < 200);
    @(negedge clk_reg);
    s_axil_arvalid <= 1'b0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!s_axil_rvalid && waited < 200);
    data = s_axil_rdata;
    if (waited >= 200) fail($sformatf("read of %03h not answered", address));
    else if (s_axil_rresp !== 2'd0 || $isunknown(data)) fail($sformatf("read of %03h: %08h, response %0d", address,
                                                                      data, s_axil_rresp));
    @(negedge clk_reg);
    s_axil_rready <= 1'b0;
  endtask

  // STREAM MONITOR
  // Each frame is matched against every codeword sent, by its information bits.
  logic [31:0] frame_status [FRAME_LIMIT];
  int frame_codeword [FRAME_LIMIT];     // codeword whose bits the frame carries, -1 for none
  longint frame_cycle [FRAME_LIMIT];
  int frames_received = 0;
  bit in_frame = 1'b0;
  bit idle_due = 1'b0;
  int beats_taken = 0;
  logic [31:0] status_word;
  logic [31:0] beats [8];

  function automatic int matching_codeword(input int beat_count);
    for (int k = 0; k < codeword_count; k++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < beat_count; w++) if (beats[w] !== sent_bits[k][w]) same = 1'b0;
      if (same) return k;
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (core_rst_n && core_cycle > 8) begin
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (idle_due && m_axis_tvalid) fail("no idle cycle after m_axis_tlast");
      idle_due = 1'b0;
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tuser) begin
          if (in_frame) fail("status beat inside a frame");
          if (m_axis_tlast) fail("status beat carries m_axis_tlast");
          in_frame = 1'b1;
          status_word = m_axis_tdata;
          beats_taken = 0;
        end else if (!in_frame) begin
          fail("data beat outside a frame");
        end else begin
          beats[beats_taken] = m_axis_tdata;
          beats_taken++;
          if (m_axis_tlast != (beats_taken == code_length / 64)) begin
            fail($sformatf("m_axis_tlast %0d on data beat %0d of %0d", m_axis_tlast, beats_taken, code_length / 64));
          end
          if (m_axis_tlast || beats_taken == code_length / 64) begin
            in_frame = 1'b0;
            idle_due = m_axis_tlast;
            if (frames_received < FRAME_LIMIT) begin
              frame_status[frames_received] = status_word;
              frame_codeword[frames_received] = matching_codeword(beats_taken);
              frame_cycle[frames_received] = core_cycle;
              note($sformatf("frame %0d: status %08h, carries codeword %0d", frames_received, status_word,
                             frame_codeword[frames_received]));
            end
            frames_received++;
          end
        end
      end
    end
  end

  // STATUS BEAT FIELDS
  function automatic bit decoded(input int f);
    return frame_status[f][12];
  endfunction

  function automatic bit pilot_missed(input int f);
    return frame_status[f][14];
  endfunction

  // Checks that hold in every run: the code, bit 15, and no decoded frame with bits never sent.
  // Only the carrier runs near the edge of the loop's range start the last check at a later
  // frame, because two pilots cannot tell a phase step of 180 degrees from an offset of half a
  // cycle a block, and a codeword derotated 180 degrees off decodes to its complement.
  function automatic void check_every_frame(input int sent_from = 0);
    for (int f = 0; f < frames_received && f < FRAME_LIMIT; f++) begin
      if (int'(frame_status[f][9:8]) != code_field) fail($sformatf("frame %0d: CODE %0d, %0d sent", f,
                                                                   frame_status[f][9:8], code_field));
      if (frame_status[f][15]) fail($sformatf("frame %0d: status bit 15 set", f));
      if (decoded(f) && frame_codeword[f] < 0 && f >= sent_from) begin
        fail($sformatf("frame %0d: DECODED 1 with information bits never sent (status %08h)", f, frame_status[f]));
      end
    end
  endfunction

  // Codeword k must leave exactly once, decoded, with its own bits, and after the codewords
  // before it.
  function automatic void expect_decoded(input int k);
    int found;
    found = 0;
    for (int f = 0; f < frames_received && f < FRAME_LIMIT; f++) begin
      if (frame_codeword[f] == k && decoded(f)) begin
        found++;
        for (int g = f + 1; g < frames_received && g < FRAME_LIMIT; g++) begin
          if (frame_codeword[g] >= 0 && frame_codeword[g] < k) begin
            fail($sformatf("frame %0d of codeword %0d follows codeword %0d", g, frame_codeword[g], k));
          end
        end
      end
    end
    if (found != 1) fail($sformatf("codeword %0d decoded in %0d frames, 1 expected", k, found));
  endfunction

  // Frames for every codeword, up to 20,000 core cycles past the end of the stream.
  task automatic drain();
    longint quiet_until;
    wait_sample(sample_count);
    quiet_until = core_cycle + 20_000;
    while (core_cycle < quiet_until && frames_received < codeword_count) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
  endtask

  // POWER-UP
  task automatic power_up();
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    repeat (8) @(posedge clk_sample);
    @(posedge clk_reg);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    sample_rst_n <= 1'b1;
    repeat (8) @(posedge clk_sample);
  endtask

  task automatic configure();
    logic [31:0] loop_gains;
    write_register(REG_CTRL, case_ctrl);
    write_register(REG_CAPS, case_caps);
    write_register(REG_LLR, case_llr);
    write_register(REG_SYNC, case_sync);
    if ($value$plusargs("loop=%h", loop_gains)) write_register(REG_LOOP, loop_gains);
  endtask

  // FIRST CODEWORD AFTER ACQUISITION
  // Every frame must pass at once and carry the sent bits, the first included. CTRL has ET_EN
  // at 0, so both passes run to the caps.
  task automatic test_first();
    configure();
    stream_on = 1'b1;
    drain();
    check_acquired();
  endtask

  function automatic void check_acquired();
    int cap1;
    int cap2;
    check_every_frame();
    cap1 = (case_caps & 15) == 0 ? 1 : case_caps & 15;
    cap2 = (case_caps >> 4 & 15) == 0 ? 1 : case_caps >> 4 & 15;
    if (frames_received != codeword_count) fail($sformatf("%0d frames for %0d codewords", frames_received,
                                                          codeword_count));
    for (int f = 0; f < frames_received && f < codeword_count; f++) begin
      logic [31:0] s;
      logic signed [7:0] phase;
      s = frame_status[f];
      phase = $signed(s[31:24]);
      if (s[7:0] != 8'(f) || !s[10] || !s[11] || !s[12] || s[13] || s[14] || int'(s[19:16]) != cap1
          || int'(s[23:20]) != cap2) begin
        fail($sformatf("frame %0d: status %08h, expected SEQ %0d, PASS1_OK, PASS2_RUN, DECODED, ITER %0d and %0d", f,
                       s, f, cap1, cap2));
      end
      if (phase > 32 || phase < -32) fail($sformatf("frame %0d: PHASE %0d beyond 45 degrees", f, phase));
      if (frame_codeword[f] != f) fail($sformatf("frame %0d carries the bits of codeword %0d", f, frame_codeword[f]));
    end
  endfunction

  // SAMPLE RESET IN MID-CODEWORD
  // The reset falls 7.5 ns before a sample edge, when the FIFO is empty, and rises 10 ns after
  // the second edge, so four samples are lost (two symbols).
  task automatic test_sample_reset(input int reset_codeword);
    logic [31:0] value;
    configure();
    write_register(REG_IRQ_ENABLE, 32'h1);
    stream_on = 1'b1;

    wait_sample(codeword_middle(reset_codeword - 1));
    read_register(REG_STATUS, value);
    if (!value[0]) fail("not locked in the codeword before the sample reset");
    write_register(REG_IRQ_STATUS, 32'h3);
    repeat (4) @(posedge clk_reg);
    if (irq_lock !== 1'b0) fail("irq_lock high after IRQ_STATUS.LOCK was cleared");

    wait_sample(codeword_middle(reset_codeword));
    #(SAMPLE_PERIOD - 7.5);
    sample_rst_n = 1'b0;
    repeat (2) @(posedge clk_sample);
    #10;
    sample_rst_n = 1'b1;
    note($sformatf("sample reset in codeword %0d, at sample %0d", reset_codeword, sample_index));

    // Loss of lock before the next pilot is due
    wait_sample(sample_index + 40);
    read_register(REG_STATUS, value);
    if (value[0]) fail("STATUS.LOCKED still 1 after the sample reset");
    read_register(REG_IRQ_STATUS, value);
    if (!value[0]) fail("IRQ_STATUS.LOCK not set by the sample reset");
    if (irq_lock !== 1'b1) fail("irq_lock low after the sample reset");

    // Relock by the codeword after next
    wait_sample(codeword_middle(reset_codeword + 2));
    read_register(REG_STATUS, value);
    if (!value[0]) fail($sformatf("not locked again by codeword %0d", reset_codeword + 2));

    drain();
    check_every_frame();
    for (int k = 0; k < codeword_count; k++) begin
      if (k != reset_codeword) expect_decoded(k);
    end
    for (int f = 0; f < frames_received && f < FRAME_LIMIT; f++) begin
      if (pilot_missed(f)) fail($sformatf("frame %0d: PILOT_MISSED in a noise-free stream (status %08h)", f,
                                          frame_status[f]));
    end
    read_register(REG_SAMPLE_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("SAMPLE_DROPS.SAMPLES %0d after the sample reset", value[15:0]));
    read_register(REG_FRAME_COUNT, value);
    if (int'(value[15:0]) != frames_received) fail($sformatf("FRAME_COUNT.SENT %0d, %0d frames taken", value[15:0],
                                                            frames_received));
  endtask

  // CARRIER PHASE STEP
  // Codewords must decode again from decode_from on. The FREQUENCY word must end within a
  // 32nd of a cycle a pilot block of the carrier offset, which is wider than the phase
  // detector's dead zone of about 7 degrees.
  task automatic test_step(input int decode_from);
    logic [31:0] value;
    int frequency;
    int tolerance;
    configure();
    stream_on = 1'b1;

    wait_sample(codeword_middle(codeword_count - 1));
    read_register(REG_STATUS, value);
    if (!value[0]) fail("not locked in the last codeword");
    read_register(REG_PHASE, value);
    frequency = int'($signed(value[31:16]));
    tolerance = (1 << 24) / 32 / (2 * (32 + code_length));
    note($sformatf("FREQUENCY %0d, carrier %0d, %0d allowed", frequency, case_frequency, tolerance));
    if (frequency > case_frequency + tolerance || frequency < case_frequency - tolerance) begin
      fail($sformatf("FREQUENCY %0d, the carrier's offset is %0d", frequency, case_frequency));
    end

    drain();
    check_every_frame();
    for (int k = decode_from; k < codeword_count; k++) expect_decoded(k);
  endtask

  // CARRIER NEAR THE EDGE OF THE RANGE
  // Offsets of 0.43 to 0.488 cycle a pilot block, with or without a phase step between the first
  // two pilots. Every codeword from decode_from on must decode with its own bits, and no frame
  // from decode_from on may carry bits never sent. The FREQUENCY word is held as in the step run.
  task automatic test_edge(input int decode_from);
    logic [31:0] value;
    int frequency;
    int tolerance;
    configure();
    stream_on = 1'b1;

    wait_sample(codeword_middle(codeword_count - 1));
    read_register(REG_STATUS, value);
    if (!value[0]) fail("not locked in the last codeword");
    read_register(REG_PHASE, value);
    frequency = int'($signed(value[31:16]));
    tolerance = (1 << 24) / 32 / (2 * (32 + code_length));
    note($sformatf("FREQUENCY %0d, carrier %0d, %0d allowed", frequency, case_frequency, tolerance));
    if (frequency > case_frequency + tolerance || frequency < case_frequency - tolerance) begin
      fail($sformatf("FREQUENCY %0d, the carrier's offset is %0d", frequency, case_frequency));
    end

    drain();
    check_every_frame(decode_from);
    for (int k = decode_from; k < codeword_count; k++) expect_decoded(k);
  endtask

  // CORE CLOCK PAUSE
  task automatic stop_core_clocks();
    @(negedge clk_reg);
    core_clocks_on = 1'b0;
  endtask

  // Both core clocks stop at the first pilot detection while samples keep coming. After the
  // pause the FIFO's backlog reaches the loop at the closest spacing, four core cycles, while
  // the loop update holds the interpolator, so its history fills to the deepest entries. A pause
  // shorter than the FIFO loses no sample, and the run must go on exactly as the first run.
  task automatic test_pause(input int offset, input int length);
    logic [31:0] value;
    configure();
    stream_on = 1'b1;
    wait_sample(pilot_sample[0] + offset);
    stop_core_clocks();
    repeat (length) @(posedge clk_sample);
    core_clocks_on = 1'b1;
    note($sformatf("core clocks stopped for %0d samples from sample %0d", length, pilot_sample[0] + offset));
    drain();
    check_acquired();
    read_register(REG_SAMPLE_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("SAMPLE_DROPS.SAMPLES %0d after a pause of %0d samples", value[15:0],
                                             length));
  endtask

  // FIFO OVERFLOW
  // With both core clocks stopped and the FIFO empty, the FIFO takes 16 of the samples presented
  // and drops the rest. The rounds start from write pointers 3 and 22, where the Gray pointer
  // of a full FIFO differs in bit 1 alone from the one three or one writes earlier. The rounds
  // use idle samples ahead of the first pilot, and the run then acquires as the first run does.
  task automatic test_overflow(input int presented);
    logic [31:0] value;
    int expected;
    configure();
    stream_on = 1'b1;
    expected = 0;
    for (int round = 0; round < 2; round++) begin
      sample_limit = sample_index + 3;
      wait_sample(sample_limit);
      repeat (50) @(posedge clk_sample);

      stop_core_clocks();
      sample_limit = sample_index + presented;
      wait_sample(sample_limit);
      repeat (4) @(posedge clk_sample);
      core_clocks_on = 1'b1;
      expected = expected + presented - 16;

      repeat (8) @(posedge clk_reg);
      read_register(REG_SAMPLE_DROPS, value);
      if (int'(value[15:0]) != expected) begin
        fail($sformatf("SAMPLE_DROPS.SAMPLES %0d after overflow %0d of %0d samples, %0d expected", value[15:0],
                       round + 1, presented, expected));
      end
    end
    if (sample_index + 2 * 37 >= pilot_sample[0] + 64) begin
      fail("no refill of 37 symbols between the overflow and the first pilot");
    end
    sample_limit = SAMPLE_LIMIT;
    drain();
    check_acquired();
  endtask

  // MAIN
  initial begin
    string test_name;
    string case_name;
    int value;
    test_name = "";
    case_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name);
    power_up();
    case (test_name)
      "first": test_first();
      "sample_reset": begin
        value = 4;
        void'($value$plusargs("reset_codeword=%d", value));
        test_sample_reset(value);
      end
      "step": begin
        value = 5;
        void'($value$plusargs("decode_from=%d", value));
        test_step(value);
      end
      "edge": begin
        value = 9;
        void'($value$plusargs("decode_from=%d", value));
        test_edge(value);
      end
      "pause": begin
        int length;
        value = 60;
        length = 8;
        void'($value$plusargs("pause_offset=%d", value));
        void'($value$plusargs("pause_length=%d", length));
        test_pause(value, length);
      end
      "overflow": begin
        value = 24;
        void'($value$plusargs("presented=%d", value));
        test_overflow(value);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #5ms;
    fail("watchdog");
    finish_run();
  end

endmodule
