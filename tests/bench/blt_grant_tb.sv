// Directed cases beside the main testbench: aged claims and the write window
module blt_grant_tb;

  localparam int LANES = blt_pkg::LANES;

  `include "blt_directed_harness.svh"

  blt dut (.*);

  // cycle of the token being watched
  logic [11:0] watched_tag = '1;
  longint watched_cycle = -1;

  // cycle in which the watched backend write is taken
  int backend_taken = 0;
  int watched_write = -1;
  longint watched_write_cycle = -1;

  always @(posedge clk)
    if (rst_n && model != null && pb_valid && pb_ready) begin
      backend_taken++;
      if (backend_taken == watched_write) watched_write_cycle = cycle;
    end

  always @(token_matched)
    if (matched_token.token[15:4] == watched_tag) watched_cycle = cycle;

  int no_formats [6] = '{0, 0, 0, 0, 0, 0};

  // Tests

  // Aged store claim against the blit's groups. The blit is the narrow
  // flipped copy of the main testbench's bank starvation case, eight rows
  // at 4x vertically: per row a merge read, a read of source word 7, a
  // merge read and a read of word 5, so bank 1 is read every other cycle
  // and the merge reads hold the read data path in between. The
  // STORE of attachment 2 is issued behind it with st_ready low, so it
  // fills its output buffer and stops. One beat is let out at cycle 12,
  // which lets the read of row 0, word 4 (bank 0) through. A second beat
  // let out at cycle claim_pop starts the read of row 0, word 5 (bank 1),
  // which never gets its bank while the blit runs, ages after 16 cycles
  // and then takes bank 1 ahead of the group that needs it. With the pop
  // at 15, 17, 19 and 21 the refused group is the last group of a word
  // that reads a new source word, at 21 the last group of the blit. At 24
  // the claim comes after the blit's last read.
  task automatic claim_case(int claim_pop, output longint delay);
    blit_t blit;
    longint sent;
    blit = copy_blit(1, 0);
    blit.hflip = 1;
    blit.x0 = 14;
    blit.x1 = 18;
    blit.y1 = 7;
    blit.u0 = 23 * 4096;
    blit.v0 = 7 * 4096;
    blit.dv = 1024;
    st_ready = 0;
    watched_tag = issue_blit(blit);
    watched_cycle = -1;
    void'(issue_store(2, 32'h0b04_0100 + 32'(claim_pop)));
    while (command_queue.size() != 0) @(posedge clk);
    sent = cycle;
    for (int t = 0; t < 200; t++) begin
      @(negedge clk);
      st_ready = t == 12 || t == claim_pop;
    end
    st_ready = 1;
    wait_quiet();
    delay = watched_cycle - sent;
    wait_cycles(20);
  endtask

  // A refused group goes down the pipe only when it is granted, and every
  // group behind it follows one cycle later. One refusal therefore delays
  // the blit's last write and its token by one cycle, whichever group it
  // hit, and a group refused as the blit's last must not let the token out
  // early.
  task automatic test_claim();
    int pops [5];
    longint delays [5];
    pops = '{15, 17, 19, 21, 24};
    issue_config(5, 2, no_formats);
    wait_quiet();
    fill(0);
    fill(1);
    fill(2);
    wait_quiet();
    foreach (pops[i]) begin
      claim_case(pops[i], delays[i]);
      $display("claim: store beat let out at %0d, blit token %0d cycles after the commands", pops[i], delays[i]);
    end
    for (int i = 1; i < 4; i++)
      if (delays[i] != delays[0])
        fail($sformatf("a claim against the blit's group with the pop at %0d gave its token after %0d cycles, at %0d after %0d",
                       pops[i], delays[i], pops[0], delays[0]));
    if (delays[3] != delays[4] + 1)
      fail($sformatf("a claim against the blit's last group gave its token after %0d cycles, %0d without a claim",
                     delays[3], delays[4]));
    void'(issue_store(0, 32'h0b04_0000));
    wait_quiet();
  endtask

  // Write release by the window. Blit 1 into 0 is one word wide, 16 rows
  // at 4x horizontally and 2x vertically, so its words go to banks 4, 2, 6
  // and 0 in turn. Blit 3 into 4 follows it at once, and its first groups
  // read each of those banks in the two cycles in which the word for it
  // comes up. The last four queued words of the first blit then take three
  // cycles each instead of one, and its last word is written in L + 15 for
  // a last grant in L. Four backend writes into attachment 0 are sent
  // behind both commands. The first one waits in the held register for the
  // first blit, and the fourth is taken once the first has landed.
  task automatic window_case(bit second, output longint delay);
    blit_t first_blit;
    blit_t second_blit;
    longint sent;
    first_blit = copy_blit(1, 0);
    first_blit.hflip = 1;
    first_blit.x0 = 2;
    first_blit.x1 = 3;
    first_blit.y0 = 13;
    first_blit.y1 = 28;
    first_blit.u0 = 'h1e115;
    first_blit.v0 = 'h7f81;
    first_blit.du = 1024;
    first_blit.dv = 2048;
    second_blit = copy_blit(3, 4);
    second_blit.hflip = 1;
    second_blit.x0 = 1;
    second_blit.x1 = 1;
    second_blit.y0 = 20;
    second_blit.y1 = 31;
    second_blit.u0 = 'hf713;
    second_blit.v0 = 'h3988;
    second_blit.du = 1024;
    void'(issue_blit(first_blit));
    if (second) void'(issue_blit(second_blit));
    while (command_queue.size() > (second ? 3 : 0)) @(posedge clk);
    sent = cycle;
    while (command_queue.size() != 0) @(posedge clk);
    watched_write = backend_taken + 4;
    watched_write_cycle = -1;
    for (int k = 0; k < 4; k++) backend_write(0, k, 7, pattern(5, k, second));
    wait_quiet();
    delay = watched_write_cycle - sent;
    wait_cycles(20);
  endtask

  // Without the second blit the first one's last word lands in L + 9 and
  // its writes-done pulse releases the held write from L + 11. With it,
  // the window releases the write from L + 15 although the word lands
  // later, so the fourth backend write may come at most four cycles later.
  // Each tracker entry has its own window, and three commands a round put
  // the first blit into each of the eight entries in turn.
  task automatic test_window();
    longint alone;
    longint behind;
    issue_config(5, 2, no_formats);
    wait_quiet();
    fill(1);
    fill(3);
    wait_quiet();
    window_case(0, alone);
    for (int round = 0; round < 8; round++) begin
      window_case(1, behind);
      issue_fence();
      wait_quiet();
      $display("window: fourth backend write taken %0d cycles after the blit alone, %0d with a second blit", alone,
               behind);
      if (behind > alone + 4)
        fail($sformatf("a backend write held by a blit was released %0d cycles later behind a second blit, at most 4 expected",
                       behind - alone));
    end
    void'(issue_store(0, 32'h0b04_0010));
    void'(issue_store(4, 32'h0b04_0014));
    wait_quiet();
  endtask

  // Run control
  initial begin
    string test;
    test = "claim";
    void'($value$plusargs("test=%s", test));
    pattern_seed = 32'h0b04_0000;

    start_bench();
    case (test)
      "claim": test_claim();
      "window": test_window();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
