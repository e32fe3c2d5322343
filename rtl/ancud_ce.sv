// ============================================================================
// ancud_ce.sv : channel estimator and link monitor top level
// ============================================================================

module ancud_ce
  import ancud_ce_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         clk_div_phase,
  input  logic         test_mode,

  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [95:0]  fft_data,
  input  logic         fft_first,
  input  logic [3:0]   fft_symbol,
  input  logic [4:0]   fft_slot,
  input  logic         fft_strobe,

  output logic         sinr_valid,
  output logic [11:0]  sinr_db,
  output logic [3:0]   sinr_symbol,
  output logic [11:0]  sinr_re,

  output logic         rlm_valid,
  output logic         rlm_in_sync,
  output logic         rlm_out_of_sync,
  output logic [15:0]  rlm_bler,
  output logic [1:0]   rlm_class,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // The core reset reaches each unit from a synchronizer copy of its own.
  localparam int RESET_INGEST      = 0;
  localparam int RESET_SCRAMBLER   = 1;
  localparam int RESET_ICI         = 2;
  localparam int RESET_CORRELATOR  = 3;
  localparam int RESET_ESTIMATOR   = RESET_CORRELATOR + ANTENNAS;
  localparam int RESET_LOOP        = RESET_ESTIMATOR + 1;
  localparam int RESET_HISTORY     = RESET_LOOP + 1;
  localparam int RESET_PASS        = RESET_HISTORY + 1;
  localparam int RESET_COEF        = RESET_PASS + 1;
  localparam int RESET_SINR        = RESET_COEF + 1;
  localparam int RESET_RLM         = RESET_SINR + 1;
  localparam int RESET_BIST        = RESET_RLM + 1;
  localparam int RESET_REGS        = RESET_BIST + 1;
  localparam int RESET_TIME        = RESET_REGS + 1;
  localparam int RESET_FREQ        = RESET_TIME + LANES;
  localparam int CORE_RESET_COPIES = RESET_FREQ + LANES;

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic                                  axi_clk;
  logic [CORE_RESET_COPIES-1:0]          core_rst_n;
  logic                                  core_port_rst_n;
  logic                                  axi_rst_sync_n;
  logic                                  axi_port_rst_n;

  // Configuration
  logic                                  cfg_run;
  logic [9:0]                            cfg_n_id;
  logic [1:0]                            cfg_k0;
  logic [3:0]                            cfg_tap_split;
  logic [15:0]                           cfg_loop_gain;
  logic [15:0]                           cfg_lock_thresh;
  logic [15:0]                           cfg_unlock_thresh;
  logic [3:0]                            cfg_lock_count;
  logic [31:0]                           cfg_class_thresh;
  logic [31:0]                           cfg_ici_coef;
  logic [1:0][31:0]                      cfg_ici_ratio;
  logic [11:0]                           cfg_eesm_offset;
  logic [1:0][31:0]                      cfg_qin;
  logic [1:0][31:0]                      cfg_qout;
  logic                                  tables_lost;

  // Ingest
  logic                                  ingest_busy;
  logic                                  ingest_claim;
  logic                                  symbol_start;
  logic [1:0]                            write_slot;
  logic [1:0]                            lag1_slot;
  logic [1:0]                            lag2_slot;
  logic                                  lag1_valid;
  logic                                  lag2_valid;
  logic [3:0]                            tag_symbol;
  logic [4:0]                            tag_slot;
  logic [9:0]                            shadow_n_id;
  logic [7:0]                            shadow_ici_coef;
  logic                                  pilot_valid;
  logic [9:0]                            pilot_index;
  logic [95:0]                           pilot_data;
  logic [103:0]                          neighbour_diff;
  logic                                  sign_advance;
  logic [1:0]                            pilot_sign;
  logic [31:0]                           noise_power;

  // History
  logic                                  hist_wr_en;
  logic [1:0]                            hist_wr_slot;
  logic [7:0]                            hist_wr_addr;
  logic [ANTENNAS-1:0][HISTORY_BITS-1:0] hist_wr_data;
  logic                                  hist_sym_start;
  logic                                  hist_sym_done;
  logic                                  lag_rd_en;
  logic [7:0]                            lag_rd_addr;
  logic [ANTENNAS-1:0][HISTORY_BITS-1:0] lag1_data;
  logic [ANTENNAS-1:0][HISTORY_BITS-1:0] lag2_data;
  logic [HISTORY_SLOTS-1:0]              hist_valid;
  logic [1:0]                            hist_ptr;
  logic [HISTORY_SLOTS-1:0][4:0]         hist_slot_tag;
  logic [HISTORY_SLOTS-1:0][3:0]         hist_symbol_tag;

  // Doppler
  logic                                  estimate_stored;
  logic [2:0]                            estimate_field;
  logic                                  estimate_last;
  logic [ANTENNAS-1:0]                   sums_valid;
  logic [ANTENNAS-1:0][25:0]             r1_real;
  logic [ANTENNAS-1:0][25:0]             r1_imag;
  logic [ANTENNAS-1:0][25:0]             r2_real;
  logic [ANTENNAS-1:0][25:0]             r2_imag;
  logic [ANTENNAS-1:0][25:0]             p1_power;
  logic                                  est_done;
  logic                                  phi_valid;
  logic                                  phi_refined;
  logic [16:0]                           phi;
  logic [33:0]                           mag1;
  logic [31:0]                           p1_sum;
  logic [5:0]                            doppler_bin;
  logic [1:0]                            doppler_class;
  logic [1:0]                            lock_state;
  logic [15:0]                           theta;
  logic                                  loop_done;

  // Pass
  logic                                  pass_busy;
  logic                                  pass_active;
  logic                                  pass_overrun;
  logic                                  sinr_valid_q;
  logic                                  rlm_valid_q;
  logic                                  pass_start;
  logic                                  rlm_finish;
  logic [5:0]                            pass_bin;
  logic [1:0]                            pass_class;
  logic [31:0]                           pass_noise;
  logic [15:0]                           pass_ici_ratio;
  logic [1:0]                            pass_k0;
  logic [11:0]                           pass_eesm_offset;
  logic [15:0]                           pass_qin;
  logic [15:0]                           pass_qout;
  logic [LANES-1:0]                      pass_rd_en;
  logic [LANES-1:0]                      pass_rd_ant;
  logic [LANES-1:0][7:0]                 pass_rd_addr;
  logic [LANES-1:0][2:0]                 pass_rd_field;
  logic [1:0]                            pass_old_slot;
  logic [1:0]                            pass_new_slot;
  logic                                  coef_fetch;
  logic [3:0]                            coef_entry;
  logic                                  coef_mirror;
  logic                                  coef_load;
  logic [COEF_BITS-1:0]                  coef_word;
  logic [LANES-1:0]                      interp_phase;
  logic [LANES-1:0][1:0]                 interp_fraction;
  logic [LANES-1:0]                      interp_edge;
  logic [LANES-1:0]                      interp_advance;

  // Lanes
  logic [LANES-1:0]                      h_valid;
  logic [LANES-1:0][ESTIMATE_BITS-1:0]   h_old;
  logic [LANES-1:0][ESTIMATE_BITS-1:0]   h_new;
  logic [LANES-1:0]                      t_valid;
  logic [LANES-1:0][15:0]                t_re;
  logic [LANES-1:0][15:0]                t_im;
  logic [LANES-1:0]                      g_valid;
  logic [LANES-1:0]                      g_phase;
  logic [LANES-1:0][15:0]                g_re;
  logic [LANES-1:0][15:0]                g_im;
  logic [5:0]                            rlm_eff_index;

  // Table windows
  logic                                  tbl_req;
  logic                                  tbl_we;
  logic [1:0]                            tbl_sel;
  logic [9:0]                            tbl_addr;
  logic [COEF_BITS-1:0]                  tbl_wdata;
  logic [COEF_BITS-1:0]                  tbl_coef_rdata;
  logic [MAP_BITS-1:0]                   tbl_map_rdata;
  logic                                  table_busy;

  // BIST
  logic                                  mbist_start_q;
  logic                                  bist_start;
  logic                                  bist_sel;
  logic                                  bist_ce;
  logic                                  bist_we;
  logic [7:0]                            bist_addr;
  logic                                  bist_wdata;
  logic [MACROS-1:0]                     bist_all0;
  logic [MACROS-1:0]                     bist_all1;
  logic                                  bist_busy;
  logic                                  bist_busy_ingest;
  logic                                  bist_running;
  logic                                  bist_accepted;
  logic                                  bist_refused;
  logic [MACROS-1:0]                     bist_fail_flag;
  logic [7:0]                            bist_fail_address [MACROS];

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  clock_reset #(
    .CORE_COPIES (CORE_RESET_COPIES)
  ) u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .clk_div_phase   (clk_div_phase),
    .test_mode       (test_mode),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .core_port_rst_n (core_port_rst_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .axi_port_rst_n  (axi_port_rst_n)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================
  fft_ingest u_fft_ingest (
    .clk             (clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n[RESET_INGEST]),
    .fft_valid       (fft_valid),
    .fft_ready       (fft_ready),
    .fft_data        (fft_data),
    .fft_first       (fft_first),
    .fft_symbol      (fft_symbol),
    .fft_slot        (fft_slot),
    .fft_strobe      (fft_strobe),
    .pass_active     (pass_busy),
    .bist_busy       (bist_busy_ingest),
    .hist_valid      (hist_valid),
    .hist_ptr        (hist_ptr),
    .hist_slot_tag   (hist_slot_tag),
    .hist_symbol_tag (hist_symbol_tag),
    .loop_done       (loop_done),
    .doppler_class   (doppler_class),
    .n_id            (cfg_n_id),
    .k0              (cfg_k0),
    .ici_coef        (cfg_ici_coef),
    .symbol_start    (symbol_start),
    .write_slot      (write_slot),
    .lag1_slot       (lag1_slot),
    .lag2_slot       (lag2_slot),
    .lag1_valid      (lag1_valid),
    .lag2_valid      (lag2_valid),
    .tag_symbol      (tag_symbol),
    .tag_slot        (tag_slot),
    .shadow_n_id     (shadow_n_id),
    .shadow_ici_coef (shadow_ici_coef),
    .pilot_valid     (pilot_valid),
    .pilot_index     (pilot_index),
    .pilot_data      (pilot_data),
    .neighbour_diff  (neighbour_diff),
    .ingest_busy     (ingest_busy),
    .ingest_claim    (ingest_claim)
  );

  descrambler u_descrambler (
    .clk          (clk),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n[RESET_SCRAMBLER]),
    .symbol_start (symbol_start),
    .shadow_n_id  (shadow_n_id),
    .tag_slot     (tag_slot),
    .tag_symbol   (tag_symbol),
    .sign_advance (sign_advance),
    .pilot_sign   (pilot_sign)
  );

  ici_ls u_ici_ls (
    .clk             (clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n[RESET_ICI]),
    .symbol_start    (symbol_start),
    .write_slot      (write_slot),
    .shadow_ici_coef (shadow_ici_coef),
    .pilot_valid     (pilot_valid),
    .pilot_index     (pilot_index),
    .pilot_data      (pilot_data),
    .neighbour_diff  (neighbour_diff),
    .pilot_sign      (pilot_sign),
    .sign_advance    (sign_advance),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_slot    (hist_wr_slot),
    .hist_wr_addr    (hist_wr_addr),
    .hist_wr_data    (hist_wr_data),
    .hist_sym_start  (hist_sym_start),
    .hist_sym_done   (hist_sym_done),
    .lag_rd_en       (lag_rd_en),
    .lag_rd_addr     (lag_rd_addr),
    .estimate_stored (estimate_stored),
    .estimate_field  (estimate_field),
    .estimate_last   (estimate_last),
    .noise_power     (noise_power)
  );

  // ==========================================================================
  // Doppler
  // ==========================================================================
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    doppler_corr u_doppler_corr (
      .clk             (clk),
      .test_mode       (test_mode),
      .core_rst_n      (core_rst_n[RESET_CORRELATOR + a]),
      .symbol_start    (symbol_start),
      .lag1_valid      (lag1_valid),
      .lag2_valid      (lag2_valid),
      .estimate_stored (estimate_stored),
      .estimate_field  (estimate_field),
      .estimate_last   (estimate_last),
      .estimate_word   (hist_wr_data[a][119:0]),
      .lag1_word       (lag1_data[a][119:0]),
      .lag2_word       (lag2_data[a][119:0]),
      .r1_real         (r1_real[a]),
      .r1_imag         (r1_imag[a]),
      .r2_real         (r2_real[a]),
      .r2_imag         (r2_imag[a]),
      .p1_power        (p1_power[a]),
      .sums_valid      (sums_valid[a])
    );
  end

  // Antenna 0 stands for all four, because every correlator finishes in the
  // same cycle
  doppler_est u_doppler_est (
    .clk         (clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n[RESET_ESTIMATOR]),
    .sums_valid  (sums_valid[0]),
    .lag1_valid  (lag1_valid),
    .lag2_valid  (lag2_valid),
    .r1_real     (r1_real),
    .r1_imag     (r1_imag),
    .r2_real     (r2_real),
    .r2_imag     (r2_imag),
    .p1_power    (p1_power),
    .est_done    (est_done),
    .phi_valid   (phi_valid),
    .phi_refined (phi_refined),
    .phi         (phi),
    .mag1        (mag1),
    .p1_sum      (p1_sum)
  );

  doppler_loop u_doppler_loop (
    .clk           (clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n[RESET_LOOP]),
    .est_done      (est_done),
    .phi_valid     (phi_valid),
    .phi_refined   (phi_refined),
    .phi           (phi),
    .mag1          (mag1),
    .p1_sum        (p1_sum),
    .loop_gain     (cfg_loop_gain),
    .lock_thresh   (cfg_lock_thresh),
    .unlock_thresh (cfg_unlock_thresh),
    .lock_count    (cfg_lock_count),
    .class_thresh  (cfg_class_thresh),
    .doppler_bin   (doppler_bin),
    .doppler_class (doppler_class),
    .lock_state    (lock_state),
    .theta         (theta),
    .loop_done     (loop_done)
  );

  // ==========================================================================
  // Pilot history
  // ==========================================================================
  pilot_history #(
    .LANES (LANES)
  ) u_pilot_history (
    .clk             (clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n[RESET_HISTORY]),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_slot    (hist_wr_slot),
    .hist_wr_addr    (hist_wr_addr),
    .hist_wr_data    (hist_wr_data),
    .hist_sym_start  (hist_sym_start),
    .hist_sym_done   (hist_sym_done),
    .tag_slot        (tag_slot),
    .tag_symbol      (tag_symbol),
    .lag_rd_en       (lag_rd_en),
    .lag_rd_addr     (lag_rd_addr),
    .lag1_slot       (lag1_slot),
    .lag2_slot       (lag2_slot),
    .lag1_data       (lag1_data),
    .lag2_data       (lag2_data),
    .bist_start      (bist_accepted),
    .hist_valid      (hist_valid),
    .hist_ptr        (hist_ptr),
    .hist_slot_tag   (hist_slot_tag),
    .hist_symbol_tag (hist_symbol_tag),
    .pass_rd_en      (pass_rd_en),
    .pass_rd_ant     (pass_rd_ant),
    .pass_rd_addr    (pass_rd_addr),
    .pass_rd_field   (pass_rd_field),
    .pass_old_slot   (pass_old_slot),
    .pass_new_slot   (pass_new_slot),
    .h_valid         (h_valid),
    .h_old           (h_old),
    .h_new           (h_new),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_all0       (bist_all0[HISTORY_MACROS-1:0]),
    .bist_all1       (bist_all1[HISTORY_MACROS-1:0])
  );

  // ==========================================================================
  // Pass
  // ==========================================================================
  pass_ctrl #(
    .LANES (LANES)
  ) u_pass_ctrl (
    .clk              (clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n[RESET_PASS]),
    .fft_strobe       (fft_strobe),
    .ctrl_run         (cfg_run),
    .tables_lost      (tables_lost),
    .bist_running     (bist_running),
    .ingest_busy      (ingest_busy),
    .hist_valid       (hist_valid),
    .hist_ptr         (hist_ptr),
    .hist_slot_tag    (hist_slot_tag),
    .hist_symbol_tag  (hist_symbol_tag),
    .doppler_bin      (doppler_bin),
    .doppler_class    (doppler_class),
    .noise_power      (noise_power),
    .cfg_k0           (cfg_k0),
    .cfg_tap_split    (cfg_tap_split),
    .cfg_ici_ratio    (cfg_ici_ratio),
    .cfg_eesm_offset  (cfg_eesm_offset),
    .cfg_qin          (cfg_qin),
    .cfg_qout         (cfg_qout),
    .pass_busy        (pass_busy),
    .pass_active      (pass_active),
    .pass_overrun     (pass_overrun),
    .pass_start       (pass_start),
    .rlm_finish       (rlm_finish),
    .pass_bin         (pass_bin),
    .pass_class       (pass_class),
    .pass_noise       (pass_noise),
    .pass_ici_ratio   (pass_ici_ratio),
    .pass_k0          (pass_k0),
    .pass_eesm_offset (pass_eesm_offset),
    .pass_qin         (pass_qin),
    .pass_qout        (pass_qout),
    .pass_rd_en       (pass_rd_en),
    .pass_rd_ant      (pass_rd_ant),
    .pass_rd_addr     (pass_rd_addr),
    .pass_rd_field    (pass_rd_field),
    .pass_old_slot    (pass_old_slot),
    .pass_new_slot    (pass_new_slot),
    .coef_fetch       (coef_fetch),
    .coef_entry       (coef_entry),
    .coef_mirror      (coef_mirror),
    .coef_load        (coef_load),
    .interp_phase     (interp_phase),
    .interp_fraction  (interp_fraction),
    .interp_edge      (interp_edge),
    .interp_advance   (interp_advance),
    .sinr_valid       (sinr_valid_q),
    .sinr_symbol      (sinr_symbol),
    .sinr_re          (sinr_re)
  );

  coef_table u_coef_table (
    .clk         (clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n[RESET_COEF]),
    .pass_bin    (pass_bin),
    .coef_fetch  (coef_fetch),
    .coef_entry  (coef_entry),
    .coef_mirror (coef_mirror),
    .coef_load   (coef_load),
    .coef_word   (coef_word),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_coef_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_all0   (bist_all0[COEF_MACRO_BASE +: 4]),
    .bist_all1   (bist_all1[COEF_MACRO_BASE +: 4])
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    time_interp u_time_interp (
      .clk        (clk),
      .test_mode  (test_mode),
      .core_rst_n (core_rst_n[RESET_TIME + j]),
      .coef_load  (coef_load),
      .h_valid    (h_valid[j]),
      .h_old      (h_old[j]),
      .h_new      (h_new[j]),
      .coef_word  (coef_word),
      .t_valid    (t_valid[j]),
      .t_re       (t_re[j]),
      .t_im       (t_im[j])
    );

    freq_interp #(
      .LANES (LANES)
    ) u_freq_interp (
      .clk             (clk),
      .core_rst_n      (core_rst_n[RESET_FREQ + j]),
      .t_valid         (t_valid[j]),
      .t_re            (t_re[j]),
      .t_im            (t_im[j]),
      .interp_phase    (interp_phase[j]),
      .interp_fraction (interp_fraction[j]),
      .interp_edge     (interp_edge[j]),
      .interp_advance  (interp_advance[j]),
      .g_valid         (g_valid[j]),
      .g_phase         (g_phase[j]),
      .g_re            (g_re[j]),
      .g_im            (g_im[j])
    );
  end

  // Lane 0 carries valid and phase for every lane, which run in lockstep
  sinr #(
    .LANES (LANES)
  ) u_sinr (
    .clk            (clk),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n[RESET_SINR]),
    .bist_busy      (bist_busy),
    .pass_start     (pass_start),
    .pass_noise     (pass_noise),
    .pass_ici_ratio (pass_ici_ratio),
    .pass_k0        (pass_k0),
    .coef_load      (coef_load),
    .coef_word      (coef_word),
    .g_valid        (g_valid[0]),
    .g_phase        (g_phase[0]),
    .g_re           (g_re),
    .g_im           (g_im),
    .sinr_valid     (sinr_valid_q),
    .sinr_db        (sinr_db),
    .sinr_symbol    (sinr_symbol),
    .sinr_re        (sinr_re)
  );

  eesm_rlm u_eesm_rlm (
    .clk              (clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n[RESET_RLM]),
    .bist_busy        (bist_busy),
    .pass_start       (pass_start),
    .pass_class       (pass_class),
    .pass_eesm_offset (pass_eesm_offset),
    .pass_qin         (pass_qin),
    .pass_qout        (pass_qout),
    .sinr_valid       (sinr_valid_q),
    .sinr_db          (sinr_db),
    .sinr_symbol      (sinr_symbol),
    .sinr_re          (sinr_re),
    .rlm_finish       (rlm_finish),
    .rlm_valid        (rlm_valid_q),
    .rlm_in_sync      (rlm_in_sync),
    .rlm_out_of_sync  (rlm_out_of_sync),
    .rlm_bler         (rlm_bler),
    .rlm_class        (rlm_class),
    .rlm_eff_index    (rlm_eff_index),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr[7:0]),
    .tbl_wdata        (tbl_wdata[MAP_BITS-1:0]),
    .tbl_rdata        (tbl_map_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_all0        (bist_all0[EESM_MACRO +: 2]),
    .bist_all1        (bist_all1[EESM_MACRO +: 2])
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // The sampled start pin resets to 1, like the edge detector behind it, to
  // keep a pin held high through rst_n from starting a run.
  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_BIST]) begin
      mbist_start_q <= 1'b1;
    end
    else begin
      mbist_start_q <= mbist_start;
    end
  end

  mbist u_mbist (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (core_rst_n[RESET_BIST]),
    .start_level  (mbist_start_q),
    .start_write  (bist_start),
    .pass_busy    (pass_busy),
    .ingest_busy  (ingest_busy),
    .ingest_claim (ingest_claim),
    .table_busy   (table_busy),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_all0    (bist_all0),
    .bist_all1    (bist_all1),
    .busy         (bist_busy),
    .busy_ingest  (bist_busy_ingest),
    .running      (bist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .accepted     (bist_accepted),
    .refused      (bist_refused),
    .fail_flag    (bist_fail_flag),
    .fail_address (bist_fail_address)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  axi_regs u_axi_regs (
    .clk               (clk),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n[RESET_REGS]),
    .axi_clk           (axi_clk),
    .axi_rst_sync_n    (axi_rst_sync_n),
    .axi_port_rst_n    (axi_port_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_run           (cfg_run),
    .cfg_n_id          (cfg_n_id),
    .cfg_k0            (cfg_k0),
    .cfg_tap_split     (cfg_tap_split),
    .cfg_loop_gain     (cfg_loop_gain),
    .cfg_lock_thresh   (cfg_lock_thresh),
    .cfg_unlock_thresh (cfg_unlock_thresh),
    .cfg_lock_count    (cfg_lock_count),
    .cfg_class_thresh  (cfg_class_thresh),
    .cfg_ici_coef      (cfg_ici_coef),
    .cfg_ici_ratio     (cfg_ici_ratio),
    .cfg_eesm_offset   (cfg_eesm_offset),
    .cfg_qin           (cfg_qin),
    .cfg_qout          (cfg_qout),
    .pass_busy         (pass_busy),
    .ingest_busy       (ingest_busy),
    .pass_overrun      (pass_overrun),
    .hist_valid        (hist_valid),
    .hist_ptr          (hist_ptr),
    .doppler_bin       (doppler_bin),
    .doppler_class     (doppler_class),
    .lock_state        (lock_state),
    .theta             (theta),
    .noise_power       (noise_power),
    .rlm_bler          (rlm_bler),
    .rlm_eff_index     (rlm_eff_index),
    .rlm_in_sync       (rlm_in_sync),
    .rlm_out_of_sync   (rlm_out_of_sync),
    .rlm_class         (rlm_class),
    .tables_lost       (tables_lost),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (mbist_done),
    .bist_fail         (mbist_fail),
    .bist_accepted     (bist_accepted),
    .bist_refused      (bist_refused),
    .bist_fail_flag    (bist_fail_flag),
    .bist_fail_address (bist_fail_address),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_sel           (tbl_sel),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_coef_rdata    (tbl_coef_rdata),
    .tbl_map_rdata     (tbl_map_rdata),
    .table_busy        (table_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after synthesis, which drives scan_out and reads
  // scan_en and scan_in.
  assign scan_out = '0;

  // ==========================================================================
  // Output valids
  // ==========================================================================
  // The valid flops clear on the first clock edge of a reset. The port gate
  // of the core synchronizer also holds them low between the asynchronous
  // assertion and that edge.
  assign sinr_valid = sinr_valid_q && core_port_rst_n;
  assign rlm_valid  = rlm_valid_q && core_port_rst_n;

endmodule
