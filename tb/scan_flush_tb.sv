// Scan flush of the gate-level netlist. A pseudo-random stream goes into every
// chain at once and is checked at every scan_out after exactly the chain's
// length, with the chain's polarity. Cells have zero delay, apart from 10 ps
// on each flop.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;
  localparam int FLUSH_BITS = 128;
  localparam int MIN_WINDOW = 64;
  localparam real PERIOD = 5.0;

  // scan_en has a 5-cycle multicycle in the constraints, so the tester keeps
  // the clock stopped for 5 periods on either side of every change
  localparam int SCAN_EN_CYCLES = 5;

  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // functional inputs held at zero
  logic cmd_valid = 0;
  logic [63:0] cmd_data = '0;
  logic cmd_last = 0;
  logic cpl_ready = 0;
  logic pb_valid = 0;
  logic [10:0] pb_addr = '0;
  logic [127:0] pb_data = '0;
  logic ld_req_ready = 0;
  logic ld_valid = 0;
  logic [127:0] ld_data = '0;
  logic [2:0] ld_tag = '0;
  logic ld_last = 0;
  logic st_ready = 0;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // scan_en protocol
  realtime scan_en_changed = 0.0;
  realtime last_edge = -1.0e9;
  int protocol_errors = 0;

  always @(scan_en) begin
    assert ($realtime - last_edge >= SCAN_EN_CYCLES * PERIOD)
    else begin
      protocol_errors++;
      $error("scan_en changed %0.1f ns after an active clk edge", $realtime - last_edge);
    end
    scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    assert ($realtime - scan_en_changed >= SCAN_EN_CYCLES * PERIOD)
    else begin
      protocol_errors++;
      $error("active clk edge %0.1f ns after scan_en changed", $realtime - scan_en_changed);
    end
    last_edge = $realtime;
  end

  // chain lengths and polarity, one line a chain: chain length inverting
  int length [CHAINS];
  bit inverting [CHAINS];
  int flops = 0;
  int longest = 0;

  task automatic read_chains();
    string chain_file;
    int file;
    int chain;
    int count;
    int invert;
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no +chains=FILE");
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", chain_file);
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d\n", chain, count, invert) != 3 || chain != i || count < 1)
        $fatal(1, "line %0d of %s is not chain %0d", i + 1, chain_file, i);
      length[i] = count;
      inverting[i] = invert[0];
      flops += count;
      if (count > longest) longest = count;
    end
    $fclose(file);
  endtask

  // one bit a shift
  logic [MAX_SHIFTS-1:0] stimulus [CHAINS];
  logic [MAX_SHIFTS:0] observed [CHAINS];

  // xorshift step
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Whether scan_out[chain] follows scan_in[source] at this delay and polarity
  // to the end of the run
  function automatic bit follows(int chain, int source, int delay, bit invert, int shifts);
    for (int s = delay; s <= shifts; s++)
      if (observed[chain][s] !== (stimulus[source][s - delay] ^ invert)) return 0;
    return 1;
  endfunction

  int shifts;
  int scan_en_wait = SCAN_EN_CYCLES;
  int passed = 0;

  initial begin
    logic [31:0] state;

    read_chains();
    void'($value$plusargs("scan_en_wait=%d", scan_en_wait));
    shifts = longest + FLUSH_BITS;
    if (shifts > MAX_SHIFTS) $fatal(1, "chains of %0d flops exceed the bench's %0d shifts", longest, MAX_SHIFTS);

    // one generator a chain, each with its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0100_0193 * (chain + 1));
      for (int s = 0; s < shifts; s++) begin
        state = next_state(state);
        stimulus[chain][s] = state[31];
      end
    end

    // shift with the clock stopped low around every scan_en change
    scan_en = 1;
    #(scan_en_wait * PERIOD);
    for (int s = 0; s < shifts; s++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][s] = scan_out[chain];
        scan_in[chain] = stimulus[chain][s];
      end
      #(PERIOD / 2) clk = 1;
      #(PERIOD / 2) clk = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) observed[chain][shifts] = scan_out[chain];
    #(scan_en_wait * PERIOD);
    scan_en = 0;
    #(SCAN_EN_CYCLES * PERIOD);

    // Each scan_out must follow its own scan_in after exactly the chain
    // length and follow no other input at any delay
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      string others;
      string polarity;
      logic sample;
      mismatches = 0;
      unknown = 0;
      others = "";
      // Icarus 13 misreports $isunknown of a variable bit select, so the
      // bit is copied first
      for (int s = length[chain]; s <= shifts; s++) begin
        sample = observed[chain][s];
        if ($isunknown(sample)) unknown++;
        if (sample !== (stimulus[chain][s - length[chain]] ^ inverting[chain])) mismatches++;
      end
      for (int source = 0; source < CHAINS; source++)
        for (int delay = 1; delay <= shifts - MIN_WINDOW; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (!(source == chain && delay == length[chain] && invert == inverting[chain]) &&
                follows(chain, source, delay, invert[0], shifts))
              others = {others, $sformatf(", follows scan_in[%0d] after %0d shifts, %0s", source, delay,
                                          invert ? "inverted" : "not inverted")};
      polarity = inverting[chain] ? ", inverted" : ", not inverted";
      if (mismatches == 0 && others == "") begin
        passed++;
        $display("PASS chain %0d: scan_in[%0d] reaches scan_out[%0d] after %0d shifts%s, %0d bits compared",
                 chain, chain, chain, length[chain], polarity, shifts - length[chain] + 1);
      end else begin
        if (others == "") others = ", follows no scan_in";
        $display("FAIL chain %0d: %0d of %0d bits differ from scan_in[%0d] after %0d shifts%s (%0d unknown)%s",
                 chain, mismatches, shifts - length[chain] + 1, chain, length[chain], polarity, unknown,
                 others);
      end
    end

    if (passed == CHAINS && protocol_errors == 0) begin
      $display("SCAN FLUSH PASS: %0d of %0d chains, %0d flops, %0d shifts at %0.1f ns", passed, CHAINS,
               flops, shifts, PERIOD);
      $finish;
    end
    $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains pass, %0d scan_en protocol errors", passed, CHAINS,
           protocol_errors);
  end

endmodule
