// s_axis_tready of release 1.6 against the conditions listed in the interface's Sample stream section
`timescale 1ns/1ps

module tready_rule_tb;

  localparam logic [15:0] REG_ARM     = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT = 16'h000C;

  localparam real CFG_PERIOD_NS = 5.0;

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
  int    slots = 40;
  string omit = "";
  int    seed = 1;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case=NAME given");
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("omit=%s", omit));
    void'($value$plusargs("seed=%d", seed));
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

  // Monitor
  // Cycle n is sampled just after its falling edge, so every value is the one that the rising edge ending
  // cycle n will take. The events that the rule names (a beat evaluated, a word filled, the close of a slot,
  // the timeout falling due) are read inside the block, and the rule itself only from them and the ports.
  longint cycle = 0;
  bit     checking = 0;
  int     waiting = 0;
  bit     filled_before = 0;
  bit     arm_before = 0;
  longint due_cycle = -1;
  longint close_cycle = -1;
  longint timeout_close_cycle = -1;
  bit     received_since_close = 1;

  longint checked = 0;
  longint low = 0;
  longint taken = 0;
  longint mismatches = 0;
  longint held [5];
  longint sole [5];
  int     dues = 0;
  int     closed_near_due = 0;

  localparam string CONDITIONS [5] = '{"four waiting", "filled word", "construction", "timeout", "arm pending"};

  bit     log_low = 0;
  longint receive_start = 0;
  longint low_from = -1;

  initial begin
    held = '{default: 0};
    sole = '{default: 0};
    @(negedge clk_core);
    forever begin
      bit ready;
      bit taken_now;
      bit in_reset;
      bit [4:0] condition;
      bit predicted_low;
      int count;

      #0.1;
      ready = s_axis_tready === 1'b1;
      taken_now = ready && s_axis_tvalid === 1'b1;
      in_reset = rst_core_n !== 1'b1 || dut.tready_reset !== 1'b0;

      // Close and timeout of the receiving slot
      if (dut.u_frontend.u_intake.close_now === 1'b1) begin
        close_cycle = cycle;
        received_since_close = 0;
        if (due_cycle >= 0 && timeout_close_cycle < 0) begin
          timeout_close_cycle = cycle;
          if (cycle == due_cycle + 1) closed_near_due++;
        end
      end
      if (dut.u_sequencer.timeout_due === 1'b1) begin
        due_cycle = cycle;
        dues++;
        timeout_close_cycle = (close_cycle >= cycle - 1) ? close_cycle : -1;
        if (timeout_close_cycle >= 0) closed_near_due++;
      end
      if (dut.u_sequencer.seq_active === 1'b1 && close_cycle >= 0 && cycle > close_cycle + 1) begin
        received_since_close = 1;
      end

      // Conditions of the rule
      condition[0] = waiting == 4;
      condition[1] = filled_before;
      condition[2] = dut.u_sequencer.seq_constructing === 1'b1;
      condition[3] = due_cycle >= 0 && cycle >= due_cycle + 2
                     && (cycle == due_cycle + 2 || timeout_close_cycle < 0 || cycle <= timeout_close_cycle + 1);
      condition[4] = arm_before && close_cycle >= 0 && cycle >= close_cycle + 2 && !received_since_close;

      // Faults of the rule, each of which must be caught
      case (omit)
        "":            ;
        "four":        condition[0] = 1'b0;
        "fill":        condition[1] = 1'b0;
        "construction": condition[2] = 1'b0;
        "timeout":     condition[3] = 1'b0;
        "arm":         condition[4] = 1'b0;
        "timeout_six": condition[3] = due_cycle >= 0 && cycle >= due_cycle + 2 && cycle <= due_cycle + 7;
        default:       $fatal(1, "unknown +omit=%s", omit);
      endcase
      predicted_low = in_reset || condition != '0;

      if (checking && !in_reset) begin
        checked++;
        if (!ready) low++;
        count = 0;
        for (int i = 0; i < 5; i++) begin
          if (condition[i]) begin
            held[i]++;
            count++;
          end
        end
        if (count == 1 && !ready) begin
          for (int i = 0; i < 5; i++) if (condition[i]) sole[i]++;
        end
        if (ready == predicted_low) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH cycle %0d: s_axis_tready %0d, conditions %b (%0d waiting, timeout due %0d, close %0d)",
                     cycle, ready, condition, waiting, due_cycle, close_cycle);
          end
        end
      end

      // Low stretches of the directed cases
      if (log_low) begin
        if (!ready && low_from < 0) low_from = cycle;
        if (ready && low_from >= 0) begin
          $display("low from cycle %0d to %0d of the slot, %0d cycles", low_from - receive_start,
                   cycle - 1 - receive_start, cycle - low_from);
          low_from = -1;
        end
      end

      if (taken_now) taken++;
      waiting = waiting + int'(taken_now) - int'(dut.u_frontend.u_intake.eval_beat === 1'b1);
      if (in_reset) waiting = 0;
      filled_before = dut.u_frontend.u_intake.zero_emit === 1'b1;
      arm_before = dut.arm_pending === 1'b1;
      cycle++;
      @(negedge clk_core);
    end
  end

  // Stream driver
  task automatic send(int carrier, int symbol, int subcarrier, bit last, int gap);
    bit done;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tuser = {2'(carrier), 4'(symbol), 11'(subcarrier)};
    s_axis_tdata = 48'({$urandom, $urandom});
    done = 1'b0;
    while (!done) begin
      #0.2;
      done = s_axis_tready === 1'b1;
      @(negedge clk_core);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (gap) @(negedge clk_core);
  endtask

  // Random streams
  int pace;

  function automatic int gap();
    case (pace)
      0: return 0;
      1: return $urandom_range(0, 1);
      2: return $urandom_range(0, 10);
      default: return ($urandom_range(0, 3) == 0) ? $urandom_range(0, 12) : 0;
    endcase
  endfunction

  task automatic run_of_beats(int carrier, int symbol, int first, int count, int stride, bit last);
    for (int i = 0; i < count; i++) send(carrier, symbol, first + i * stride, last && i == count - 1, gap());
  endtask

  task automatic random_stream();
    pace = $urandom_range(0, 3);
    repeat ($urandom_range(1, 6)) begin
      int carrier;
      carrier = $urandom_range(0, 3);
      case ($urandom_range(0, 9))
        0:       send(carrier, 0, $urandom_range(0, 1500), 1'($urandom_range(0, 1)), gap());
        1, 2, 3: run_of_beats(carrier, $urandom_range(1, 3), 12 * $urandom_range(0, 20), $urandom_range(1, 30), 1,
                              1'($urandom_range(0, 1)));
        4:       run_of_beats(carrier, $urandom_range(1, 3), $urandom_range(0, 1199), $urandom_range(1, 6),
                              $urandom_range(1, 40), 1'($urandom_range(0, 1)));
        5:       send(carrier, $urandom_range(4, 13), $urandom_range(0, 1199), 1'($urandom_range(0, 1)), gap());
        6:       run_of_beats(carrier, $urandom_range(0, 13), $urandom_range(1100, 1500), $urandom_range(1, 5), 1, 1'b0);
        7:       repeat ($urandom_range(1, 400)) @(negedge clk_core);
        8:       run_of_beats(carrier, $urandom_range(1, 3), 0, 12 * $urandom_range(1, 4), 1, 1'($urandom_range(0, 1)));
        default: for (int symbol = 0; symbol < 14; symbol++) send(carrier, symbol, 0, 1'b1, gap());
      endcase
    end
  endtask

  task automatic wait_receiving();
    while (!(dut.u_sequencer.seq_active === 1'b1 && s_axis_tready === 1'b1)) @(negedge clk_core);
  endtask

  // Summary
  task automatic finish_run();
    bit pass;
    string detail;
    pass = checked > 0 && low > 0 && taken > 0 && mismatches == 0;
    if (case_name == "corner" && closed_near_due < 3) begin
      $error("only %0d timeouts fell due within a cycle of the close", closed_near_due);
      pass = 0;
    end
    detail = "";
    for (int i = 0; i < 5; i++) detail = {detail, $sformatf("%s%s %0d (%0d alone)", i ? ", " : "", CONDITIONS[i], held[i], sole[i])};
    $display("case %s: %0d cycles checked, %0d low, %0d beats taken, %0d timeouts due (%0d within a cycle of the close)",
             case_name, checked, low, taken, dues, closed_near_due);
    $display("cycles held low by each condition: %s", detail);
    $display("TREADY RULE %s case %s seed %0d%s: %0d mismatches", pass ? "PASS" : "FAIL", case_name, seed,
             omit == "" ? "" : {" without ", omit}, mismatches);
    $finish;
  endtask

  // Cases
  initial begin
    process::self().srandom(seed);
    repeat (8) @(negedge clk_cfg);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_cfg);
    checking = 1;

    case (case_name)
      // random: arms at random, so they often wait behind a slot in flight; sequential: each arm once the
      // block is idle. Random TIMEOUT values, stream pace and SCI backpressure in both.
      "random", "sequential": begin
        bit done;
        done = 0;
        @(negedge clk_core);
        fork
          begin
            for (int slot = 0; slot < slots; slot++) begin
              if ($urandom_range(0, 2) == 0) reg_write(REG_TIMEOUT, $urandom_range(20, 3000));
              else reg_write(REG_TIMEOUT, $urandom_range(3000, 30000));
              if (case_name == "sequential") begin
                while (dut.u_sequencer.state != 0 || dut.arm_pending === 1'b1) @(negedge clk_cfg);
              end
              reg_write(REG_ARM, {20'd0, 4'($urandom_range(0, 15)), 3'd0, 5'($urandom_range(0, 19))});
              repeat ($urandom_range(1, 3000)) @(negedge clk_cfg);
            end
          end
          begin
            while (!done) random_stream();
          end
          begin
            forever begin
              sci_ready = $urandom_range(0, 3) != 0;
              repeat ($urandom_range(1, 200)) @(negedge clk_core);
            end
          end
        join_any
        done = 1;
        repeat (60000) @(negedge clk_core);
      end

      // corner: the beat that ends carrier 0 closes the slot from six cycles before to six cycles after
      // the timeout falls due
      "corner": begin
        @(negedge clk_core);
        for (int timeout = 34; timeout <= 46; timeout++) begin
          reg_write(REG_TIMEOUT, timeout);
          reg_write(REG_ARM, 32'h0000_0100);
          wait_receiving();
          repeat (10) @(negedge clk_core);
          send(0, 0, 2047, 1'b0, 26);
          send(0, 5, 0, 1'b0, 0);
          while (dut.u_sequencer.state != 0) @(negedge clk_core);
          repeat (50) @(negedge clk_core);
        end
      end

      // early_close: carrier 0 alone, symbol 1 closed by TLAST on its first beat, symbol 2 at a beat a cycle
      "early_close": begin
        @(negedge clk_core);
        reg_write(REG_ARM, 32'h0000_0100);
        wait_receiving();
        receive_start = cycle;
        log_low = 1;
        send(0, 0, 2047, 1'b0, 0);
        send(0, 1, 0, 1'b1, 0);
        for (int i = 0; i < 400; i++) send(0, 2, i, 1'b0, 0);
        repeat (3000) @(negedge clk_core);
      end

      // timeout_fill: carriers 0 to 2 with one stored beat each, TIMEOUT 1200, then beats of carrier 3 at
      // a beat a cycle until long after the timeout
      "timeout_fill": begin
        @(negedge clk_core);
        reg_write(REG_TIMEOUT, 1200);
        reg_write(REG_ARM, 32'h0000_0700);
        wait_receiving();
        receive_start = cycle;
        log_low = 1;
        for (int carrier = 0; carrier < 3; carrier++) begin
          send(carrier, 0, 2047, 1'b0, 0);
          send(carrier, 1, 0, 1'b0, 0);
        end
        repeat (300) @(negedge clk_core);
        for (int i = 0; i < 3000; i++) send(3, 1, i % 1200, 1'b0, 0);
        repeat (3000) @(negedge clk_core);
      end

      default: $fatal(1, "unknown case %s", case_name);
    endcase

    finish_run();
  end

endmodule
