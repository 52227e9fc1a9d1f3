module hf_store_check
  import hf_pkg::*;
  import hf_model_pkg::*;
#(
  // 1: the stores of the top's model, slice by slice at each close; 0: a
  // store filled here from the words that the engine's port accepts
  parameter bit FROM_MODEL = 1'b0
) (
  input logic              clk_core,
  input logic              rst_n,
  input logic              hin_valid,
  input logic              hin_ready,
  input logic [LHIT_W-1:0] hin_data,
  input logic              stat_bin_full
);

  localparam int MAX_REPORTS = 10;

  typedef struct {
    bit                 drop;
    int                 macro;
    int                 bin;
    int                 slot;
    logic [7:0]         addr;
    logic [ENTRY_W-1:0] data;
  } store_event_t;

  // macro taps, in the order buffer 0 even, buffer 0 odd, buffer 1 even, buffer 1 odd
  logic [3:0]         men;
  logic [3:0]         wen;
  logic [7:0]         addr [4];
  logic [ENTRY_W-1:0] din [4];

  assign men[0] = u_store.u_hs_e0.men;
  assign wen[0] = u_store.u_hs_e0.wen;
  assign addr[0] = u_store.u_hs_e0.addr;
  assign din[0] = u_store.u_hs_e0.din;
  assign men[1] = u_store.u_hs_o0.men;
  assign wen[1] = u_store.u_hs_o0.wen;
  assign addr[1] = u_store.u_hs_o0.addr;
  assign din[1] = u_store.u_hs_o0.din;
  assign men[2] = u_store.u_hs_e1.men;
  assign wen[2] = u_store.u_hs_e1.wen;
  assign addr[2] = u_store.u_hs_e1.addr;
  assign din[2] = u_store.u_hs_e1.din;
  assign men[3] = u_store.u_hs_o1.men;
  assign wen[3] = u_store.u_hs_o1.wen;
  assign addr[3] = u_store.u_hs_o1.addr;
  assign din[3] = u_store.u_hs_o1.din;

  string macro_name [4] = '{"u_hs_e0", "u_hs_o0", "u_hs_e1", "u_hs_o1"};

  store_event_t expected[$];
  store_event_t seen[$];
  hf_store      open_store;
  int           engine = 0;
  int           closes = 0;
  longint       cycle = 0;
  longint       n_writes = 0;
  longint       n_drops = 0;
  longint       n_slices = 0;
  longint       n_flushed = 0;
  int           n_errors = 0;

  function automatic void error(string message);
    n_errors++;
    if (n_errors <= MAX_REPORTS)
      $display("store check u_eng%0d ERROR cycle %0d: %s", engine, cycle, message);
  endfunction

  function automatic string event_text(store_event_t item);
    if (item.drop)
      return "bin-full drop";
    return $sformatf("%s[%0d] = %016h (U %0d, V %0d, layer %0d, hit id %03h)", macro_name[item.macro],
                     item.addr, item.data, hf_sext(longint'(item.data[ENT_U_LSB +: UV_W]), UV_W),
                     hf_sext(longint'(item.data[ENT_V_LSB +: UV_W]), UV_W),
                     item.data[ENT_LAYER_LSB +: 4], item.data[ENT_ID_LSB +: ID_W]);
  endfunction

  // the store entry of one hit: macro by buffer and bin parity, address bin[6:1] and slot
  function automatic store_event_t expected_event(hf_store_write_t write, int buffer);
    store_event_t item;
    item.drop = !write.kept;
    item.bin = write.bin;
    item.slot = write.slot;
    item.macro = 2 * buffer + (write.bin % 2);
    item.addr = {6'(write.bin >> 1), 2'(write.slot)};
    item.data = write.data;
    return item;
  endfunction

  function automatic void expect_slice(hf_store store);
    foreach (store.writes[i])
      expected.push_back(expected_event(store.writes[i], closes % 2));
    closes++;
    n_slices++;
  endfunction

  // a hit accepted at the engine's port, mapped and binned as the model does
  function automatic void expect_port_word(logic [LHIT_W-1:0] word);
    hf_map_t   mapped;
    hf_entry_t entry;
    int        lx;
    int        ly;
    int        bin;
    if (word[LHIT_CLOSE]) begin
      closes++;
      n_slices++;
      open_store = new();
    end
    if (!word[LHIT_HIT])
      return;
    lx = hf_sext(longint'(word[LHIT_X_LSB +: COORD_W]), COORD_W);
    ly = hf_sext(longint'(word[LHIT_Y_LSB +: COORD_W]), COORD_W);
    mapped = hf_map(lx, ly);
    bin = hf_bin(lx, ly);
    if (!mapped.ok || bin < 0)
      return;
    entry.u = mapped.u;
    entry.v = mapped.v;
    entry.layer = int'(word[LHIT_LAYER_LSB +: 4]);
    entry.id = int'(word[LHIT_ID_LSB +: ID_W]);
    entry.lane = 0;
    void'(open_store.write(bin, entry));
    expected.push_back(expected_event(open_store.writes[open_store.writes.size() - 1], closes % 2));
  endfunction

  function automatic void compare(store_event_t want, store_event_t got);
    if (want.drop) begin
      n_drops++;
      if (!got.drop)
        error($sformatf("write %s, want the bin-full drop of a hit for bin %0d", event_text(got), want.bin));
      return;
    end
    n_writes++;
    if (got.drop || got.macro != want.macro || got.addr !== want.addr || got.data !== want.data)
      error($sformatf("%s, want %s (bin %0d slot %0d)", event_text(got), event_text(want), want.bin,
                      want.slot));
  endfunction

  // the engine's number from the instance path (u_eng<e>), 0 in the engine's own bench
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 5 < path.len(); i++)
      if (path.substr(i, i + 4) == "u_eng" && path[i + 5] >= "0" && path[i + 5] <= "3")
        engine = path[i + 5] - "0";
    open_store = new();
    if (FROM_MODEL)
      hf_store_trace = 1'b1;
  end

  always @(posedge clk_core) begin
    store_event_t item;
    cycle++;

    // a core reset empties the store and the buffers start again at 0
    if (!rst_n) begin
      n_flushed += expected.size() + seen.size();
      expected.delete();
      seen.delete();
      if (FROM_MODEL)
        hf_store_slices[engine].delete();
      open_store = new();
      closes = 0;
    end else begin
      for (int m = 0; m < 4; m++)
        if (men[m] === 1'b1 && wen[m] === 1'b1) begin
          item.drop = 1'b0;
          item.macro = m;
          item.addr = addr[m];
          item.data = din[m];
          seen.push_back(item);
        end else if (men[m] !== 1'b0 && men[m] !== 1'b1 || (men[m] === 1'b1 && wen[m] !== 1'b0 && wen[m] !== 1'b1)) begin
          error($sformatf("%s enable unknown (men %b wen %b)", macro_name[m], men[m], wen[m]));
        end
      if (stat_bin_full === 1'b1) begin
        item.drop = 1'b1;
        seen.push_back(item);
      end
      if (FROM_MODEL) begin
        while (hf_store_slices[engine].size() > 0)
          expect_slice(hf_store_slices[engine].pop_front());
      end else if (hin_valid === 1'b1 && hin_ready === 1'b1) begin
        expect_port_word(hin_data);
      end
      while (expected.size() > 0 && seen.size() > 0)
        compare(expected.pop_front(), seen.pop_front());

      // from the port the expectation is always ahead of the store
      if (!FROM_MODEL && seen.size() > 0) begin
        error($sformatf("%s that no accepted word explains", event_text(seen[0])));
        seen.delete();
      end
    end
  end

  final begin
    if (expected.size() > 0)
      error($sformatf("%0d expected writes or drops never seen, the first %s", expected.size(),
                      event_text(expected[0])));
    if (seen.size() > 0)
      error($sformatf("%0d writes or drops after the last close, the first %s", seen.size(),
                      event_text(seen[0])));
    if (n_writes == 0)
      error("no write compared");
    $display("store check u_eng%0d: %0d writes and %0d bin-full drops in %0d slices, %0d left at core resets, %0d errors: %s",
             engine, n_writes, n_drops, n_slices, n_flushed, n_errors, (n_errors == 0) ? "PASS" : "FAIL");
  end

endmodule
