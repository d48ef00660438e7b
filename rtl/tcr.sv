// Grasswren telecommand receiver and LDPC decoder.
module tcr #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        clk_sample,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        sample_rst_n,

  // SAMPLES
  input  logic [23:0] smp_data,
  input  logic        smp_valid,

  // STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [0:0]  m_axis_tuser,

  // REGISTERS
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq_lock,
  output logic        irq_frame,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,             // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic core_clear_n;
  logic reg_rst_n_sync;
  logic reg_clear_n;

  tcr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync),
    .clear_n   (core_clear_n)
  );

  tcr_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n_sync),
    .clear_n   (reg_clear_n)
  );

  assign scan_out = '0;

  // INPUT FIFO
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        samples_lost;
  logic [15:0] drop_count_gray;

  tcr_in_fifo u_fifo (
    .clk_sample      (clk_sample),
    .sample_rst_n    (sample_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .samples_lost    (samples_lost),
    .drop_count_gray (drop_count_gray)
  );

  // REGISTER COMMANDS
  // The register domain holds a command for one of its cycles, which is two core cycles,
  // so the core acts on the rising edge only.
  logic resync_command;
  logic resync_seen;
  logic resync;

  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      resync_seen <= 1'b0;
      resync      <= 1'b0;
    end else begin
      resync_seen <= resync_command;
      resync      <= resync_command & ~resync_seen;
    end
  end

  // CARRIER AND TIMING LOOP
  logic        enable;
  logic [1:0]  ctrl_code;
  logic        et_enable;
  logic [3:0]  cap1;
  logic [3:0]  cap2;
  logic [7:0]  scale;
  logic [31:0] pilot;
  logic [15:0] sync_setting;
  logic [15:0] loop_setting;
  logic        cw_start;
  logic [1:0]  cw_code;
  logic        cw_pilot_missed;
  logic        cw_abort;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        locked;
  logic        lock_event;
  logic [15:0] frequency;

  tcr_loop u_loop (
    .clk             (clk_core),
    .rst_n           (core_rst_n_sync),
    .clear_n         (core_clear_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .samples_lost    (samples_lost),
    .enable          (enable),
    .code            (ctrl_code),
    .pilot           (pilot),
    .sync_setting    (sync_setting),
    .loop_setting    (loop_setting),
    .resync          (resync),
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

  // SEQUENCER
  logic         fill_select;
  logic         fill_en;
  logic [8:0]   fill_addr;
  logic [31:0]  fill_data;
  logic         read0_en;
  logic [8:0]   read0_addr;
  logic [31:0]  read0_data;
  logic         read1_en;
  logic [8:0]   read1_addr;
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
  logic         dec_busy;
  logic         dec_done;
  logic         dec_converged;
  logic [3:0]   dec_iterations;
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

  tcr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk_core),
    .rst_n             (core_rst_n_sync),
    .clear_n           (core_clear_n),
    .enable            (enable),
    .et_enable         (et_enable),
    .cap1              (cap1),
    .cap2              (cap2),
    .scale             (scale),
    .cw_start          (cw_start),
    .cw_code           (cw_code),
    .cw_pilot_missed   (cw_pilot_missed),
    .cw_abort          (cw_abort),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .fill_select       (fill_select),
    .fill_en           (fill_en),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .read0_en          (read0_en),
    .read0_addr        (read0_addr),
    .read1_en          (read1_en),
    .read1_addr        (read1_addr),
    .read0_data        (read0_data),
    .read1_data        (read1_data),
    .llr_scale         (llr_scale),
    .llr_in_valid      (llr_in_valid),
    .llr_in_x0         (llr_in_x0),
    .llr_in_x1         (llr_in_x1),
    .llr_in_tag        (llr_in_tag),
    .llr_out_valid     (llr_out_valid),
    .llr_out0          (llr_out0),
    .llr_out1          (llr_out1),
    .llr_out_tag       (llr_out_tag),
    .llr_idle          (llr_idle),
    .reest_start       (reest_start),
    .reest_done        (reest_done),
    .reest_phase_valid (reest_phase_valid),
    .reest_phase       (reest_phase),
    .reest_host_read   (reest_host_read),
    .reest_host_addr   (reest_host_addr),
    .reest_read0_en    (reest_read0_en),
    .reest_read0_addr  (reest_read0_addr),
    .reest_read1_en    (reest_read1_en),
    .reest_read1_addr  (reest_read1_addr),
    .reest_llr_valid   (reest_llr_valid),
    .reest_llr_x       (reest_llr_x),
    .reest_llr_tag     (reest_llr_tag),
    .code              (code),
    .dec_start         (dec_start),
    .dec_cap           (dec_cap),
    .dec_et_enable     (dec_et_enable),
    .dec_busy          (dec_busy),
    .dec_done          (dec_done),
    .dec_converged     (dec_converged),
    .dec_iterations    (dec_iterations),
    .host_en           (host_en),
    .host_we           (host_we),
    .host_addr         (host_addr),
    .host_mask         (host_mask),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata),
    .frame_start       (frame_start),
    .status            (status),
    .frame_word_valid  (frame_word_valid),
    .frame_word_addr   (frame_word_addr),
    .frame_word_bits   (frame_word_bits),
    .frame_end         (frame_end),
    .slot_free         (slot_free),
    .busy              (busy),
    .phase             (phase),
    .drop_event        (drop_event)
  );

  // SYMBOL BUFFERS
  tcr_symbuf u_symbuf (
    .clk         (clk_core),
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

  // LLR SCALING
  tcr_llr u_llr (
    .clk       (clk_core),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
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

  // DECODER
  tcr_dec #(
    .LANES (LANES)
  ) u_dec (
    .clk        (clk_core),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .code       (code),
    .start      (dec_start),
    .cap        (dec_cap),
    .et_enable  (dec_et_enable),
    .busy       (dec_busy),
    .done       (dec_done),
    .converged  (dec_converged),
    .iterations (dec_iterations),
    .host_en    (host_en),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_mask  (host_mask),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata)
  );

  // RE-ESTIMATOR
  tcr_reest #(
    .LANES (LANES)
  ) u_reest (
    .clk         (clk_core),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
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

  // OUTPUT PACKER
  logic pending;
  logic frame_event;
  logic failed_event;

  tcr_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk              (clk_core),
    .rst_n            (core_rst_n_sync),
    .clear_n          (core_clear_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .status           (status),
    .code             (code),
    .frame_word_valid (frame_word_valid),
    .frame_word_addr  (frame_word_addr),
    .frame_word_bits  (frame_word_bits),
    .frame_end        (frame_end),
    .slot_free        (slot_free),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser[0]),
    .pending          (pending),
    .frame_event      (frame_event),
    .failed_event     (failed_event)
  );

  // REGISTER FILE
  tcr_regs u_regs (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n_sync),
    .clear_n         (reg_clear_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq_lock        (irq_lock),
    .irq_frame       (irq_frame),
    .core_rst_n      (core_rst_n),
    .locked          (locked),
    .lock_event      (lock_event),
    .busy            (busy),
    .pending         (pending),
    .frame_event     (frame_event),
    .failed_event    (failed_event),
    .drop_event      (drop_event),
    .phase           (phase),
    .frequency       (frequency),
    .drop_count_gray (drop_count_gray),
    .enable          (enable),
    .code            (ctrl_code),
    .et_enable       (et_enable),
    .cap1            (cap1),
    .cap2            (cap2),
    .scale           (scale),
    .pilot           (pilot),
    .sync_setting    (sync_setting),
    .loop_setting    (loop_setting),
    .resync          (resync_command)
  );

endmodule
