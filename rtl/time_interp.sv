// ============================================================================
// time_interp.sv : two-tap complex time interpolation
// ============================================================================

module time_interp
  import ancud_ce_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,

  input  logic                      h_valid,
  input  logic [ESTIMATE_BITS-1:0]  h_old,
  input  logic [ESTIMATE_BITS-1:0]  h_new,
  input  logic [COEF_BITS-1:0]      coef_word,

  output logic                      t_valid,
  output logic [15:0]               t_re,
  output logic [15:0]               t_im
);

  // ==========================================================================
  // Operands
  // ==========================================================================
  // Weights are Q1.14 and split into a signed upper byte and an unsigned
  // lower byte, so each 12x16 product is formed as two 12x8 halves in the
  // first stage and joined with the sum in the second.
  logic signed [11:0] old_re;
  logic signed [11:0] old_im;
  logic signed [11:0] new_re;
  logic signed [11:0] new_im;

  assign old_re = h_old[23:12];
  assign old_im = h_old[11:0];
  assign new_re = h_new[23:12];
  assign new_im = h_new[11:0];

  logic signed [7:0] old_re_high;
  logic signed [7:0] old_im_high;
  logic signed [7:0] new_re_high;
  logic signed [7:0] new_im_high;
  logic signed [8:0] old_re_low;
  logic signed [8:0] old_im_low;
  logic signed [8:0] new_re_low;
  logic signed [8:0] new_im_low;

  assign old_re_high = coef_word[63:56];
  assign old_re_low  = {1'b0, coef_word[55:48]};
  assign old_im_high = coef_word[47:40];
  assign old_im_low  = {1'b0, coef_word[39:32]};
  assign new_re_high = coef_word[31:24];
  assign new_re_low  = {1'b0, coef_word[23:16]};
  assign new_im_high = coef_word[15:8];
  assign new_im_low  = {1'b0, coef_word[7:0]};

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================
  // Product names give weight then estimate, e.g. or_oi = w_old.re * h_old.im
  logic               stage1_valid;
  logic signed [19:0] or_or_high;
  logic signed [19:0] or_or_low;
  logic signed [19:0] oi_oi_high;
  logic signed [19:0] oi_oi_low;
  logic signed [19:0] nr_nr_high;
  logic signed [19:0] nr_nr_low;
  logic signed [19:0] ni_ni_high;
  logic signed [19:0] ni_ni_low;
  logic signed [19:0] or_oi_high;
  logic signed [19:0] or_oi_low;
  logic signed [19:0] oi_or_high;
  logic signed [19:0] oi_or_low;
  logic signed [19:0] nr_ni_high;
  logic signed [19:0] nr_ni_low;
  logic signed [19:0] ni_nr_high;
  logic signed [19:0] ni_nr_low;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      or_or_high   <= '0;
      or_or_low    <= '0;
      oi_oi_high   <= '0;
      oi_oi_low    <= '0;
      nr_nr_high   <= '0;
      nr_nr_low    <= '0;
      ni_ni_high   <= '0;
      ni_ni_low    <= '0;
      or_oi_high   <= '0;
      or_oi_low    <= '0;
      oi_or_high   <= '0;
      oi_or_low    <= '0;
      nr_ni_high   <= '0;
      nr_ni_low    <= '0;
      ni_nr_high   <= '0;
      ni_nr_low    <= '0;
    end else begin
      stage1_valid <= h_valid;
      if (h_valid) begin
        or_or_high <= 20'(old_re_high * old_re);
        or_or_low  <= 20'(old_re_low * old_re);
        oi_oi_high <= 20'(old_im_high * old_im);
        oi_oi_low  <= 20'(old_im_low * old_im);
        nr_nr_high <= 20'(new_re_high * new_re);
        nr_nr_low  <= 20'(new_re_low * new_re);
        ni_ni_high <= 20'(new_im_high * new_im);
        ni_ni_low  <= 20'(new_im_low * new_im);
        or_oi_high <= 20'(old_re_high * old_im);
        or_oi_low  <= 20'(old_re_low * old_im);
        oi_or_high <= 20'(old_im_high * old_re);
        oi_or_low  <= 20'(old_im_low * old_re);
        nr_ni_high <= 20'(new_re_high * new_im);
        nr_ni_low  <= 20'(new_re_low * new_im);
        ni_nr_high <= 20'(new_im_high * new_re);
        ni_nr_low  <= 20'(new_im_low * new_re);
      end
    end
  end

  // ==========================================================================
  // Stage 2: sum, rounding and saturation
  // ==========================================================================
  localparam logic signed [30:0] HALF = 31'sd8192;

  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;

  assign sum_re = ((31'(or_or_high) - 31'(oi_oi_high) + 31'(nr_nr_high) - 31'(ni_ni_high)) <<< 8)
                + 31'(or_or_low) - 31'(oi_oi_low) + 31'(nr_nr_low) - 31'(ni_ni_low) + HALF;
  assign sum_im = ((31'(or_oi_high) + 31'(oi_or_high) + 31'(nr_ni_high) + 31'(ni_nr_high)) <<< 8)
                + 31'(or_oi_low) + 31'(oi_or_low) + 31'(nr_ni_low) + 31'(ni_nr_low) + HALF;

  assign scaled_re = 17'(sum_re >>> 14);
  assign scaled_im = 17'(sum_im >>> 14);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      t_valid <= 1'b0;
      t_re    <= '0;
      t_im    <= '0;
    end else begin
      t_valid <= stage1_valid;
      if (stage1_valid) begin
        t_re <= saturate(scaled_re);
        t_im <= saturate(scaled_im);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
