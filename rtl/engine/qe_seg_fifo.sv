module qe_seg_fifo
  import hf_pkg::*;
#(
  parameter int PUSHES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [PUSHES-1:0]             seg_push,
  input  logic [PUSHES-1:0][SEG_W-1:0]  seg_word,
  input  logic                          slice_end,
  input  logic                          slice_bin_full,
  output logic [SEG_W-1:0]              seg_data,
  output logic                          seg_valid,
  output logic                          seg_last,
  input  logic                          seg_ready,
  output logic                          stat_seg_drop
);

  // the output register is the first of 16 entries, the store holds the rest
  localparam int DEPTH = 16;
  localparam int STORE = DEPTH - 1;
  localparam int PW = $clog2(STORE);
  localparam int CW = $clog2(DEPTH + 1);
  localparam int BEAT_W = SEG_W + 1;

  logic [CW-1:0] store_count;
  logic [PW-1:0] read_ptr;
  logic [PW-1:0] write_ptr;
  logic [BEAT_W-1:0] store_beat [0:STORE-1];
  logic [BEAT_W-1:0] head;
  logic end_pending;
  logic end_dropped;
  logic end_bin_full;
  logic drop_flag;

  // admission: the end beat first, segments keep one entry free for it
  logic [CW-1:0] count;
  logic pop;
  logic accept_end;
  logic [PUSHES:0] accept;
  logic [PUSHES:0][BEAT_W-1:0] beat;
  logic [CW-1:0] accepted;
  logic dropped;

  assign count = store_count + CW'(seg_valid);
  assign pop = seg_valid && seg_ready;
  assign accept_end = end_pending && (count < CW'(DEPTH));

  always_comb begin
    beat[0] = '0;
    beat[0][SEG_W] = 1'b1;
    beat[0][END_SEG_DROP] = end_dropped;
    beat[0][END_BIN_FULL] = end_bin_full;
    accept[0] = accept_end;
    accepted = CW'(accept_end);
    for (int w = 0; w < PUSHES; w++) begin
      beat[w+1] = {1'b0, seg_word[w]};
      accept[w+1] = seg_push[w] && !(end_pending && !accept_end) && (count + accepted < CW'(DEPTH - 1));
      accepted = accepted + CW'(accept[w+1]);
    end
  end

  assign dropped = |(seg_push & ~accept[PUSHES:1]);

  // accepted beats in order, the first may go straight to the output register
  logic [PUSHES:0][BEAT_W-1:0] ordered;
  logic load_output;
  logic from_store;
  logic bypass;
  logic [CW-1:0] written;
  logic [CW-1:0] stored;

  always_comb begin
    ordered = '0;
    stored = '0;
    for (int p = 0; p <= PUSHES; p++) begin
      if (accept[p]) begin
        ordered[stored] = beat[p];
        stored = stored + 1'b1;
      end
    end
  end

  assign load_output = !seg_valid || pop;
  assign from_store = load_output && (store_count != '0);
  assign bypass = load_output && (store_count == '0) && (accepted != '0);
  assign written = accepted - CW'(bypass);

  // store writes, one clock gate per entry
  logic [STORE-1:0] write_sel;
  logic [STORE-1:0] entry_clk;
  logic [STORE-1:0][BEAT_W-1:0] write_beat;

  always_comb begin
    write_sel = '0;
    write_beat = '0;
    for (int p = 0; p < PUSHES; p++) begin
      if (p < int'(written)) begin
        for (int i = 0; i < STORE; i++) begin
          if ((int'(write_ptr) + p) % STORE == i) begin
            write_sel[i] = 1'b1;
            write_beat[i] = bypass ? ordered[p + 1] : ordered[p];
          end
        end
      end
    end
    if (int'(written) == PUSHES + 1) begin
      for (int i = 0; i < STORE; i++) begin
        if ((int'(write_ptr) + PUSHES) % STORE == i) begin
          write_sel[i] = 1'b1;
          write_beat[i] = ordered[PUSHES];
        end
      end
    end
  end

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic [BEAT_W-1:0] entry;

    hf_clock_gate u_gate (
      .clk(clk),
      .enable(write_sel[i]),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_beat[i];
    end

    assign store_beat[i] = entry;
  end

  // pointers, output register and flags
  always_comb begin
    head = store_beat[0];
    for (int i = 1; i < STORE; i++) begin
      if (int'(read_ptr) == i) begin
        head = store_beat[i];
      end
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      seg_valid <= 1'b0;
      seg_last <= 1'b0;
      end_pending <= 1'b0;
      end_dropped <= 1'b0;
      end_bin_full <= 1'b0;
      drop_flag <= 1'b0;
    end else begin
      store_count <= store_count + written - CW'(from_store);
      write_ptr <= PW'((int'(write_ptr) + int'(written)) % STORE);
      if (from_store) begin
        read_ptr <= PW'((int'(read_ptr) + 1) % STORE);
      end
      if (load_output) begin
        seg_valid <= from_store || bypass;
        seg_last <= from_store ? head[SEG_W] : (bypass && ordered[0][SEG_W]);
      end
      if (slice_end) begin
        end_pending <= 1'b1;
        end_dropped <= drop_flag || dropped;
        end_bin_full <= slice_bin_full;
        drop_flag <= 1'b0;
      end else begin
        drop_flag <= drop_flag || dropped;
        if (accept_end) begin
          end_pending <= 1'b0;
        end
      end
    end
  end

  // drop pulses, one a cycle; with two pushes a cycle a backlog keeps the count exact
  if (PUSHES == 1) begin : g_drop_pulse
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stat_seg_drop <= 1'b0;
      end else begin
        stat_seg_drop <= dropped;
      end
    end
  end else begin : g_drop_backlog
    localparam int BW = 10;
    logic [BW-1:0] backlog;
    logic [BW+1:0] total;
    logic [BW+1:0] left;

    always_comb begin
      total = {2'b0, backlog};
      for (int w = 0; w < PUSHES; w++) begin
        total = total + (BW+2)'(seg_push[w] && !accept[w+1]);
      end
    end

    assign left = total - (BW+2)'(total != '0);

    // the backlog saturates rather than wraps
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog <= '0;
        stat_seg_drop <= 1'b0;
      end else begin
        stat_seg_drop <= (total != '0);
        backlog <= (left[BW+1:BW] != '0) ? '1 : left[BW-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      seg_data <= head[SEG_W-1:0];
    end else if (bypass) begin
      seg_data <= ordered[0][SEG_W-1:0];
    end
  end

endmodule
