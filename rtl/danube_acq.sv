// Beamspace preamble acquisition for the UWB HRP anchor.
module danube_acq #(
  parameter int LANES = 10,
  parameter int SCAN_CHAINS = 18
) (
  input  logic                   clk_smp,
  input  logic                   rst_smp_n,
  input  logic                   smp_valid,
  input  logic [31:0]            smp_data,
  output logic                   rpt_valid,
  output logic [63:0]            rpt_data,
  input  logic                   rpt_ready,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // Scan inputs are connected when the chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic rst_smp;
  logic rst_reg;

  acq_reset_sync u_rst_smp (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .test_mode(test_mode),
    .rst      (rst_smp)
  );

  acq_reset_sync u_rst_reg (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .test_mode(test_mode),
    .rst      (rst_reg)
  );

  // REGISTER PORT
  logic         xreq;
  logic         xack;
  logic         held_we;
  logic [11:0]  held_addr;
  logic [31:0]  held_wdata;
  logic [31:0]  held_rdata;

  acq_regport u_regport (
    .clk       (clk_reg),
    .rst       (rst_reg),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xreq      (xreq),
    .held_we   (held_we),
    .held_addr (held_addr),
    .held_wdata(held_wdata),
    .xack      (xack),
    .xrdata    (held_rdata)
  );

  // REGISTER FILE
  logic         cfg_run;
  logic         cfg_single;
  logic [4:0]   cfg_groups;
  logic [3:0]   cfg_nci_shift;
  logic [7:0]   cfg_cfar_scale;
  logic [15:0]  cfg_cfar_floor;
  logic [7:0]   cfg_beam_mask;
  logic [63:0]  cfg_trim;
  logic [253:0] cfg_code;
  logic         cmd_abort;
  logic         seq_busy;
  logic         seq_single_stop;
  logic         power_busy;
  logic         cfar_busy;
  logic         surface_start;
  logic         surface_done;
  logic         run_end;
  logic         run_drop;
  logic         units_busy;
  logic [7:0]   run_number;
  logic         surface_request;
  logic [8:0]   surface_delay;
  logic [1:0]   surface_half;
  logic         surface_ack;
  logic [31:0]  surface_data;
  logic         sample_taken;

  acq_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk            (clk_smp),
    .rst            (rst_smp),
    .scan_en        (scan_en),
    .xreq           (xreq),
    .port_we        (held_we),
    .port_addr      (held_addr),
    .port_wdata     (held_wdata),
    .xack           (xack),
    .held_rdata     (held_rdata),
    .cfg_run        (cfg_run),
    .cfg_single     (cfg_single),
    .cfg_groups     (cfg_groups),
    .cfg_nci_shift  (cfg_nci_shift),
    .cfg_cfar_scale (cfg_cfar_scale),
    .cfg_cfar_floor (cfg_cfar_floor),
    .cfg_beam_mask  (cfg_beam_mask),
    .cfg_trim       (cfg_trim),
    .cfg_code       (cfg_code),
    .cmd_abort      (cmd_abort),
    .seq_busy       (seq_busy),
    .seq_single_stop(seq_single_stop),
    .power_busy     (power_busy),
    .cfar_busy      (cfar_busy),
    .sample_taken   (sample_taken),
    .surface_start  (surface_start),
    .run_end        (run_end),
    .run_drop       (run_drop),
    .units_busy     (units_busy),
    .run_number     (run_number),
    .surface_request(surface_request),
    .surface_delay  (surface_delay),
    .surface_half   (surface_half),
    .surface_ack    (surface_ack),
    .surface_data   (surface_data)
  );

  // ARRAY
  logic         chip_valid;
  logic [8:0]   chip_position;
  logic [39:0]  chip_data;
  logic         fold_valid;
  logic         fold_first;
  logic [8:0]   fold_position;
  logic         fill_buffer;
  logic         read_enable;
  logic [27:0]  read_address;
  logic [1:0]   read_rotate;
  logic         word_valid;
  logic [255:0] fold_word;
  logic [159:0] beam_data [4];
  logic [79:0]  window [8];
  logic         array_active;
  logic         chip_nonzero;
  logic         chip_negative;
  logic         pass_start;
  logic         pass_end;
  logic         draining;
  logic         corr_valid;
  logic [8:0]   corr_delay;
  logic         corr_end;
  logic         corr_first;
  logic         corr_last;
  logic [135:0] corr_i;
  logic [135:0] corr_q;

  acq_input u_input (
    .clk          (clk_smp),
    .rst          (rst_smp),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .cfg_trim     (cfg_trim),
    .chip_valid   (chip_valid),
    .chip_position(chip_position),
    .chip_data    (chip_data),
    .sample_taken (sample_taken)
  );

  acq_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk            (clk_smp),
    .rst            (rst_smp),
    .cfg_run        (cfg_run),
    .cfg_single     (cfg_single),
    .cfg_groups     (cfg_groups),
    .cfg_code       (cfg_code),
    .cmd_abort      (cmd_abort),
    .units_busy     (units_busy),
    .seq_busy       (seq_busy),
    .seq_single_stop(seq_single_stop),
    .chip_valid     (chip_valid),
    .chip_position  (chip_position),
    .fold_valid     (fold_valid),
    .fold_first     (fold_first),
    .fold_position  (fold_position),
    .fill_buffer    (fill_buffer),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_rotate    (read_rotate),
    .array_active   (array_active),
    .chip_nonzero   (chip_nonzero),
    .chip_negative  (chip_negative),
    .pass_start     (pass_start),
    .pass_end       (pass_end),
    .draining       (draining),
    .corr_valid     (corr_valid),
    .corr_delay     (corr_delay),
    .corr_end       (corr_end),
    .corr_first     (corr_first),
    .corr_last      (corr_last)
  );

  acq_fold u_fold (
    .clk          (clk_smp),
    .rst          (rst_smp),
    .scan_en      (scan_en),
    .fold_valid   (fold_valid),
    .fold_first   (fold_first),
    .fold_position(fold_position),
    .fill_buffer  (fill_buffer),
    .chip_data    (chip_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_rotate  (read_rotate),
    .word_valid   (word_valid),
    .fold_word    (fold_word)
  );

  acq_dft u_dft0 (
    .clk       (clk_smp),
    .rst       (rst_smp),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .fold_word (fold_word[63:0]),
    .beam_data (beam_data[0])
  );

  acq_dft u_dft1 (
    .clk       (clk_smp),
    .rst       (rst_smp),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .fold_word (fold_word[127:64]),
    .beam_data (beam_data[1])
  );

  acq_dft u_dft2 (
    .clk       (clk_smp),
    .rst       (rst_smp),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .fold_word (fold_word[191:128]),
    .beam_data (beam_data[2])
  );

  acq_dft u_dft3 (
    .clk       (clk_smp),
    .rst       (rst_smp),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .fold_word (fold_word[255:192]),
    .beam_data (beam_data[3])
  );

  // Beam b takes field b of each position's DFT output.
  for (genvar b = 0; b < 8; b++) begin : g_window
    assign window[b] = {beam_data[3][20 * b +: 20], beam_data[2][20 * b +: 20], beam_data[1][20 * b +: 20],
                        beam_data[0][20 * b +: 20]};
  end

  acq_beam #(
    .LANES(LANES)
  ) u_beam [7:0] (
    .clk          (clk_smp),
    .rst          (rst_smp),
    .scan_en      (scan_en),
    .beam_enable  (cfg_beam_mask),
    .array_active (array_active),
    .chip_nonzero (chip_nonzero),
    .chip_negative(chip_negative),
    .pass_start   (pass_start),
    .pass_end     (pass_end),
    .draining     (draining),
    .window_in    ({window[7], window[6], window[5], window[4], window[3], window[2], window[1], window[0]}),
    .corr_i       (corr_i),
    .corr_q       (corr_q)
  );

  // POWER
  logic         cfar_step;
  logic         cfar_scan_read;
  logic [8:0]   cfar_scan_delay;
  logic         cfar_cell_read;
  logic [8:0]   cfar_cell_delay;
  logic         cfar_grant;
  logic         cfar_data_valid;
  logic [127:0] cfar_scan_word;
  logic [127:0] cfar_cell_word;

  acq_power u_power (
    .clk            (clk_smp),
    .rst            (rst_smp),
    .scan_en        (scan_en),
    .cfg_nci_shift  (cfg_nci_shift),
    .cfg_beam_mask  (cfg_beam_mask),
    .cmd_abort      (cmd_abort),
    .corr_valid     (corr_valid),
    .corr_delay     (corr_delay),
    .corr_end       (corr_end),
    .corr_first     (corr_first),
    .corr_last      (corr_last),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .power_busy     (power_busy),
    .surface_start  (surface_start),
    .surface_done   (surface_done),
    .surface_request(surface_request),
    .surface_delay  (surface_delay),
    .surface_half   (surface_half),
    .surface_ack    (surface_ack),
    .surface_data   (surface_data),
    .cfar_step      (cfar_step),
    .cfar_scan_read (cfar_scan_read),
    .cfar_scan_delay(cfar_scan_delay),
    .cfar_cell_read (cfar_cell_read),
    .cfar_cell_delay(cfar_cell_delay),
    .cfar_grant     (cfar_grant),
    .cfar_data_valid(cfar_data_valid),
    .cfar_scan_word (cfar_scan_word),
    .cfar_cell_word (cfar_cell_word)
  );

  // DETECTION
  acq_cfar u_cfar (
    .clk            (clk_smp),
    .rst            (rst_smp),
    .scan_en        (scan_en),
    .cfg_cfar_scale (cfg_cfar_scale),
    .cfg_cfar_floor (cfg_cfar_floor),
    .cmd_abort      (cmd_abort),
    .surface_done   (surface_done),
    .run_number     (run_number),
    .cfar_step      (cfar_step),
    .cfar_scan_read (cfar_scan_read),
    .cfar_scan_delay(cfar_scan_delay),
    .cfar_cell_read (cfar_cell_read),
    .cfar_cell_delay(cfar_cell_delay),
    .cfar_grant     (cfar_grant),
    .cfar_data_valid(cfar_data_valid),
    .cfar_scan_word (cfar_scan_word),
    .cfar_cell_word (cfar_cell_word),
    .cfar_busy      (cfar_busy),
    .run_end        (run_end),
    .run_drop       (run_drop),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready)
  );

  // SCAN
  assign scan_out = '0;

endmodule
