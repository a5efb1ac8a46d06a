// Four-state reset of the gate-level netlist. Every register starts unknown,
// apart from the load engine's flush tag, which has no reset and starts at a
// random known value. rst_n is low for the first edges and then released,
// and every valid and ready output must be 0 or 1 from the first edge that
// samples rst_n low. A FENCE, a pixel backend write and the flush load are
// offered from the first cycle after reset. Cells have zero delay, apart from
// 10 ps on each flop.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD = 0.8888;
  localparam int READY_EDGES = 5;
  localparam int CYCLES_AFTER_RESET = 100;
  localparam logic [11:0] FENCE_TAG = 12'h5A5;

  logic clk = 0;
  always #(PERIOD / 2) clk = !clk;

  logic rst_n = 0;
  logic cmd_valid = 0;
  logic [63:0] cmd_data = '0;
  logic cmd_last = 0;
  logic cpl_ready = 1;
  logic pb_valid = 0;
  logic [10:0] pb_addr = '0;
  logic [127:0] pb_data = '0;
  logic ld_req_ready = 1;
  logic ld_valid = 0;
  logic [127:0] ld_data = '0;
  logic [2:0] ld_tag = '0;
  logic ld_last = 0;
  logic st_ready = 1;

  wire [15:0] scan_out;
  wire cmd_ready;
  wire cpl_valid;
  wire [15:0] cpl_token;
  wire pb_ready;
  wire ld_req_valid;
  wire [31:0] ld_req_tile;
  wire [9:0] ld_req_rows;
  wire [5:0] ld_req_words;
  wire [2:0] ld_req_tag;
  wire ld_ready;
  wire st_valid;
  wire [127:0] st_data;
  wire st_first;
  wire st_last;
  wire [31:0] st_tile;

  blt dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_token(cpl_token),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready),
    .pb_addr(pb_addr),
    .pb_data(pb_data),
    .ld_req_valid(ld_req_valid),
    .ld_req_ready(ld_req_ready),
    .ld_req_tile(ld_req_tile),
    .ld_req_rows(ld_req_rows),
    .ld_req_words(ld_req_words),
    .ld_req_tag(ld_req_tag),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_tag(ld_tag),
    .ld_last(ld_last),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_first(st_first),
    .st_last(st_last),
    .st_tile(st_tile)
  );

  // Control outputs, readies first
  localparam int OUTPUTS = 6;
  localparam int READIES = 3;
  string output_name [OUTPUTS] = '{"cmd_ready", "pb_ready", "ld_ready", "cpl_valid", "ld_req_valid", "st_valid"};
  wire [OUTPUTS-1:0] control = {st_valid, ld_req_valid, cpl_valid, ld_ready, pb_ready, cmd_ready};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int high_in_reset [OUTPUTS];
  int first_high [OUTPUTS];
  int errors = 0;

  function automatic logic [63:0] header(logic [3:0] opcode, logic [3:0] beats, logic [11:0] tag);
    logic [63:0] beat;
    beat = {opcode, beats, tag, 28'd0, 16'd0};
    beat[15:0] = 16'hB17E ^ beat[63:48] ^ beat[47:32] ^ beat[31:16];
    return beat;
  endfunction

  // Icarus 13 misreports $isunknown of some selects and concatenations, so
  // the value is copied into a variable first
  function automatic bit has_unknown(logic [255:0] value);
    return $isunknown(value);
  endfunction

  function automatic void error(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  int reset_cycles = 1;
  int cycles;
  int low_edges = 0;
  int high_edges = 0;
  int payload_checks = 0;
  int payload_errors = 0;

  // edges at which the offered transfers moved
  int command_edge = -1;
  int write_edge = -1;
  int request_edge = -1;
  int beat_edge = -1;
  int token_edge = -1;

  initial begin
    logic [OUTPUTS-1:0] previous;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    cycles = reset_cycles + CYCLES_AFTER_RESET;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
      high_in_reset[i] = 0;
      first_high[i] = -1;
    end

    // Inputs change only at falling edges. Edge k is the k-th rising edge,
    // and the outputs after it are sampled at the falling edge that follows.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      logic sampled_reset;
      @(negedge clk);
      sampled_reset = !rst_n;
      if (sampled_reset) begin
        low_edges++;
        high_edges = 0;
      end else begin
        high_edges++;
      end

      // valids and readies
      for (int i = 0; i < OUTPUTS; i++) begin
        if (has_unknown(control[i])) begin
          unknown[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = edge_count;
        end else if (control[i] && (sampled_reset || (i < READIES && high_edges < READY_EDGES))) begin
          high_in_reset[i]++;
        end else if (control[i] && first_high[i] < 0) begin
          first_high[i] = edge_count;
        end
      end

      // payloads while their valid is high
      if (cpl_valid === 1'b1) begin
        payload_checks++;
        if (has_unknown(cpl_token)) begin
          payload_errors++;
          error($sformatf("cpl_token %h unknown after edge %0d", cpl_token, edge_count));
        end
      end
      if (ld_req_valid === 1'b1) begin
        payload_checks++;
        if (has_unknown({ld_req_tile, ld_req_rows, ld_req_words, ld_req_tag})) begin
          payload_errors++;
          error($sformatf("load request unknown after edge %0d (tile %h rows %h words %h tag %h)", edge_count,
                          ld_req_tile, ld_req_rows, ld_req_words, ld_req_tag));
        end
      end
      if (st_valid === 1'b1) begin
        payload_checks++;
        if (has_unknown({st_data, st_first, st_last, st_tile})) begin
          payload_errors++;
          error($sformatf("store beat unknown after edge %0d", edge_count));
        end
      end

      // transfers at the edge just sampled, then the offers for the next one
      if (!sampled_reset && edge_count > 1) begin
        if (cmd_valid && previous[0] === 1'b1) begin
          command_edge = edge_count;
          cmd_valid = 0;
          cmd_last = 0;
          cmd_data = '0;
        end
        if (pb_valid && previous[1] === 1'b1) begin
          write_edge = edge_count;
          pb_valid = 0;
        end
        if (ld_valid && previous[2] === 1'b1) begin
          beat_edge = edge_count;
          ld_valid = 0;
          ld_last = 0;
          ld_tag = '0;
        end
      end
      if (request_edge < 0 && ld_req_valid === 1'b1) begin
        // ld_req_ready is held high, so the request moves at the next edge
        request_edge = edge_count + 1;
        if ({ld_req_tile, ld_req_rows, ld_req_words} !== {32'd0, 10'd0, 6'd0} || ld_req_tag === 3'd0)
          error($sformatf("first load request is tile %h rows %h words %h tag %0d, not the flush request",
                          ld_req_tile, ld_req_rows, ld_req_words, ld_req_tag));
      end
      if (edge_count == request_edge) begin
        ld_valid = 1;
        ld_tag = ld_req_tag;
        ld_last = 1;
      end
      if (token_edge < 0 && cpl_valid === 1'b1) begin
        token_edge = edge_count + 1;
        if (cpl_token !== {FENCE_TAG, 4'd0}) error($sformatf("token %h, expected %h", cpl_token, {FENCE_TAG, 4'd0}));
      end

      previous = control;
      if (edge_count == reset_cycles) begin
        rst_n = 1;
        cmd_valid = 1;
        cmd_data = header(4'd5, 4'd0, FENCE_TAG);
        cmd_last = 1;
        pb_valid = 1;
        pb_addr = {3'd0, 5'd3, 3'd2};
        pb_data = {4{32'hC0FF_EE00}};
      end
    end

    // one line an output
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] > 0)
        error($sformatf("%s: unknown after %0d of %0d edges, first after edge %0d", output_name[i], unknown[i],
                        cycles, first_unknown[i]));
      else if (high_in_reset[i] > 0)
        error($sformatf("%s: high after %0d edges in reset or before %0d edges out of it", output_name[i],
                        high_in_reset[i], READY_EDGES));
      else if (first_high[i] < 0)
        $display("PASS %s: 0 or 1 after all %0d edges, never high", output_name[i], cycles);
      else
        $display("PASS %s: 0 or 1 after all %0d edges, first high after edge %0d", output_name[i], cycles,
                 first_high[i]);
    end
    if (payload_errors == 0)
      $display("PASS payloads: cpl_token, ld_req_* and st_* known after each of the %0d edges with their valid high",
               payload_checks);

    if (command_edge < 0) error("the FENCE offered from the first cycle after reset was not taken");
    if (write_edge < 0) error("the pixel backend write offered from the first cycle after reset was not taken");
    if (request_edge < 0) error("no flush load request after reset");
    if (beat_edge < 0) error("the flush request's beat was not taken");
    if (token_edge < 0) error("no token for the FENCE");
    if (errors == 0)
      $display("PASS transfers: FENCE at edge %0d, backend write at %0d, flush request at %0d, its beat at %0d, token at %0d (rst_n high from edge %0d)",
               command_edge, write_edge, request_edge, beat_edge, token_edge, reset_cycles + 1);

    if (errors == 0) begin
      $display("RESET X PASS: %0d control outputs known after %0d reset edges and %0d edges out of reset",
               OUTPUTS, reset_cycles, CYCLES_AFTER_RESET);
      $finish;
    end
    $fatal(1, "RESET X FAIL: %0d errors", errors);
  end

endmodule
