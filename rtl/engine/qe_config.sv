module qe_config
  import hf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_we,
  input  logic [CFG_AW-1:0]             cfg_addr,
  input  logic [CFG_DW-1:0]             cfg_wdata,
  output logic [N_COL-1:0][COEF_W-1:0]  coef_c,
  output logic [N_COL-1:0][COEF_W-1:0]  coef_s,
  output logic [15:0]                   d_off,
  output logic [3:0]                    d_shift,
  output logic [4:0]                    miss_max,
  output logic [3:0]                    miss_half
);

  localparam int N_REGS = 2 * N_COL + 4;

  // recommended setting for the chamber
  localparam logic [3:0][COEF_W-1:0] C_RESET = {10'sd36, 10'sd55, 10'sd36, 10'sd55};
  localparam logic [3:0][COEF_W-1:0] S_RESET = {-10'sd510, -10'sd508, 10'sd510, 10'sd508};
  localparam logic [15:0] D_OFF_RESET = 16'd531;
  localparam logic [3:0] D_SHIFT_RESET = 4'd13;

  // port registers
  logic write;
  logic [CFG_AW-1:0] addr;
  logic [CFG_DW-1:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    addr <= cfg_addr;
    data <= cfg_wdata;
  end

  // one clock gate per register
  // the gates stay open in reset so the registers load their reset values
  // even where the reset gives no edge, as in a simulation that starts in reset
  logic [N_REGS-1:0] select;
  logic [N_REGS-1:0] reg_clk;

  for (genvar k = 0; k < N_COL; k++) begin : g_col_select
    assign select[k] = write && (addr == CFG_AW'(CFG_C0 + k));
    assign select[N_COL + k] = write && (addr == CFG_AW'(CFG_S0 + k));
  end

  assign select[2 * N_COL] = write && (addr == CFG_AW'(CFG_D_OFF));
  assign select[2 * N_COL + 1] = write && (addr == CFG_AW'(CFG_D_SHIFT));
  assign select[2 * N_COL + 2] = write && (addr == CFG_AW'(CFG_MISS_MAX));
  assign select[2 * N_COL + 3] = write && (addr == CFG_AW'(CFG_MISS_HALF));

  for (genvar r = 0; r < N_REGS; r++) begin : g_gate
    hf_clock_gate u_gate (
      .clk(clk),
      .enable(select[r] || !rst_n),
      .scan_en(scan_en),
      .gclk(reg_clk[r])
    );
  end

  for (genvar k = 0; k < N_COL; k++) begin : g_coef
    logic [COEF_W-1:0] cos_coef;
    logic [COEF_W-1:0] sin_coef;

    always_ff @(posedge reg_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        cos_coef <= C_RESET[k];
      end else begin
        cos_coef <= data[COEF_W-1:0];
      end
    end

    always_ff @(posedge reg_clk[N_COL + k] or negedge rst_n) begin
      if (!rst_n) begin
        sin_coef <= S_RESET[k];
      end else begin
        sin_coef <= data[COEF_W-1:0];
      end
    end

    assign coef_c[k] = cos_coef;
    assign coef_s[k] = sin_coef;
  end

  always_ff @(posedge reg_clk[2 * N_COL] or negedge rst_n) begin
    if (!rst_n) begin
      d_off <= D_OFF_RESET;
    end else begin
      d_off <= data;
    end
  end

  always_ff @(posedge reg_clk[2 * N_COL + 1] or negedge rst_n) begin
    if (!rst_n) begin
      d_shift <= D_SHIFT_RESET;
    end else begin
      d_shift <= data[3:0];
    end
  end

  always_ff @(posedge reg_clk[2 * N_COL + 2] or negedge rst_n) begin
    if (!rst_n) begin
      miss_max <= 5'(MISS_MAX_RESET);
    end else begin
      miss_max <= data[4:0];
    end
  end

  always_ff @(posedge reg_clk[2 * N_COL + 3] or negedge rst_n) begin
    if (!rst_n) begin
      miss_half <= 4'(MISS_HALF_RESET);
    end else begin
      miss_half <= data[3:0];
    end
  end

endmodule
