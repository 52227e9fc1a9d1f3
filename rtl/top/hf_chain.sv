module hf_chain
  import hf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // closed list from the collector
  input  logic                         list_valid,
  input  logic                         list_mem,
  input  logic [N_ENG-1:0][6:0]        list_count,
  input  logic                         list_seg_drop,
  input  logic                         list_bin_full,
  input  logic [3:0]                   list_seq,
  output logic                         list_take,
  output logic [1:0]                   mem_release,

  // segment memory reads
  output logic                         rd_req,
  output logic                         rd_mem,
  output logic [7:0]                   rd_addr,
  input  logic [1:0][SMEM_W-1:0]       sm_dout,

  // configuration
  input  logic [N_COL-1:0][7:0]        col_angle,
  input  logic [7:0]                   tol_ang,
  input  logic [2:0]                   tol_d,

  // copy into the frame buffer
  output logic                         copy_req,
  input  logic                         copy_ready,
  output logic [N_CHAINS-1:0][28:0]    tracks,
  output logic [4:0]                   n_tracks,
  output logic                         copy_seg_drop,
  output logic                         copy_chain_ovf,
  output logic                         copy_bin_full,
  output logic [3:0]                   copy_seq,

  // events
  output logic                         stat_ovf,
  output logic                         busy
);

  typedef enum logic [1:0] {
    CH_IDLE,
    CH_READ,
    CH_FINISH
  } chain_state_t;

  chain_state_t          state;
  logic [N_ENG-1:0][6:0] count;
  logic [1:0]            engine;
  logic [5:0]            index;
  logic                  released;

  // next engine with segments after a given one
  function automatic logic [2:0] next_engine(input logic [N_ENG-1:0][6:0] counts, input int after);
    logic [2:0] found;
    found = 3'b100;
    for (int e = N_ENG - 1; e >= 0; e--) begin
      if (e > after && counts[e] != 7'd0) begin
        found = 3'(e);
      end
    end
    return found;
  endfunction

  logic [2:0] first_engine;
  logic [2:0] following_engine;
  logic       last_of_engine;
  logic       copy;

  assign first_engine = next_engine(list_count, -1);
  assign following_engine = next_engine(count, int'(engine));
  assign last_of_engine = ({1'b0, index} + 7'd1 == count[engine]);
  assign rd_req = (state == CH_READ);
  assign rd_addr = {engine, index};
  assign list_take = (state == CH_IDLE) && list_valid;
  assign copy = copy_req && copy_ready;

  // read pipeline: macro register, macro edge, capture
  logic read_sent;
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CH_IDLE;
      count <= '0;
      engine <= '0;
      index <= '0;
      released <= 1'b0;
      rd_mem <= 1'b0;
      copy_seg_drop <= 1'b0;
      copy_bin_full <= 1'b0;
      copy_seq <= '0;
    end else begin
      case (state)
        CH_IDLE: begin
          if (list_valid) begin
            count <= list_count;
            rd_mem <= list_mem;
            copy_seg_drop <= list_seg_drop;
            copy_bin_full <= list_bin_full;
            copy_seq <= list_seq;
            engine <= first_engine[1:0];
            index <= '0;
            released <= 1'b0;
            state <= first_engine[2] ? CH_FINISH : CH_READ;
          end
        end
        CH_READ: begin
          if (!last_of_engine) begin
            index <= index + 6'd1;
          end else if (!following_engine[2]) begin
            engine <= following_engine[1:0];
            index <= '0;
          end else begin
            state <= CH_FINISH;
          end
        end
        default: begin
          if (mem_release != 2'b00) begin
            released <= 1'b1;
          end
          if (copy) begin
            state <= CH_IDLE;
          end
        end
      endcase
    end
  end

  logic       capture_valid;
  logic [1:0] engine_cap;
  logic [12:0] segment_cap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_done <= 1'b0;
      capture_valid <= 1'b0;
      engine_cap <= '0;
      segment_cap <= '0;
    end else begin
      read_sent <= rd_req;
      read_done <= read_sent;
      capture_valid <= read_done;
      engine_cap <= sm_dout[rd_mem][SMEM_ENG_LSB +: 2];
      segment_cap <= sm_dout[rd_mem][12:0];
    end
  end

  // the macro is free once its last read has been captured
  assign mem_release[0] = (state == CH_FINISH) && !released && !read_sent && !read_done && !rd_mem;
  assign mem_release[1] = (state == CH_FINISH) && !released && !read_sent && !read_done && rd_mem;

  // global angle stage
  logic       seg_valid;
  logic [7:0] seg_angle;
  logic [2:0] seg_dbin;
  logic [6:0] seg_bin;
  logic [1:0] seg_engine;
  logic [2:0] column;
  logic [7:0] angle_code;

  assign column = segment_cap[SEG_COL_LSB +: 3];
  assign angle_code = (int'(column) < N_COL) ? col_angle[column[$clog2(N_COL)-1:0]] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_angle <= '0;
      seg_dbin <= '0;
      seg_bin <= '0;
      seg_engine <= '0;
    end else begin
      seg_valid <= capture_valid;
      seg_angle <= angle_code + {engine_cap, 6'd0};
      seg_dbin <= segment_cap[SEG_DBIN_LSB +: 3];
      seg_bin <= segment_cap[SEG_BIN_LSB +: 7];
      seg_engine <= engine_cap;
    end
  end

  // chain table
  logic [N_CHAINS-1:0]      chain_valid;
  logic [N_CHAINS-1:0][7:0] chain_angle;
  logic [N_CHAINS-1:0][2:0] chain_dbin;
  logic [N_CHAINS-1:0][4:0] chain_count;
  logic [N_CHAINS-1:0][3:0] chain_emask;
  logic [N_CHAINS-1:0][6:0] chain_bin;
  logic [N_CHAINS-1:0][1:0] chain_engine;
  logic [4:0]               n_open;
  logic                     chain_ovf;

  function automatic logic near(input logic [7:0] angle_a, input logic [2:0] dbin_a,
                                input logic [7:0] angle_b, input logic [2:0] dbin_b,
                                input logic [7:0] tol_angle, input logic [2:0] tol_dbin);
    logic [7:0] up;
    logic [7:0] down;
    logic [3:0] d_diff;
    logic [2:0] d_dist;
    up = angle_a - angle_b;
    down = angle_b - angle_a;
    d_diff = {1'b0, dbin_a} - {1'b0, dbin_b};
    d_dist = d_diff[3] ? 3'(-d_diff) : d_diff[2:0];
    return (up <= tol_angle || down <= tol_angle) && (d_dist <= tol_dbin);
  endfunction

  // The compare against the table takes a cycle of its own, one segment
  // ahead of the update. The one entry that the update opens meanwhile is
  // covered by comparing the two segments with each other, so the one-cycle
  // loop is left with the priority choice and the update.
  logic [N_CHAINS-1:0] match_table;
  logic                match_last;
  logic                upd_valid;
  logic [7:0]          upd_angle;
  logic [2:0]          upd_dbin;
  logic [6:0]          upd_bin;
  logic [1:0]          upd_engine;
  logic [N_CHAINS-1:0] upd_match;
  logic                upd_near_last;
  logic [N_CHAINS-1:0] opened_last;

  for (genvar i = 0; i < N_CHAINS; i++) begin : g_compare
    assign match_table[i] = chain_valid[i] &&
                            near(seg_angle, seg_dbin, chain_angle[i], chain_dbin[i], tol_ang, tol_d);
  end

  assign match_last = near(seg_angle, seg_dbin, upd_angle, upd_dbin, tol_ang, tol_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_angle <= '0;
      upd_dbin <= '0;
      upd_bin <= '0;
      upd_engine <= '0;
      upd_match <= '0;
      upd_near_last <= 1'b0;
    end else begin
      upd_valid <= seg_valid;
      upd_angle <= seg_angle;
      upd_dbin <= seg_dbin;
      upd_bin <= seg_bin;
      upd_engine <= seg_engine;
      upd_match <= match_table;
      upd_near_last <= match_last;
    end
  end

  // compare and update
  logic [N_CHAINS-1:0] match;
  logic [N_CHAINS-1:0] join_onehot;
  logic [N_CHAINS-1:0] open_onehot;
  logic                any_match;
  logic                open_any;
  logic                overflow;
  logic [3:0]          engine_bit;

  assign match = upd_match | (upd_near_last ? opened_last : '0);
  assign join_onehot = match & (~match + 1'b1);
  assign any_match = (match != '0);
  assign open_any = upd_valid && !any_match && !n_open[4];
  assign overflow = upd_valid && !any_match && n_open[4];
  assign engine_bit = 4'b0001 << upd_engine;
  assign open_onehot = open_any ? (N_CHAINS'(1) << n_open[3:0]) : '0;

  for (genvar i = 0; i < N_CHAINS; i++) begin : g_entry
    logic open_here;
    logic join_here;
    logic fields_clk;
    logic state_clk;

    assign open_here = open_onehot[i];
    assign join_here = upd_valid && join_onehot[i];

    hf_clock_gate u_fields_gate (
      .clk(clk),
      .enable(open_here),
      .scan_en(scan_en),
      .gclk(fields_clk)
    );

    // also open during reset, so that the valid bits clear without a reset edge
    hf_clock_gate u_state_gate (
      .clk(clk),
      .enable(open_here || join_here || copy || !rst_n),
      .scan_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_angle[i] <= '0;
        chain_dbin[i] <= '0;
        chain_bin[i] <= '0;
        chain_engine[i] <= '0;
      end else begin
        chain_angle[i] <= upd_angle;
        chain_dbin[i] <= upd_dbin;
        chain_bin[i] <= upd_bin;
        chain_engine[i] <= upd_engine;
      end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_valid[i] <= 1'b0;
        chain_count[i] <= '0;
        chain_emask[i] <= '0;
      end else begin
        chain_valid[i] <= !copy;
        if (open_here) begin
          chain_count[i] <= 5'd1;
          chain_emask[i] <= engine_bit;
        end else begin
          chain_count[i] <= (chain_count[i] == 5'd31) ? chain_count[i] : chain_count[i] + 5'd1;
          chain_emask[i] <= chain_emask[i] | engine_bit;
        end
      end
    end

    assign tracks[i] = {chain_engine[i], chain_bin[i], chain_count[i], chain_emask[i],
                        chain_dbin[i], chain_angle[i]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_open <= '0;
      chain_ovf <= 1'b0;
      opened_last <= '0;
      stat_ovf <= 1'b0;
    end else begin
      if (copy) begin
        n_open <= '0;
        chain_ovf <= 1'b0;
      end else begin
        n_open <= n_open + {4'd0, open_any};
        chain_ovf <= chain_ovf || overflow;
      end
      opened_last <= open_onehot;
      stat_ovf <= overflow;
    end
  end

  assign copy_req = (state == CH_FINISH) && released && !capture_valid && !seg_valid && !upd_valid;
  assign n_tracks = n_open;
  assign copy_chain_ovf = chain_ovf;
  assign busy = (state != CH_IDLE);

endmodule
