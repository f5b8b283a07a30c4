// Wait from taking a sample beat to counting it as dropped, against a bound in clk_core cycles
`timescale 1ns/1ps

module drop_wait_tb;

  localparam logic [15:0] REG_ARM     = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT = 16'h000C;

  localparam real CFG_PERIOD_NS = 5.0;
  localparam int  DRAIN_CYCLES  = 100_000;
  localparam int  SETTLE_CYCLES = 20;

  localparam string REASONS [5] = '{"idle", "carrier", "symbol", "pool", "order"};

  // Clocks
  real core_period_ns = 1.176;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  // Device under test
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic        sci_valid;
  logic        sci_ready = 1'b1;
  logic [95:0] sci_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  pscch_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .sci_valid     (sci_valid),
    .sci_ready     (sci_ready),
    .sci_data      (sci_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // Run settings
  string case_name = "";
  int    bound = -1;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case=NAME given");
    if (!$value$plusargs("bound=%d", bound) || bound < 0) $fatal(1, "no +bound=N given");
  end

  // Register port
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  // Beat log
  typedef struct {
    int     index;
    string  name;
    longint take_edge;
  } beat_t;

  string  names [$];
  beat_t  waiting [$];
  longint edge_count = 0;
  int     taken = 0;
  int     stored = 0;
  int     counted = 0;
  int     over_bound = 0;
  int     unmatched = 0;
  bit     stalled = 0;
  longint longest = 0;
  string  longest_name = "";

  always @(posedge clk_core) edge_count++;

  task automatic count_beat(int reason, longint count_edge);
    beat_t  beat;
    longint wait_cycles;
    if (waiting.size() == 0) begin
      unmatched++;
      $error("%s drop counter rose on edge %0d with no beat waiting", REASONS[reason], count_edge);
      return;
    end
    beat = waiting.pop_front();
    wait_cycles = count_edge - beat.take_edge;
    counted++;
    if (wait_cycles > longest) begin
      longest = wait_cycles;
      longest_name = $sformatf("beat %0d (%s)", beat.index, beat.name);
    end
    $display("beat %0d (%s): taken on edge %0d, counted as %s on edge %0d, %0d cycles",
             beat.index, beat.name, beat.take_edge, REASONS[reason], count_edge, wait_cycles);
    if (wait_cycles > bound) begin
      over_bound++;
      $error("beat %0d (%s) waited %0d cycles to be counted, over the bound of %0d",
             beat.index, beat.name, wait_cycles, bound);
    end
  endtask

  // Monitor
  // Edge e is the e-th rising edge of clk_core. The driver changes the port on the falling edge, so
  // the monitor samples a little after it, between edge e and edge e + 1.
  logic [4:0][15:0] seen_count = '0;

  initial forever begin
    @(negedge clk_core);
    #0.1;
    if (rst_core_n !== 1'b1) continue;

    // Counts on edge e
    for (int r = 0; r < 5; r++) begin
      for (int n = 0; n < 16'(dut.u_regs.drop_count[r] - seen_count[r]); n++) count_beat(r, edge_count);
    end
    seen_count = dut.u_regs.drop_count;

    // Stores on edge e
    if (dut.fe_pscch_beat === 1'b1) begin
      if (waiting.size() == 0) begin
        unmatched++;
        $error("a beat was stored on edge %0d with no beat waiting", edge_count);
      end else begin
        void'(waiting.pop_front());
        stored++;
      end
    end

    // Take on edge e + 1
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      waiting.push_back('{index: taken, name: names[taken], take_edge: edge_count + 1});
      taken++;
    end
  end

  // Stream driver
  task automatic send(int carrier, int symbol, int subcarrier, bit last);
    names.push_back($sformatf("carrier %0d symbol %0d subcarrier %0d%s", carrier, symbol, subcarrier,
                              last ? " last" : ""));
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tuser = {2'(carrier), 4'(symbol), 11'(subcarrier)};
    s_axis_tdata = 48'({$urandom, $urandom});
    do @(posedge clk_core); while (s_axis_tready !== 1'b1);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_receiving();
    while (s_axis_tready !== 1'b1 || dut.slot_active !== 1'b1) @(negedge clk_core);
  endtask

  task automatic wait_ready_after_timeout();
    while (dut.u_sequencer.timeout_close !== 1'b1) @(negedge clk_core);
    while (s_axis_tready !== 1'b0) @(negedge clk_core);
    while (s_axis_tready !== 1'b1) @(negedge clk_core);
  endtask

  // Summary
  task automatic finish_run();
    int  lost;
    bit  pass;
    string result;
    lost = waiting.size();
    if (taken == 0) $error("case %s took no beat", case_name);
    else if (counted == 0) $error("case %s had no beat counted as dropped", case_name);
    if (lost > 0) begin
      $error("%0d beats taken and neither counted nor stored, the first beat %0d (%s) taken on edge %0d",
             lost, waiting[0].index, waiting[0].name, waiting[0].take_edge);
    end
    pass = taken > 0 && counted > 0 && lost == 0 && over_bound == 0 && unmatched == 0 && !stalled;
    result = $sformatf("case %s: %0d beat%s counted, longest %0d cycles, bound %0d", case_name, counted,
                       counted == 1 ? "" : "s", longest, bound);
    if (over_bound > 0) result = {result, $sformatf(", %0d over the bound", over_bound)};
    if (lost > 0) result = {result, $sformatf(", %0d never counted or stored", lost)};
    if (unmatched > 0) result = {result, $sformatf(", %0d counts or stores with no beat taken", unmatched)};
    if (taken == 0) result = {result, ", no beat taken"};
    else if (counted == 0) result = {result, ", no beat counted"};
    if (stalled) result = {result, ", stalled before its last beat"};
    $display("case %s: %0d beats taken, %0d stored, %0d counted%s", case_name, taken, stored, counted,
             counted > 0 ? {", longest wait ", longest_name} : "");
    $display("DROP WAIT %s %s", pass ? "PASS" : "FAIL", result);
    $finish;
  endtask

  // Cases
  initial begin
    int timeout_cycles;
    longint drain_end;

    repeat (8) @(negedge clk_cfg);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_cfg);

    case (case_name)
      // A: four carriers, TIMEOUT 3000. A beat of symbol 13 per carrier, so the next symbol number
      // falls, a beat of symbol 1 subcarrier 0 per carrier, the timeout, and then a beat of carrier 0
      // symbol 5 as soon as tready is high again.
      "A": begin
        reg_write(REG_TIMEOUT, 32'd3000);
        reg_write(REG_ARM, 32'h0000_0F00);
        wait_receiving();
        for (int c = 0; c < 4; c++) send(c, 13, 0, 1'b0);
        for (int c = 0; c < 4; c++) send(c, 1, 0, 1'b0);
        wait_ready_after_timeout();
        send(0, 5, 0, 1'b0);
      end

      // B: carrier 0 only, each symbol ended by TLAST on its first beat, and a beat right behind
      "B": begin
        reg_write(REG_ARM, 32'h0000_0100);
        wait_receiving();
        send(0, 1, 0, 1'b1);
        send(0, 2, 0, 1'b1);
        send(0, 3, 0, 1'b1);
        send(0, 3, 1, 1'b0);
      end

      // T: four carriers and nothing sent, so the timeout fills all 1,200 words, then four beats behind it
      "T": begin
        reg_write(REG_TIMEOUT, 32'd200);
        reg_write(REG_ARM, 32'h0000_0F00);
        wait_receiving();
        wait_ready_after_timeout();
        for (int i = 0; i < 4; i++) send(0, 5, i, 1'b0);
      end

      // D: carriers 1 to 3 opened by a symbol 0 beat each, two complete PRBs of carrier 0 back to back,
      // a beat per carrier above its last PSCCH symbol, and one more beat behind those. E adds a beat
      // taken while the buffer fills.
      "D", "E": begin
        reg_write(REG_ARM, 32'h0000_0F00);
        wait_receiving();
        for (int c = 1; c < 4; c++) send(c, 0, 0, 1'b0);
        for (int k = 0; k < 24; k++) send(0, 1, k, 1'b0);
        for (int c = 0; c < 4; c++) send(c, 4, 0, 1'b0);
        send(0, 4, 1, 1'b0);
        if (case_name == "E") send(0, 4, 2, 1'b0);
      end

      // F: as D up to the second complete PRB of carrier 0, then the timeout and four beats behind it.
      // TIMEOUT comes from +timeout=N, chosen so that it falls in the cycle that takes the last beat.
      "F": begin
        if (!$value$plusargs("timeout=%d", timeout_cycles)) $fatal(1, "case F needs +timeout=N");
        reg_write(REG_TIMEOUT, timeout_cycles);
        reg_write(REG_ARM, 32'h0000_0F00);
        wait_receiving();
        for (int c = 1; c < 4; c++) send(c, 0, 0, 1'b0);
        for (int k = 0; k < 24; k++) begin
          if (dut.u_sequencer.timeout_close === 1'b1 || dut.u_frontend.u_intake.timeout_pending === 1'b1) break;
          send(0, 1, k, 1'b0);
        end
        wait_ready_after_timeout();
        for (int i = 0; i < 4; i++) send(0, 5, i, 1'b0);
      end

      // P: two complete PRBs of carrier 0 and the first beat of a third at a beat a cycle, then four
      // beats beyond the pool, which are dropped with no buffer work of their own
      "P": begin
        reg_write(REG_ARM, 32'h0000_0F00);
        wait_receiving();
        for (int k = 0; k < 25; k++) send(0, 1, k, 1'b0);
        for (int i = 0; i < 4; i++) send(0, 1, 1500 + i, 1'b0);
      end

      // Q: as T with the next slot armed before the timeout, and a beat offered from the timeout on
      "Q": begin
        reg_write(REG_TIMEOUT, 32'd200);
        reg_write(REG_ARM, 32'h0000_0F00);
        wait_receiving();
        reg_write(REG_ARM, 32'h0000_0F01);
        while (dut.u_sequencer.timeout_close !== 1'b1) @(negedge clk_core);
        send(0, 5, 0, 1'b0);
      end

      default: $fatal(1, "unknown case %s", case_name);
    endcase

    // Drain
    // Beats still waiting DRAIN_CYCLES on are lost, and SETTLE_CYCLES more catch a count with no beat behind it.
    drain_end = edge_count + DRAIN_CYCLES;
    while (waiting.size() > 0 && edge_count < drain_end) @(negedge clk_core);
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    finish_run();
  end

  // A case that stalls before its last beat still ends with a verdict.
  initial begin
    #(2_000_000);
    $error("case %s did not reach its last beat in 2 ms", case_name);
    stalled = 1'b1;
    finish_run();
  end

endmodule
