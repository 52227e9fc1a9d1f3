module hf_seg_collector
  import hf_pkg::*;
#(
  parameter int QUEUE_DEPTH [N_ENG] = '{9, 7, 5, 3}
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // beats from the engine ports
  input  logic [N_ENG-1:0]          beat_valid,
  input  logic [N_ENG-1:0][SEG_W:0] beat,
  output logic [N_ENG-1:0]          beat_taken,

  // closed list to chaining
  output logic                      list_valid,
  output logic                      list_mem,
  output logic [N_ENG-1:0][6:0]     list_count,
  output logic                      list_seg_drop,
  output logic                      list_bin_full,
  output logic [3:0]                list_seq,
  input  logic                      list_take,
  input  logic [1:0]                mem_release,

  // reads from chaining
  input  logic                      rd_req,
  input  logic                      rd_mem,
  input  logic [7:0]                rd_addr,

  // segment memory pins
  output logic [1:0]                sm_men,
  output logic [1:0]                sm_wen,
  output logic [1:0]                sm_ren,
  output logic [1:0][7:0]           sm_addr,
  output logic [SMEM_W-1:0]         sm_din,

  // events
  output logic                      stat_seg,
  output logic                      stat_drop,
  output logic                      list_closed
);

  // a queue for each engine, sized for its credit loop
  logic [N_ENG-1:0]          head_valid;
  logic [N_ENG-1:0][SEG_W:0] head;

  for (genvar e = 0; e < N_ENG; e++) begin : g_queue
    hf_fifo #(
      .WIDTH(SEG_W + 1),
      .DEPTH(QUEUE_DEPTH[e])
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(beat_valid[e]),
      .push_data(beat[e]),
      .pop(beat_taken[e]),
      .head_valid(head_valid[e]),
      .head_data(head[e])
    );
  end

  // list state
  logic [N_ENG-1:0]      done;
  logic [N_ENG-1:0][6:0] count;
  logic                  seg_drop;
  logic                  bin_full;
  logic                  wr_mem;
  logic [1:0]            mem_free;
  logic [3:0]            seq;
  logic [1:0]            last_grant;

  // round robin over engines that have not ended the list
  logic [N_ENG-1:0] eligible;
  logic             any;
  logic [1:0]       grant;

  for (genvar e = 0; e < N_ENG; e++) begin : g_eligible
    assign eligible[e] = head_valid[e] && !done[e] && (head[e][SEG_W] || mem_free[wr_mem]);
  end

  always_comb begin
    logic [1:0] candidate;
    any = 1'b0;
    grant = last_grant;
    candidate = last_grant;
    for (int i = 0; i < N_ENG; i++) begin
      candidate = candidate + 2'd1;
      if (!any && eligible[candidate]) begin
        any = 1'b1;
        grant = candidate;
      end
    end
  end

  logic             is_last;
  logic             in_range;
  logic             write;
  logic [SEG_W-1:0] segment;

  assign is_last = head[grant][SEG_W];
  assign segment = head[grant][SEG_W-1:0];
  assign in_range = !count[grant][6];
  assign write = any && !is_last && in_range;

  for (genvar e = 0; e < N_ENG; e++) begin : g_taken
    assign beat_taken[e] = any && (grant == 2'(e));
  end

  logic close_list;

  assign close_list = (&done) && !list_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
      count <= '0;
      seg_drop <= 1'b0;
      bin_full <= 1'b0;
      wr_mem <= 1'b0;
      mem_free <= 2'b11;
      seq <= '0;
      last_grant <= '0;
      list_valid <= 1'b0;
      list_mem <= 1'b0;
      list_count <= '0;
      list_seg_drop <= 1'b0;
      list_bin_full <= 1'b0;
      list_seq <= '0;
    end else begin
      if (any) begin
        last_grant <= grant;
      end
      if (close_list) begin
        done <= '0;
        count <= '0;
        seg_drop <= 1'b0;
        bin_full <= 1'b0;
        wr_mem <= !wr_mem;
        seq <= seq + 4'd1;
        list_valid <= 1'b1;
        list_mem <= wr_mem;
        list_count <= count;
        list_seg_drop <= seg_drop;
        list_bin_full <= bin_full;
        list_seq <= seq;
      end else begin
        if (any && is_last) begin
          done[grant] <= 1'b1;
          seg_drop <= seg_drop || segment[END_SEG_DROP];
          bin_full <= bin_full || segment[END_BIN_FULL];
        end else if (any && !in_range) begin
          seg_drop <= 1'b1;
        end
        if (write) begin
          count[grant] <= count[grant] + 7'd1;
        end
        if (list_take) begin
          list_valid <= 1'b0;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (close_list && wr_mem == 1'(m)) begin
          mem_free[m] <= 1'b0;
        end else if (mem_release[m]) begin
          mem_free[m] <= 1'b1;
        end
      end
    end
  end

  // macro input registers; chaining only reads a list it holds, and the
  // collector only writes a free macro, so the two never meet on one macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_men <= '0;
      sm_wen <= '0;
      sm_ren <= '0;
      sm_addr <= '0;
      sm_din <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        sm_men[m] <= (write && wr_mem == 1'(m)) || (rd_req && rd_mem == 1'(m));
        sm_wen[m] <= write && wr_mem == 1'(m);
        sm_ren[m] <= rd_req && rd_mem == 1'(m);
        sm_addr[m] <= (write && wr_mem == 1'(m)) ? {grant, count[grant][5:0]} : rd_addr;
      end
      sm_din <= {1'b0, grant, segment};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_seg <= 1'b0;
      stat_drop <= 1'b0;
      list_closed <= 1'b0;
    end else begin
      stat_seg <= write;
      stat_drop <= any && !is_last && !in_range;
      list_closed <= close_list;
    end
  end

  no_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && rd_req && rd_mem == wr_mem));

endmodule
