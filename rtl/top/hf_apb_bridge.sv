module hf_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // APB3
  input  logic [9:0]  paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [25:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // four-phase crossing to the register file
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [25:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [1:0] {
    BR_IDLE,
    BR_WAIT_IDLE,
    BR_WAIT_ACK,
    BR_DONE
  } bridge_state_t;

  // core-in-reset flag: set at once by rst_n, cleared two pclk edges after it
  logic core_up;
  logic ack_seen;

  hf_reset_sync u_core_flag (
    .clk(pclk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_up)
  );

  hf_sync u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  // after presetn the acknowledge synchroniser needs a few edges to show
  // the core's real acknowledge, so no request is raised before then; the
  // core-in-reset flag has its own reset and is judged at once
  logic [2:0] settle;
  logic       settled;

  assign settled = (settle == 3'd4);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  // address and data are held for the register file and have no reset, so a
  // request never shows cleared values
  bridge_state_t state;
  logic          setup;

  // an access phase seen in idle is one whose setup phase fell in the last
  // edges of presetn's synchroniser; it is served like a setup phase
  assign setup = psel && (state == BR_IDLE);

  always_ff @(posedge pclk) begin
    if (setup) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BR_IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      case (state)
        BR_IDLE: begin
          if (setup && !core_up) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= BR_DONE;
          end else if (setup) begin
            state <= BR_WAIT_IDLE;
          end
        end
        BR_WAIT_IDLE: begin
          if (!core_up) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= BR_DONE;
          end else if (settled && !ack_seen) begin
            req <= 1'b1;
            state <= BR_WAIT_ACK;
          end
        end
        BR_WAIT_ACK: begin
          if (!core_up) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= BR_DONE;
          end else if (ack_seen) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_err;
            prdata <= ack_rdata;
            state <= BR_DONE;
          end
        end
        default: begin
          state <= BR_IDLE;
        end
      endcase
    end
  end

endmodule
