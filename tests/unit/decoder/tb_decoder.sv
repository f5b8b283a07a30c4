// Decoder unit testbench against the reference model
`timescale 1ns / 1ps

module tb_decoder;
  import pscch_pkg::*;

  localparam int MAX_CANDIDATES = 256;
  localparam int MAX_SETS = 64;
  localparam int ROW_STRIDE = 128;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.588 clk = ~clk;

  // Unit ports
  logic            busy;
  logic            ld_wr_req = 1'b0;
  logic            ld_wr_bank = 1'b0;
  logic [5:0]      ld_wr_row = '0;
  logic [63:0]     ld_wr_data = '0;
  logic            ld_wr_gnt;
  logic [1:0]      buffer_free;
  logic            dec_in_valid = 1'b0;
  logic            dec_in_ready;
  cand_t           dec_in_cand = '0;
  logic            dec_out_valid;
  logic            dec_out_ready = 1'b0;
  cand_t           dec_out_cand;
  logic [3:0][9:0] dec_out_pm;
  logic [1:0]      ext_half_free = 2'b11;
  logic            surv_rd_req = 1'b0;
  logic [7:0]      surv_rd_addr = '0;
  logic            surv_rd_gnt;
  logic            surv_rd_valid;
  logic [11:0]     surv_rd_data;
  logic            cc_start = 1'b0;
  logic [3:0]      cc_enable = '0;
  logic [3:0][6:0] cc_k = '0;
  logic [3:0]      cc_three_sym = '0;
  logic            cc_done;
  logic [3:0][8:0] cc_threshold;

  pscch_decoder u_decoder (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .busy          (busy),
    .ld_wr_req     (ld_wr_req),
    .ld_wr_bank    (ld_wr_bank),
    .ld_wr_row     (ld_wr_row),
    .ld_wr_data    (ld_wr_data),
    .ld_wr_gnt     (ld_wr_gnt),
    .buffer_free   (buffer_free),
    .dec_in_valid  (dec_in_valid),
    .dec_in_ready  (dec_in_ready),
    .dec_in_cand   (dec_in_cand),
    .dec_out_valid (dec_out_valid),
    .dec_out_ready (dec_out_ready),
    .dec_out_cand  (dec_out_cand),
    .dec_out_pm    (dec_out_pm),
    .ext_half_free (ext_half_free),
    .surv_rd_req   (surv_rd_req),
    .surv_rd_addr  (surv_rd_addr),
    .surv_rd_gnt   (surv_rd_gnt),
    .surv_rd_valid (surv_rd_valid),
    .surv_rd_data  (surv_rd_data),
    .cc_start      (cc_start),
    .cc_enable     (cc_enable),
    .cc_k          (cc_k),
    .cc_three_sym  (cc_three_sym),
    .cc_done       (cc_done),
    .cc_threshold  (cc_threshold)
  );

  // Vectors
  logic [39:0] meta [MAX_CANDIDATES];
  logic [63:0] channel [MAX_CANDIDATES * 64];
  logic [39:0] expected_metric [MAX_CANDIDATES];
  logic [11:0] expected_row [MAX_CANDIDATES * ROW_STRIDE];
  logic [87:0] construct [MAX_SETS];
  int candidates;
  int construct_sets;
  string vector_dir;

  // Cycle counter and bookkeeping
  longint cycle = 0;
  int errors = 0;
  int metric_checks = 0;
  int row_checks = 0;
  int cycle_checks = 0;
  int results = 0;
  longint handover_cycle [MAX_CANDIDATES];
  bit free_at_handover [MAX_CANDIDATES];
  longint taken_cycle = 0;
  longint result_at [MAX_CANDIDATES];
  int handovers = 0;
  int seed = 1;
  bit verbose = 1'b0;

  int loader_refused = 0;
  int loader_during_decode = 0;
  int same_row_collisions = 0;
  int loader_row_collisions = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ld_wr_req && !ld_wr_gnt) begin
      loader_refused <= loader_refused + 1;
    end
    if (ld_wr_req && ld_wr_gnt && u_decoder.state != 2'd0) begin
      loader_during_decode <= loader_during_decode + 1;
    end
    for (int b = 0; b < 4; b++) begin
      if (u_decoder.bank_read_enable && u_decoder.bank_write_enable[b] && u_decoder.bank_read_row == u_decoder.bank_write_row[b]) begin
        if (u_decoder.bank_read_row < 7'd64 || b == int'(u_decoder.cand.buffer)) begin
          same_row_collisions <= same_row_collisions + 1;
        end else begin
          loader_row_collisions <= loader_row_collisions + 1;
        end
      end
    end
  end

  function automatic int random_below(int limit);
    return $urandom % limit;
  endfunction

  // Code construction
  task automatic run_construction(int set);
    logic [87:0] word;
    longint started;
    int expected_cycles;
    word = construct[set];
    expected_cycles = int'(word[87:72]);
    @(negedge clk);
    cc_enable = word[71:68];
    cc_three_sym = word[67:64];
    for (int c = 0; c < 4; c++) begin
      cc_k[c] = word[36 + 7 * c +: 7];
    end
    cc_start = 1'b1;
    started = cycle;
    @(negedge clk);
    cc_start = 1'b0;
    while (!cc_done) begin
      @(negedge clk);
    end
    for (int c = 0; c < 4; c++) begin
      if (cc_threshold[c] !== word[9 * c +: 9]) begin
        $display("ERROR construction set %0d carrier %0d: threshold %0d, expected %0d", set, c, cc_threshold[c], word[9 * c +: 9]);
        errors++;
      end
    end
    if (cycle - started != longint'(expected_cycles)) begin
      $display("ERROR construction set %0d: %0d cycles, model %0d", set, cycle - started, expected_cycles);
      errors++;
    end else begin
      cycle_checks++;
    end
  endtask

  // Code construction requested while a candidate is decoded. The rank ROM belongs to the decode
  // until the decoder goes idle with its result, so the search must wait for that cycle. Because the
  // request is already waiting, it then ends one cycle short of the model's count after the result.
  int overlap_checks = 0;

  task automatic run_construction_during_decode(int set, int n);
    logic [87:0] word;
    longint requested;
    int expected_cycles;
    word = construct[set];
    expected_cycles = int'(word[87:72]);
    @(negedge clk);
    while (handovers <= n || u_decoder.state != 2'd2) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    if (u_decoder.state != 2'd2) begin
      $display("ERROR construction during decode: candidate %0d no longer decoding", n);
      errors++;
    end
    cc_enable = word[71:68];
    cc_three_sym = word[67:64];
    for (int c = 0; c < 4; c++) begin
      cc_k[c] = word[36 + 7 * c +: 7];
    end
    cc_start = 1'b1;
    requested = cycle;
    @(negedge clk);
    cc_start = 1'b0;
    while (!cc_done) begin
      @(negedge clk);
    end
    for (int c = 0; c < 4; c++) begin
      if (cc_threshold[c] !== word[9 * c +: 9]) begin
        $display("ERROR construction during decode, set %0d carrier %0d: threshold %0d, expected %0d", set, c, cc_threshold[c], word[9 * c +: 9]);
        errors++;
      end
    end
    if (result_at[n] == 0 || cycle - result_at[n] != longint'(expected_cycles) - 1) begin
      $display("ERROR construction during decode: requested at cycle %0d, done at %0d, result of candidate %0d %s, model %0d cycles after it",
               requested, cycle, n, result_at[n] == 0 ? "not out yet" : $sformatf("at %0d", result_at[n]), expected_cycles - 1);
      errors++;
    end else begin
      overlap_checks++;
    end
  endtask

  // Loader: fills alternate buffers with random gaps, so its writes fall between the paths' writes
  task automatic run_loader();
    for (int n = 0; n < candidates; n++) begin
      logic buffer;
      buffer = n[0];
      @(negedge clk);
      while (!buffer_free[buffer]) begin
        @(negedge clk);
      end
      for (int row = 0; row < 64; row++) begin
        repeat (random_below(3)) @(negedge clk);
        ld_wr_req = 1'b1;
        ld_wr_bank = buffer;
        ld_wr_row = row[5:0];
        ld_wr_data = channel[n * 64 + row];
        while (!ld_wr_gnt) begin
          @(negedge clk);
        end
        @(negedge clk);
        ld_wr_req = 1'b0;
      end
      dec_in_valid = 1'b1;
      dec_in_cand = '0;
      dec_in_cand.carrier = n[1:0];
      dec_in_cand.subchannel = n[5:2];
      dec_in_cand.three_sym = meta[n][14];
      dec_in_cand.a_len = meta[n][13:8];
      dec_in_cand.threshold = meta[n][23:15];
      dec_in_cand.slot = n[4:0];
      dec_in_cand.buffer = buffer;
      while (!dec_in_ready) begin
        @(negedge clk);
      end
      handover_cycle[n] = cycle;
      handovers++;
      @(negedge clk);
      dec_in_valid = 1'b0;
      free_at_handover[n] = ext_half_free[buffer];
    end
  endtask

  // Extractor: takes each result, then reads its survivor rows back with random request gaps
  task automatic run_extractor();
    for (int n = 0; n < candidates; n++) begin
      int k_bits;
      int returned;
      int requested;
      logic half;
      longint valid_cycle;
      k_bits = int'(meta[n][6:0]);
      half = n[0];
      @(negedge clk);
      while (!dec_out_valid) begin
        @(negedge clk);
      end
      valid_cycle = cycle;
      result_at[n] = cycle;
      if (free_at_handover[n] && (n == 0 || taken_cycle < valid_cycle - 1)) begin
        if (valid_cycle - handover_cycle[n] != longint'(meta[n][39:24])) begin
          $display("ERROR candidate %0d: %0d cycles from handover to result, model %0d", n, valid_cycle - handover_cycle[n], meta[n][39:24]);
          errors++;
        end else begin
          cycle_checks++;
        end
      end
      if (dec_out_cand.buffer !== half || dec_out_cand.a_len !== meta[n][13:8] || dec_out_cand.subchannel !== n[5:2]) begin
        $display("ERROR candidate %0d: descriptor returned out of order", n);
        errors++;
      end
      if (dec_out_pm !== expected_metric[n]) begin
        $display("ERROR candidate %0d (K %0d): metrics %0d %0d %0d %0d, model %0d %0d %0d %0d", n, k_bits,
                 dec_out_pm[0], dec_out_pm[1], dec_out_pm[2], dec_out_pm[3],
                 expected_metric[n][9:0], expected_metric[n][19:10], expected_metric[n][29:20], expected_metric[n][39:30]);
        errors++;
      end else begin
        metric_checks++;
      end
      repeat (random_below(4)) @(negedge clk);
      dec_out_ready = 1'b1;
      taken_cycle = cycle;
      @(negedge clk);
      dec_out_ready = 1'b0;
      ext_half_free[half] = 1'b0;
      results++;
      if (verbose) begin
        $display("candidate %0d result at cycle %0d", n, valid_cycle);
      end
      returned = 0;
      requested = 0;
      while (returned < k_bits) begin
        @(negedge clk);
        if (surv_rd_valid) begin
          if (surv_rd_data !== expected_row[n * ROW_STRIDE + returned]) begin
            $display("ERROR candidate %0d row %0d: %03x, model %03x", n, returned, surv_rd_data, expected_row[n * ROW_STRIDE + returned]);
            errors++;
          end else begin
            row_checks++;
          end
          returned++;
        end
        if (requested < k_bits && random_below(4) != 0) begin
          surv_rd_req = 1'b1;
          surv_rd_addr = {half, 7'(requested)};
          if (surv_rd_gnt) begin
            requested++;
          end
        end else begin
          surv_rd_req = 1'b0;
        end
      end
      surv_rd_req = 1'b0;
      ext_half_free[half] = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    if (!$value$plusargs("candidates=%d", candidates)) begin
      candidates = 0;
    end
    if (!$value$plusargs("construct_sets=%d", construct_sets)) begin
      construct_sets = 0;
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({vector_dir, "/meta.hex"}, meta, 0, candidates - 1);
    $readmemh({vector_dir, "/channel.hex"}, channel, 0, candidates * 64 - 1);
    $readmemh({vector_dir, "/metric.hex"}, expected_metric, 0, candidates - 1);
    $readmemh({vector_dir, "/rows.hex"}, expected_row, 0, candidates * ROW_STRIDE - 1);
    $readmemh({vector_dir, "/construct.hex"}, construct, 0, construct_sets - 1);

    repeat (6) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    for (int set = 0; set < construct_sets; set++) begin
      run_construction(set);
    end
    $display("construction done at cycle %0d, errors %0d", cycle, errors);

    fork
      run_loader();
      run_extractor();
      run_construction_during_decode(0, candidates / 2);
    join

    repeat (10) @(negedge clk);
    $display("construction sets %0d, candidates %0d, results %0d", construct_sets, candidates, results);
    $display("metric checks %0d, survivor row checks %0d, cycle checks %0d, construction during decode %0d, errors %0d",
             metric_checks, row_checks, cycle_checks, overlap_checks, errors);
    $display("loader writes during decoding %0d, refused for a path write %0d", loader_during_decode, loader_refused);
    $display("reads of a row in the cycle it is written: %0d on rows in use, %0d on the loader's other buffer", same_row_collisions, loader_row_collisions);
    if (candidates == 0 || construct_sets == 0 || results != candidates || cycle_checks == 0 || overlap_checks != 1 || loader_refused == 0 || same_row_collisions != 0 || errors != 0) begin
      $display("FAIL");
      $fatal(1, "decoder unit testbench failed");
    end
    $display("PASS");
    $finish;
  end

  // Control outputs must be known from the end of reset on
  int unknown_reports = 0;

  always @(negedge clk) begin
    if (!reset && $isunknown({busy, ld_wr_gnt, buffer_free, dec_in_ready, dec_out_valid, surv_rd_gnt, surv_rd_valid, cc_done})) begin
      if (unknown_reports < 5) begin
        $display("ERROR unknown control output at cycle %0d", cycle);
      end
      unknown_reports++;
      errors++;
    end
  end

  // Watchdog
  initial begin
    #(2000000.0);
    $display("FAIL: watchdog expired at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
