// Directed cases beside the main testbench: window reuse
module blt_mutant_tb;

  localparam int LANES = blt_pkg::LANES;

  `include "blt_directed_harness.svh"

  blt dut (.*);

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
    pattern_seed = 32'h0b03_0000;

    start_bench();
    case (test)
      "reuse": test_reuse();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
