// Directed cases beside the main testbench: window reuse
module blt_mutant_tb;

  `include "blt_directed_harness.svh"

  always @(posedge clk) begin
    if (rst_n && model != null) begin
      if (pb_valid && pb_ready) model.pixel_write(pb_addr, pb_data);
      if (pb_valid && !pb_ready) backend_stalls++;

      if (cmd_valid && cmd_ready) model.command_beat(cmd_data, cmd_last);

      if (cpl_valid && cpl_ready) begin
        if (model.expected_tokens.size() == 0) begin
          fail($sformatf("token %h with no command outstanding", cpl_token));
        end else begin
          expected_token_t expected;
          expected = model.expected_tokens.pop_front();
          tokens_checked++;
          if (cpl_token !== expected.token) fail($sformatf("token %h, expected %h", cpl_token, expected.token));
        end
      end

      if (ld_req_valid && ld_req_ready && model.expected_loads.size() != 0) void'(model.expected_loads.pop_front());

      if (st_valid && st_ready) check_store_beat();
    end
  end

  function automatic void backend_write(int attachment, int row, int word, logic [127:0] data);
    backend_queue.push_back('{address: {3'(attachment), 5'(row), 3'(word)}, data: data});
  endfunction

  function automatic blit_t copy_blit(int source, int destination);
    blit_t blit;
    blit.source = source;
    blit.ring = 0;
    blit.lookback = '{0, 0, 0, 0};
    blit.destination = destination;
    blit.hflip = 0;
    blit.vflip = 0;
    blit.x0 = 0;
    blit.x1 = 31;
    blit.y0 = 0;
    blit.y1 = 31;
    blit.u0 = 0;
    blit.v0 = 0;
    blit.du = 4096;
    blit.dv = 4096;
    return blit;
  endfunction

  function automatic logic [127:0] pattern(int attachment, int row, int word);
    return memory_word(32'h0b03_0000 + 32'(attachment), 32'(attachment), row, word);
  endfunction

  function automatic void fill(int attachment);
    for (int y = 0; y < 32; y++)
      for (int w = 0; w < 8; w++) backend_write(attachment, y, w, pattern(attachment, y, w));
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    longint start;
    start = cycle;
    while (command_queue.size() != 0 || backend_queue.size() != 0 || model.expected_tokens.size() != 0 ||
           model.expected_stores.size() != 0 || memory_requests.size() != 0 || store_collecting) begin
      @(posedge clk);
      if (cycle - start > 50000) begin
        $display("ERROR: still busy: %0d beats, %0d writes, %0d tokens, %0d stores queued", command_queue.size(),
                 backend_queue.size(), model.expected_tokens.size(), model.expected_stores.size());
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  endtask

  // Tests

  // Window reuse. A two-pixel rectangle at 4x takes its taps from source
  // word 1 of rows 0 and 1 (banks 1 and 5) in every one of its first four
  // rows, and the second group of each row is masked and reads nothing. The
  // window keeps the words across the masked group, so bank 1 is read once
  // whether the rectangle has one row or four. A backend stream into bank 1
  // of another attachment must therefore lose the same cycles beside both.
  task automatic reuse_case(int rows, output int stalls);
    blit_t blit;
    blit = copy_blit(0, 1);
    blit.x1 = 1;
    blit.y1 = rows - 1;
    blit.u0 = 4 * 4096;
    blit.du = 1024;
    blit.dv = 1024;
    void'(issue_blit(blit));
    while (command_queue.size() != 0) @(posedge clk);
    backend_stalls = 0;
    for (int k = 0; k < 48; k++) backend_write(2, 0, 1, pattern(2, rows, k));
    wait_quiet();
    stalls = backend_stalls;
    wait_cycles(20);
  endtask

  task automatic test_reuse();
    int one_row;
    int four_rows;
    fill(0);
    wait_quiet();
    reuse_case(1, one_row);
    reuse_case(4, four_rows);
    $display("reuse: backend stream into bank 1 held back %0d cycles beside one row, %0d beside four rows",
             one_row, four_rows);
    if (four_rows != one_row)
      fail($sformatf("a blit whose source window stays put cost a backend stream %0d cycles over one row, expected %0d",
                     four_rows, one_row));
    void'(issue_store(1, 32'h0b03_0001));
    void'(issue_store(2, 32'h0b03_0002));
    wait_quiet();
  endtask

  // Run control
  initial begin
    string test;
    test = "reuse";
    void'($value$plusargs("test=%s", test));

    model = new(memory_seed);

    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(8);

    case (test)
      "reuse": test_reuse();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet();
    wait_cycles(40);
    if (cpl_valid || st_valid || ld_req_valid) fail("output valid with nothing outstanding");
    $display("%0d tokens and %0d stores checked", tokens_checked, stores_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
