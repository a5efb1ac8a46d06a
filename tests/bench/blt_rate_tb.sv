// Directed cases beside the main testbench: blit rate at LANES pixels a clock
module blt_rate_tb #(
  parameter int LANES = 4
);

  `include "blt_directed_harness.svh"

  blt #(
    .LANES(LANES)
  ) dut (.*);

  localparam int TILE_LIMIT = 1024 / LANES + 2;
  localparam int BLITS = 6;

  // cycles from a load request's transfer to its first beat's
  int latency = 40;

  // cycles of the blit tokens, and the pixels of the measured window
  longint blit_token_cycles [$];
  bit measuring = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_pixels = 0;

  always @(command_added)
    if (measuring && window_start < 0 && added_token.opcode == OPCODE_BLIT) window_start = cycle;

  always @(token_matched)
    if (matched_token.opcode == OPCODE_BLIT) begin
      blit_token_cycles.push_back(cycle);
      if (measuring && window_start >= 0) begin
        window_pixels += longint'(matched_token.pixels);
        window_end = cycle;
      end
    end

  // issuing
  int formats [6] = '{0, 0, 0, 0, 0, 0};

  function automatic int words_of(int format);
    return format == FORMAT_RGB565 ? 4 : 8;
  endfunction

  function automatic void issue_load(int attachment, bit ring, logic [31:0] tile, int last_word);
    push_packet('{make_header(OPCODE_LOAD, 4'd2, new_tag()), {32'd0, tile},
                  load_payload(attachment, ring, 0, 31, 0, last_word)});
  endfunction

  function automatic blit_t full_blit(int source, bit ring, int destination);
    blit_t blit;
    blit = copy_blit(source, destination);
    blit.ring = ring;
    blit.lookback = ring ? '{0, 1, 2, 0} : '{0, 0, 0, 0};
    return blit;
  endfunction

  // CONFIG with 4 attachments and 3 ring entries, then every attachment and ring entry loaded
  task automatic configure(int destination_format, logic [31:0] base);
    formats = '{0, destination_format, 0, destination_format, 0, 0};
    issue_config(4, 3, formats);
    for (int a = 0; a < 4; a++) issue_load(a, 0, base + 32'(a * 64), words_of(formats[a]) - 1);
    for (int r = 0; r < 3; r++) issue_load(0, 1, base + 32'h1000 + 32'(r * 64), 7);
    wait_quiet();
  endtask

  // Six independent full-tile blits, alternately into attachments 1 and 3. The first blit's fill is left out.
  task automatic rate_case(string name, bit ring, int du, int dv, bit vflip, bit offset);
    blit_t blit;
    real per_tile;
    blit_token_cycles.delete();
    for (int k = 0; k < BLITS; k++) begin
      blit = full_blit(k % 2 == 0 ? 0 : 2, ring, k % 2 == 0 ? 1 : 3);
      blit.du = du;
      blit.dv = dv;
      blit.vflip = vflip;
      if (offset) begin
        blit.u0 = 16 * 4096;
        blit.v0 = 16 * 4096;
      end
      void'(issue_blit(blit));
    end
    wait_quiet();
    if (blit_token_cycles.size() != BLITS) begin
      fail($sformatf("%s: %0d blit tokens, expected %0d", name, blit_token_cycles.size(), BLITS));
      return;
    end
    per_tile = real'(blit_token_cycles[BLITS - 1] - blit_token_cycles[0]) / real'(BLITS - 1);
    $display("rate %s du %0d dv %0d vflip %0d: %.2f cycles a tile", name, du, dv, vflip, per_tile);
    if (per_tile > real'(TILE_LIMIT))
      fail($sformatf("%s du %0d dv %0d vflip %0d: %.2f cycles a tile, at most %0d expected at %0d lanes", name, du,
                     dv, vflip, per_tile, TILE_LIMIT, LANES));
  endtask

  task automatic rate_grid(string name, bit ring);
    int steps [3] = '{1024, 2731, 4096};
    foreach (steps[u])
      foreach (steps[v])
        for (int vflip = 0; vflip < 2; vflip++) rate_case(name, ring, steps[u], steps[v], vflip, ring);
    void'(issue_store(1, 32'h0c00_0001));
    void'(issue_store(3, 32'h0c00_0003));
    wait_quiet();
  endtask

  // Sustained workload of the main testbench: in-place flips of RGB565 tiles at 1.5x through four attachments,
  // each loaded and stored between its blits
  task automatic test_workload();
    int tiles = 24;
    blit_t blit;
    real permille;
    formats = '{3, 3, 3, 3, 0, 0};
    issue_config(4, 3, formats);
    issue_load(0, 0, 32'h1000_0000, 3);
    issue_load(1, 0, 32'h1000_0040, 3);
    wait_quiet();

    measuring = 1;
    for (int k = 0; k < tiles; k++) begin
      blit = full_blit(k % 4, 0, k % 4);
      blit.hflip = k % 3 != 1;
      blit.vflip = k % 3 != 0;
      blit.u0 = 21845;
      blit.v0 = 21845;
      blit.du = 2731;
      blit.dv = 2731;
      void'(issue_blit(blit));
      if (k >= 1) void'(issue_store((k - 1) % 4, 32'h2000_0000 + 32'((k - 1) * 64)));
      if (k + 2 < tiles) issue_load((k + 2) % 4, 0, 32'h1000_0000 + 32'((k + 2) * 64), 3);
    end
    void'(issue_store((tiles - 1) % 4, 32'h2000_0000 + 32'((tiles - 1) * 64)));
    wait_quiet();
    measuring = 0;

    permille = 1000.0 * real'(window_pixels) / real'((window_end - window_start) * LANES);
    $display("workload: %0d pixels in %0d cycles at %0d lanes, first beat %0d cycles after its request",
             window_pixels, window_end - window_start, LANES, latency);
    $display("FIGURE sustained_permille %0d", int'(permille));
    if (permille < 875.0) fail($sformatf("workload at %.0f permille of peak, below seven eighths", permille));
  endtask

  initial begin
    string test;
    test = "attachment";
    void'($value$plusargs("test=%s", test));

    // The harness's memory drives the first beat at its latency, so it transfers a cycle later
    void'($value$plusargs("latency=%d", latency));
    load_latency = latency - 1;

    start_bench();
    case (test)
      "attachment": begin
        configure(FORMAT_RGBA8, 32'h0a00_0000);
        rate_case("attachment rgba8", 0, 4096, 4000, 1, 0);
        rate_grid("attachment rgba8", 0);
      end
      "rgb565": begin
        configure(FORMAT_RGB565, 32'h0a10_0000);
        rate_grid("attachment rgb565", 0);
      end
      "ring": begin
        configure(FORMAT_RGBA8, 32'h0a20_0000);
        rate_grid("ring rgba8", 1);
      end
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
