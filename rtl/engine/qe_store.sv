module qe_store
  import hf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               map_valid,
  input  logic               map_hit,
  input  logic               map_close,
  input  logic               map_drop,
  input  logic [6:0]         map_bin,
  input  logic [ENTRY_W-1:0] map_entry,
  output logic               stat_range_drop,
  output logic               stat_bin_full,
  output logic [SLOT_W-1:0]  read_even,
  output logic [SLOT_W-1:0]  read_odd,
  output logic               read_valid,
  output logic               read_last,
  output logic               read_bin_end,
  output logic               read_judge,
  output logic               read_on,
  output logic               closed_bin_full,
  output logic               write_strobe,
  output logic [ID_W-1:0]    write_id
);

  localparam int SEARCH_CYCLES = N_BINS * N_SLOTS + WINDOW_REACH * N_SLOTS;

  // buffer toggle and search schedule
  logic open_buf;
  logic read_sel_even;
  logic read_sel_odd;
  logic swap;
  logic run;
  logic [9:0] count;

  assign swap = map_valid && map_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_buf <= 1'b0;
      read_sel_even <= 1'b1;
      read_sel_odd <= 1'b1;
      run <= 1'b0;
      count <= '0;
    end else begin
      if (swap) begin
        open_buf <= !open_buf;
        read_sel_even <= open_buf;
        read_sel_odd <= open_buf;
        run <= 1'b1;
        count <= '0;
      end else if (run) begin
        count <= count + 1'b1;
        run <= (count != 10'(SEARCH_CYCLES - 1));
      end
    end
  end

  // fill counters
  logic [2:0] fill [0:1][0:N_BINS-1];
  logic write_buf;
  logic [2:0] write_count;
  logic place;
  logic write;
  logic read_buf;
  logic [6:0] search_bin;
  logic [1:0] search_slot;
  logic reading;
  logic [2:0] search_count;
  logic slot_valid;
  logic clear;

  assign write_buf = map_close ? !open_buf : open_buf;
  assign write_count = fill[write_buf][map_bin];
  assign place = map_valid && map_hit && !map_drop;
  assign write = place && !write_count[2];

  assign read_buf = !open_buf;
  assign search_bin = count[8:2];
  assign search_slot = count[1:0];
  assign reading = run && !count[9];
  assign search_count = fill[read_buf][search_bin];
  assign slot_valid = reading && ({1'b0, search_slot} < search_count);
  assign clear = reading && (search_slot == 2'd3);

  // one clock gate per counter; a write and a clear never meet in one buffer
  logic [1:0][2:0] fill_next;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign fill_next[b] = (clear && read_buf == b[0]) ? 3'd0 : write_count + 1'b1;

    for (genvar i = 0; i < N_BINS; i++) begin : g_bin
      logic select;
      logic count_clk;
      logic [2:0] bin_count;

      assign select = (clear && read_buf == b[0] && search_bin == i[6:0]) || (write && write_buf == b[0] && map_bin == i[6:0]);

      hf_clock_gate u_gate (
        .clk(clk),
        .enable(select || !rst_n),
        .scan_en(scan_en),
        .gclk(count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_count <= '0;
        end else begin
          bin_count <= fill_next[b];
        end
      end

      assign fill[b][i] = bin_count;
    end
  end

  // drop events, and the bin-full flag of the open and of the closed slice
  logic full_drop;
  logic open_bin_full;

  assign full_drop = place && write_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_range_drop <= 1'b0;
      stat_bin_full <= 1'b0;
      open_bin_full <= 1'b0;
      closed_bin_full <= 1'b0;
    end else begin
      stat_range_drop <= map_valid && map_hit && map_drop;
      stat_bin_full <= full_drop;
      if (swap) begin
        open_bin_full <= full_drop;
        closed_bin_full <= open_bin_full;
      end else begin
        open_bin_full <= open_bin_full || full_drop;
      end
    end
  end

  // macro input registers, index {buffer, parity}
  logic [3:0] write_sel;
  logic [3:0] read_sel;
  logic [3:0] men_q;
  logic [3:0] wen_q;
  logic [3:0] ren_q;
  logic [7:0] addr_q [0:3];
  logic [ENTRY_W-1:0] din_q [0:1];

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign write_sel[m] = write && (write_buf == m[1]) && (map_bin[0] == m[0]);
    assign read_sel[m] = slot_valid && (read_buf == m[1]) && (search_bin[0] == m[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[m] <= 1'b0;
        wen_q[m] <= 1'b0;
        ren_q[m] <= 1'b0;
      end else begin
        men_q[m] <= write_sel[m] || read_sel[m];
        wen_q[m] <= write_sel[m];
        ren_q[m] <= read_sel[m];
      end
    end

    logic addr_clk;
    logic [7:0] addr;

    hf_clock_gate u_addr_gate (
      .clk(clk),
      .enable(write_sel[m] || read_sel[m]),
      .scan_en(scan_en),
      .gclk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= write_sel[m] ? {map_bin[6:1], write_count[1:0]} : {search_bin[6:1], search_slot};
    end

    assign addr_q[m] = addr;
  end

  for (genvar p = 0; p < 2; p++) begin : g_din
    logic din_clk;
    logic [ENTRY_W-1:0] din;

    hf_clock_gate u_din_gate (
      .clk(clk),
      .enable(write && map_bin[0] == p[0]),
      .scan_en(scan_en),
      .gclk(din_clk)
    );

    always_ff @(posedge din_clk) begin
      din <= map_entry;
    end

    assign din_q[p] = din;
  end

  assign write_strobe = |wen_q;
  assign write_id = (wen_q[1] || wen_q[3]) ? din_q[1][ENT_ID_LSB +: ID_W] : din_q[0][ENT_ID_LSB +: ID_W];

  // macros, even and odd bins of each buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0] dout [0:3];
  /* verilator lint_on UNUSEDSIGNAL */

  hf_sram_256x64 u_hs_e0 (
    .clk(clk),
    .men(men_q[0]),
    .wen(wen_q[0]),
    .ren(ren_q[0]),
    .addr(addr_q[0]),
    .din(din_q[0]),
    .dout(dout[0])
  );

  hf_sram_256x64 u_hs_o0 (
    .clk(clk),
    .men(men_q[1]),
    .wen(wen_q[1]),
    .ren(ren_q[1]),
    .addr(addr_q[1]),
    .din(din_q[1]),
    .dout(dout[1])
  );

  hf_sram_256x64 u_hs_e1 (
    .clk(clk),
    .men(men_q[2]),
    .wen(wen_q[2]),
    .ren(ren_q[2]),
    .addr(addr_q[2]),
    .din(din_q[0]),
    .dout(dout[2])
  );

  hf_sram_256x64 u_hs_o1 (
    .clk(clk),
    .men(men_q[3]),
    .wen(wen_q[3]),
    .ren(ren_q[3]),
    .addr(addr_q[3]),
    .din(din_q[1]),
    .dout(dout[3])
  );

  // bank mux straight into the capture flops, only the fields the search takes
  logic [SLOT_W-1:0] field [0:3];

  for (genvar m = 0; m < 4; m++) begin : g_field
    assign field[m] = {dout[m][ENT_LAYER_LSB +: 4], dout[m][ENT_V_LSB +: UV_RANGE_W], dout[m][ENT_U_LSB +: UV_RANGE_W]};
  end

  always_ff @(posedge clk) begin
    read_even <= read_sel_even ? field[2] : field[0];
    read_odd <= read_sel_odd ? field[3] : field[1];
  end

  // slot tags alongside the read
  logic bin_end;
  logic judge;
  logic last;
  logic [4:0] tag_a;
  logic [4:0] tag_b;
  logic [4:0] tag_c;

  assign bin_end = run && (search_slot == 2'd3);
  assign judge = bin_end && (count[9:2] >= 8'(WINDOW_REACH));
  assign last = run && (count == 10'(SEARCH_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= '0;
      tag_b <= '0;
      tag_c <= '0;
    end else begin
      tag_a <= {run, judge, bin_end, last, slot_valid};
      tag_b <= tag_a;
      tag_c <= tag_b;
    end
  end

  assign read_on = tag_c[4];
  assign read_judge = tag_c[3];
  assign read_bin_end = tag_c[2];
  assign read_last = tag_c[1];
  assign read_valid = tag_c[0];

endmodule
