// Register file on clk_smp and the acknowledge side of the register port crossing.
module acq_regs #(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // register port crossing
  input  logic         xreq,
  input  logic         port_we,
  input  logic [11:0]  port_addr,
  input  logic [31:0]  port_wdata,
  output logic         xack,
  output logic [31:0]  held_rdata,
  // configuration
  output logic         cfg_run,
  output logic         cfg_single,
  output logic [4:0]   cfg_groups,
  output logic [3:0]   cfg_nci_shift,
  output logic [7:0]   cfg_cfar_scale,
  output logic [15:0]  cfg_cfar_floor,
  output logic [7:0]   cfg_beam_mask,
  output logic [63:0]  cfg_trim,
  output logic [253:0] cfg_code,
  output logic         cmd_abort,
  // unit status
  input  logic         seq_busy,
  input  logic         seq_single_stop,
  input  logic         power_busy,
  input  logic         cfar_busy,
  input  logic         sample_taken,
  input  logic         surface_start,
  input  logic         run_end,
  input  logic         run_drop,
  output logic         units_busy,
  output logic [7:0]   run_number,
  // surface reads
  output logic         surface_request,
  output logic [8:0]   surface_delay,
  output logic [1:0]   surface_half,
  input  logic         surface_ack,
  input  logic [31:0]  surface_data
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_GROUPS = 12'h003;
  localparam logic [11:0] ADDR_NCI_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_CFAR_SCALE = 12'h005;
  localparam logic [11:0] ADDR_BEAM_MASK = 12'h006;
  localparam logic [11:0] ADDR_CFAR_FLOOR = 12'h007;
  localparam logic [11:0] ADDR_RUN_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h021;
  localparam logic [7:0] LANES_FIELD = 8'(LANES);

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    SURFACE,
    ACK
  } state_t;

  state_t      state;
  logic        request_level;
  logic        answered;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic        write_config;
  logic        config_allowed;
  logic        run_refused;
  logic        ctrl_performed;
  logic        ctrl_performed_last;
  logic        surface_access;
  logic        surface_in_range;
  logic [31:0] read_value;
  logic        busy;
  logic        write_error;
  logic        report_drop;
  logic        smp_gap;
  logic        smp_reset;
  logic        surface_valid;
  logic [15:0] run_count;
  logic [15:0] drop_count;
  logic        groups_clk;
  logic        nci_shift_clk;
  logic        cfar_scale_clk;
  logic        beam_mask_clk;
  logic        cfar_floor_clk;
  logic        trim_clk [4];
  logic        code_clk [8];
  logic [223:0] code_words;
  logic [29:0] code_last;

  // REQUEST CROSSING
  acq_sync u_sync_req (
    .clk(clk),
    .d  (xreq),
    .q  (request_level)
  );

  // The port holds address and data steady while its request is up, so they are taken once the level is seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_level) begin
      access_we <= port_we;
      access_addr <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // ACCESS SEQUENCE
  assign surface_access = access_addr[11];
  assign surface_in_range = access_addr[10:2] < 9'd508;

  // A request stays answered from its acknowledge until its level falls, through a clk_smp reset too. The port
  // may take the read data at any time in that span, so an answered request is acknowledged again after a reset
  // with the data it had, and is not executed again. The level is 0 once the clk_reg reset has acted, which
  // defines this register from the first reset of both domains on.
  always_ff @(posedge clk) begin
    answered <= request_level && (answered || xack);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      xack <= 1'b0;
      surface_request <= 1'b0;
    end else begin
      surface_request <= 1'b0;
      case (state)
        IDLE: begin
          if (request_level && answered) begin
            state <= ACK;
            xack <= 1'b1;
          end else if (request_level) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (!access_we && surface_access && surface_in_range) begin
            state <= SURFACE;
            surface_request <= 1'b1;
          end else begin
            state <= ACK;
            xack <= 1'b1;
          end
        end
        SURFACE: begin
          if (surface_ack) begin
            state <= ACK;
            xack <= 1'b1;
          end
        end
        default: begin
          if (!request_level) begin
            state <= IDLE;
            xack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign surface_delay = access_addr[10:2];
  assign surface_half = access_addr[1:0];

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (!access_we) begin
      case (access_addr)
        ADDR_ID: read_value = {16'hDA0A, 8'h02, LANES_FIELD};
        ADDR_CTRL: read_value = {30'd0, cfg_single, cfg_run};
        ADDR_STATUS: read_value = {26'd0, smp_gap, surface_valid, smp_reset, report_drop, write_error, busy};
        ADDR_GROUPS: read_value = {27'd0, cfg_groups};
        ADDR_NCI_SHIFT: read_value = {28'd0, cfg_nci_shift};
        ADDR_CFAR_SCALE: read_value = {24'd0, cfg_cfar_scale};
        ADDR_BEAM_MASK: read_value = {24'd0, cfg_beam_mask};
        ADDR_CFAR_FLOOR: read_value = {16'd0, cfg_cfar_floor};
        12'h008: read_value = {16'd0, cfg_trim[0 +: 16]};
        12'h009: read_value = {16'd0, cfg_trim[16 +: 16]};
        12'h00A: read_value = {16'd0, cfg_trim[32 +: 16]};
        12'h00B: read_value = {16'd0, cfg_trim[48 +: 16]};
        12'h010: read_value = code_words[0 +: 32];
        12'h011: read_value = code_words[32 +: 32];
        12'h012: read_value = code_words[64 +: 32];
        12'h013: read_value = code_words[96 +: 32];
        12'h014: read_value = code_words[128 +: 32];
        12'h015: read_value = code_words[160 +: 32];
        12'h016: read_value = code_words[192 +: 32];
        12'h017: read_value = {2'd0, code_last};
        ADDR_RUN_COUNT: read_value = {16'd0, run_count};
        ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Writes and out-of-range surface reads answer 0.
  always_ff @(posedge clk) begin
    if (state == EXEC) begin
      held_rdata <= read_value;
    end else if (state == SURFACE && surface_ack) begin
      held_rdata <= surface_data;
    end
  end

  // WRITE DECODE
  assign write = (state == EXEC) && access_we;
  assign write_ctrl = write && (access_addr == ADDR_CTRL);
  assign write_status = write && (access_addr == ADDR_STATUS);
  assign write_config = write && ((access_addr >= ADDR_GROUPS && access_addr <= ADDR_CFAR_FLOOR)
                                  || access_addr[11:2] == 10'h002 || access_addr[11:3] == 9'h002);
  assign config_allowed = write_config && !busy;
  assign run_refused = write_ctrl && access_wdata[0] && smp_reset;
  assign ctrl_performed = write_ctrl && !run_refused;

  // CONTROL
  // A host write wins over the clear that SINGLE makes in the same cycle, and is then no abort. The sequencer
  // takes SINGLE one edge ahead of the clear, so a write performed at that edge also keeps its value.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_run <= 1'b0;
      cfg_single <= 1'b0;
      cmd_abort <= 1'b0;
      ctrl_performed_last <= 1'b0;
    end else begin
      cmd_abort <= ctrl_performed && !access_wdata[0] && cfg_run && !seq_single_stop;
      ctrl_performed_last <= ctrl_performed;
      if (ctrl_performed) begin
        cfg_run <= access_wdata[0];
        cfg_single <= access_wdata[1];
      end else if (seq_single_stop && !ctrl_performed_last) begin
        cfg_run <= 1'b0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      units_busy <= 1'b0;
      write_error <= 1'b0;
      report_drop <= 1'b0;
      smp_reset <= 1'b1;
      surface_valid <= 1'b0;
    end else begin
      busy <= cfg_run || seq_busy || power_busy || cfar_busy;
      units_busy <= power_busy || cfar_busy;
      if ((write_config && busy) || run_refused) begin
        write_error <= 1'b1;
      end else if (write_status && access_wdata[1]) begin
        write_error <= 1'b0;
      end
      if (run_drop) begin
        report_drop <= 1'b1;
      end else if (write_status && access_wdata[2]) begin
        report_drop <= 1'b0;
      end
      if (write_status && access_wdata[3]) begin
        smp_reset <= 1'b0;
      end
      if (cmd_abort || surface_start) begin
        surface_valid <= 1'b0;
      end else if (run_end) begin
        surface_valid <= 1'b1;
      end
    end
  end

  // SAMPLE GAP
  // Set at an edge where RUN reads 1 and the sample port register holds no sample, cleared by a STATUS write
  // with bit 5 at 1; a set wins over a clear at the same edge. Only the clk_smp reset clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_gap <= 1'b0;
    end else begin
      smp_gap <= (cfg_run && !sample_taken) || (smp_gap && !(write_status && access_wdata[5]));
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      if (run_end) begin
        run_count <= run_count + 16'd1;
      end
      if (run_drop) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  assign run_number = run_count[7:0];

  // CONFIGURATION
  // Each register has its own clock gate, opened by its write, so no flop needs a load multiplexer.
  acq_clock_gate u_groups_gate (
    .clk        (clk),
    .enable     (config_allowed && access_addr[4:0] == 5'h03),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (groups_clk)
  );

  acq_clock_gate u_nci_shift_gate (
    .clk        (clk),
    .enable     (config_allowed && access_addr[4:0] == 5'h04),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (nci_shift_clk)
  );

  acq_clock_gate u_cfar_scale_gate (
    .clk        (clk),
    .enable     (config_allowed && access_addr[4:0] == 5'h05),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (cfar_scale_clk)
  );

  acq_clock_gate u_beam_mask_gate (
    .clk        (clk),
    .enable     (config_allowed && access_addr[4:0] == 5'h06),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (beam_mask_clk)
  );

  acq_clock_gate u_cfar_floor_gate (
    .clk        (clk),
    .enable     (config_allowed && access_addr[4:0] == 5'h07),
    .rst        (rst),
    .test_enable(scan_en),
    .gclk       (cfar_floor_clk)
  );

  always_ff @(posedge groups_clk) begin
    if (rst) begin
      cfg_groups <= 5'd0;
    end else begin
      cfg_groups <= access_wdata[4:0];
    end
  end

  always_ff @(posedge nci_shift_clk) begin
    if (rst) begin
      cfg_nci_shift <= 4'd0;
    end else begin
      cfg_nci_shift <= access_wdata[3:0];
    end
  end

  always_ff @(posedge cfar_scale_clk) begin
    if (rst) begin
      cfg_cfar_scale <= 8'd0;
    end else begin
      cfg_cfar_scale <= access_wdata[7:0];
    end
  end

  always_ff @(posedge beam_mask_clk) begin
    if (rst) begin
      cfg_beam_mask <= 8'd0;
    end else begin
      cfg_beam_mask <= access_wdata[7:0];
    end
  end

  // The floor resets to 1, which the threshold rule already implies.
  always_ff @(posedge cfar_floor_clk) begin
    if (rst) begin
      cfg_cfar_floor <= 16'd1;
    end else begin
      cfg_cfar_floor <= access_wdata[15:0];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_trim
    acq_clock_gate u_trim_gate (
      .clk        (clk),
      .enable     (config_allowed && access_addr[4:0] == 5'(8 + a)),
      .rst        (rst),
      .test_enable(scan_en),
      .gclk       (trim_clk[a])
    );

    logic [15:0] value;

    always_ff @(posedge trim_clk[a]) begin
      if (rst) begin
        value <= 16'd0;
      end else begin
        value <= access_wdata[15:0];
      end
    end

    assign cfg_trim[16 * a +: 16] = value;
  end

  for (genvar k = 0; k < 8; k++) begin : g_code
    acq_clock_gate u_code_gate (
      .clk        (clk),
      .enable     (config_allowed && access_addr[4:0] == 5'(16 + k)),
      .rst        (rst),
      .test_enable(scan_en),
      .gclk       (code_clk[k])
    );
  end

  for (genvar k = 0; k < 7; k++) begin : g_code_word
    logic [31:0] value;

    always_ff @(posedge code_clk[k]) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= access_wdata;
      end
    end

    assign code_words[32 * k +: 32] = value;
  end

  // CODE7 holds chips 112 to 126 only.
  always_ff @(posedge code_clk[7]) begin
    if (rst) begin
      code_last <= 30'd0;
    end else begin
      code_last <= access_wdata[29:0];
    end
  end

  assign cfg_code = {code_last, code_words};

endmodule
