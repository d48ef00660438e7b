// AXI4-Lite register file with the interrupts and the frame counters.
module tcr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,       // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,       // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // INTERRUPTS
  output logic        irq_lock,
  output logic        irq_frame,

  // CORE STATUS
  input  logic        core_rst_n,          // raw pin
  input  logic        locked,
  input  logic        lock_event,
  input  logic        busy,
  input  logic        pending,
  input  logic        frame_event,
  input  logic        failed_event,
  input  logic        drop_event,
  input  logic [15:0] phase,
  input  logic [15:0] frequency,
  input  logic [15:0] drop_count_gray,     // sample domain

  // CONFIGURATION AND COMMANDS
  output logic        enable,
  output logic [1:0]  code,
  output logic        et_enable,
  output logic [3:0]  cap1,
  output logic [3:0]  cap2,
  output logic [7:0]  scale,
  output logic [31:0] pilot,
  output logic [15:0] sync_setting,
  output logic [15:0] loop_setting,
  output logic        resync
);

  // REGISTER MAP
  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CTRL         = 10'h001;
  localparam logic [9:0] CAPS         = 10'h002;
  localparam logic [9:0] LLR          = 10'h003;
  localparam logic [9:0] PILOT        = 10'h004;
  localparam logic [9:0] SYNC         = 10'h005;
  localparam logic [9:0] LOOP         = 10'h006;
  localparam logic [9:0] IRQ_ENABLE   = 10'h007;
  localparam logic [9:0] IRQ_STATUS   = 10'h008;
  localparam logic [9:0] STATUS       = 10'h009;
  localparam logic [9:0] FRAME_COUNT  = 10'h00A;
  localparam logic [9:0] SAMPLE_DROPS = 10'h00B;
  localparam logic [9:0] COMMAND      = 10'h00C;
  localparam logic [9:0] PHASE        = 10'h00D;

  localparam logic [31:0] ID_VALUE    = 32'h5443_5201;
  localparam logic [31:0] PILOT_RESET = 32'h0347_76C7;
  localparam logic [15:0] SYNC_RESET  = 16'h3219;
  localparam logic [15:0] LOOP_RESET  = 16'h4221;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_ready;
  logic        write_open;
  logic        read_ready;
  logic        write_fire;
  logic        write_taken;
  logic        read_fire;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic        write_mapped;
  logic        read_mapped;
  logic        core_running;
  logic        command_write;
  logic        clear_counters;
  logic        status_clear;
  logic [5:0]  sync_threshold;
  logic [7:0]  sync_counts;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [15:0] sent_count;
  logic [15:0] dropped_count;
  logic [15:0] failed_count;
  logic [15:0] drop_gray_sync;
  logic [15:0] sample_drops;
  logic        gray_parity;
  logic [31:0] read_value;

  // CORE RESET AND SAMPLE DROPS
  // Neither synchronizer is reset. The clock runs during every reset, so both show the
  // pin and the sample count as they are from the first cycle after reg_rst_n is released.
  tcr_sync #(
    .WIDTH (1)
  ) u_core_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  tcr_sync #(
    .WIDTH (16)
  ) u_drop_count_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (drop_count_gray),
    .q     (drop_gray_sync)
  );

  always_comb begin
    gray_parity = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      gray_parity     = gray_parity ^ drop_gray_sync[i];
      sample_drops[i] = gray_parity;
    end
  end

  // WRITE CHANNEL
  // Both ready signals rise together once address and data are offered and the previous
  // response has gone, so a write is one transfer on each channel.
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign write_fire     = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_address  = s_axil_awaddr[11:2];
  assign write_mapped   = write_address <= PHASE;
  assign write_taken    = write_open & s_axil_awvalid & s_axil_wvalid;
  assign command_write  = write_taken & (write_address == COMMAND) & core_running & s_axil_wstrb[0];
  assign clear_counters = command_write & s_axil_wdata[1];
  assign status_clear   = write_fire & (write_address == IRQ_STATUS) & s_axil_wstrb[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid & clear_n;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= (!write_mapped || (write_address == COMMAND && !core_running)) ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // The reset clears write_ready between edges, so the registers that the core reads take their
  // writes from write_open, a copy cleared on an edge. It closes at the first or second edge
  // after the assertion, and every field of a write takes the same decision. Each copy also
  // waits for the other's release, which the two synchronizers can give one edge apart.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid & rst_n;
    end
  end

  // READ CHANNEL
  assign s_axil_arready = read_ready;
  assign read_fire      = read_ready & s_axil_arvalid;
  assign read_address   = s_axil_araddr[11:2];
  assign read_mapped    = read_address <= PHASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= OKAY;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~s_axil_rvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= read_mapped ? OKAY : SLVERR;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_comb begin
    case (read_address)
      ID:           read_value = ID_VALUE;
      CTRL:         read_value = {28'd0, et_enable, code, enable};
      CAPS:         read_value = {24'd0, cap2, cap1};
      LLR:          read_value = {24'd0, scale};
      PILOT:        read_value = pilot;
      SYNC:         read_value = {16'd0, sync_setting};
      LOOP:         read_value = {16'd0, loop_setting};
      IRQ_ENABLE:   read_value = {30'd0, irq_enable};
      IRQ_STATUS:   read_value = {30'd0, irq_status};
      STATUS:       read_value = {28'd0, pending, busy, ~core_running, locked};
      FRAME_COUNT:  read_value = {dropped_count, sent_count};
      SAMPLE_DROPS: read_value = {failed_count, sample_drops};
      PHASE:        read_value = {frequency, phase};
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

  // CONFIGURATION
  // These outputs are read by the core, so they are cleared on a clock edge only.
  assign sync_setting = {sync_counts, 2'b00, sync_threshold};

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      {et_enable, code, enable} <= 4'hD;
      {cap2, cap1}              <= 8'hFF;
      scale                     <= 8'h40;
      pilot                     <= PILOT_RESET;
      sync_threshold            <= SYNC_RESET[5:0];
      sync_counts               <= SYNC_RESET[15:8];
      loop_setting              <= LOOP_RESET;
    end else if (write_taken) begin
      if (write_address == CTRL && s_axil_wstrb[0]) begin
        {et_enable, code, enable} <= s_axil_wdata[3:0];
      end
      if (write_address == CAPS && s_axil_wstrb[0]) begin
        {cap2, cap1} <= s_axil_wdata[7:0];
      end
      if (write_address == LLR && s_axil_wstrb[0]) begin
        scale <= s_axil_wdata[7:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_address == PILOT && s_axil_wstrb[b]) begin
          pilot[8*b +: 8] <= s_axil_wdata[8*b +: 8];
        end
      end
      if (write_address == SYNC && s_axil_wstrb[0]) begin
        sync_threshold <= s_axil_wdata[5:0];
      end
      if (write_address == SYNC && s_axil_wstrb[1]) begin
        sync_counts <= s_axil_wdata[15:8];
      end
      for (int b = 0; b < 2; b++) begin
        if (write_address == LOOP && s_axil_wstrb[b]) begin
          loop_setting[8*b +: 8] <= s_axil_wdata[8*b +: 8];
        end
      end
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      resync <= 1'b0;
    end else begin
      resync <= command_write & s_axil_wdata[0];
    end
  end

  // INTERRUPTS
  // An event in the cycle of a write-1-to-clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 2'b00;
      irq_status <= 2'b00;
      irq_lock   <= 1'b0;
      irq_frame  <= 1'b0;
    end else begin
      if (write_fire && write_address == IRQ_ENABLE && s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[1:0];
      end
      irq_status[0] <= lock_event | (irq_status[0] & ~(status_clear & s_axil_wdata[0]));
      irq_status[1] <= frame_event | (irq_status[1] & ~(status_clear & s_axil_wdata[1]));
      irq_lock      <= irq_status[0] & irq_enable[0];
      irq_frame     <= irq_status[1] & irq_enable[1];
    end
  end

  // COUNTERS
  // Events arrive as pulses of two core cycles, which this clock samples exactly once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count    <= '0;
      dropped_count <= '0;
      failed_count  <= '0;
    end else if (clear_counters) begin
      sent_count    <= '0;
      dropped_count <= '0;
      failed_count  <= '0;
    end else begin
      sent_count    <= sent_count + 16'(frame_event);
      dropped_count <= dropped_count + 16'(drop_event);
      failed_count  <= failed_count + 16'(failed_event);
    end
  end

endmodule
