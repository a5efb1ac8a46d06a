// Ports, memory, monitor and command helpers of the directed testbenches.
// The including bench declares LANES ahead of the include and instantiates
// blt as dut behind it, connected by name. Benches run by sign-off must
// leave the parameters alone, because the netlists put in place of blt for
// the mutant runs have none.

  import blt_model_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic cmd_valid = 0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic cmd_last = 0;

  logic cpl_valid;
  logic cpl_ready = 1;
  logic [15:0] cpl_token;

  logic pb_valid = 0;
  logic pb_ready;
  logic [10:0] pb_addr = '0;
  logic [127:0] pb_data = '0;

  logic ld_req_valid;
  logic ld_req_ready = 1;
  logic [31:0] ld_req_tile;
  logic [9:0] ld_req_rows;
  logic [5:0] ld_req_words;
  logic [2:0] ld_req_tag;
  logic ld_valid = 0;
  logic ld_ready;
  logic [127:0] ld_data = '0;
  logic [2:0] ld_tag = '0;
  logic ld_last = 0;

  logic st_valid;
  logic st_ready = 1;
  logic [127:0] st_data;
  logic st_first;
  logic st_last;
  logic [31:0] st_tile;

  // clock and cycle count
  real period_ns = 0.8888;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // command issuer
  typedef struct packed {
    logic [63:0] data;
    logic last;
  } command_beat_t;

  command_beat_t command_queue [$];

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) void'(command_queue.pop_front());
    if (!(cmd_valid && !cmd_ready)) begin
      cmd_valid <= command_queue.size() != 0;
      cmd_data <= command_queue.size() != 0 ? command_queue[0].data : '0;
      cmd_last <= command_queue.size() != 0 ? command_queue[0].last : 1'b0;
    end
  end

  // pixel backend writer, one write offered per cycle while the queue holds any
  typedef struct packed {
    logic [10:0] address;
    logic [127:0] data;
  } backend_write_t;

  backend_write_t backend_queue [$];

  always @(posedge clk) begin
    if (pb_valid && pb_ready) void'(backend_queue.pop_front());
    if (!(pb_valid && !pb_ready)) begin
      pb_valid <= backend_queue.size() != 0;
      pb_addr <= backend_queue.size() != 0 ? backend_queue[0].address : '0;
      pb_data <= backend_queue.size() != 0 ? backend_queue[0].data : '0;
    end
  end

  // Memory. Each request is answered after a fixed latency, with ld_valid high
  // on every beat.
  typedef struct {
    logic [31:0] tile;
    int first_row;
    int last_row;
    int first_word;
    int last_word;
    logic [2:0] tag;
    longint ready_cycle;
    int row;
    int word;
  } memory_request_t;

  memory_request_t memory_requests [$];
  int load_latency = 2;
  logic [31:0] memory_seed = 32'h5eed_0b03;

  always @(posedge clk) begin
    if (ld_valid && ld_ready) begin
      if (memory_requests[0].word < memory_requests[0].last_word) begin
        memory_requests[0].word++;
      end else begin
        memory_requests[0].word = memory_requests[0].first_word;
        if (memory_requests[0].row < memory_requests[0].last_row) memory_requests[0].row++;
        else void'(memory_requests.pop_front());
      end
    end

    if (ld_req_valid && ld_req_ready) begin
      memory_request_t request;
      request.tile = ld_req_tile;
      request.first_row = ld_req_rows[4:0];
      request.last_row = ld_req_rows[9:5];
      request.first_word = ld_req_words[2:0];
      request.last_word = ld_req_words[5:3];
      request.tag = ld_req_tag;
      request.ready_cycle = cycle + load_latency;
      request.row = request.first_row;
      request.word = request.first_word;
      memory_requests.push_back(request);
    end

    if (!(ld_valid && !ld_ready)) begin
      if (memory_requests.size() != 0 && cycle >= memory_requests[0].ready_cycle) begin
        ld_valid <= 1;
        ld_data <= memory_word(memory_seed, memory_requests[0].tile, memory_requests[0].row, memory_requests[0].word);
        ld_tag <= memory_requests[0].tag;
        ld_last <= memory_requests[0].row == memory_requests[0].last_row &&
                   memory_requests[0].word == memory_requests[0].last_word;
      end else begin
        ld_valid <= 0;
      end
    end
  end

  // monitor: reference model for tokens and stores
  blt_model model;

  bit store_collecting = 0;
  int store_beat = 0;
  store_expect store_current;
  int tokens_checked = 0;
  int stores_checked = 0;

  // backend writes offered and not taken
  int backend_stalls = 0;

  // A bench takes its own measurements on these events. Each is raised after
  // the model has taken the beat, with the token of the command concerned.
  event command_added;
  expected_token_t added_token;
  event token_matched;
  expected_token_t matched_token;

  always @(posedge clk) begin
    if (rst_n && model != null) begin
      if (pb_valid && pb_ready) model.pixel_write(pb_addr, pb_data);
      if (pb_valid && !pb_ready) backend_stalls++;

      if (cmd_valid && cmd_ready) begin
        int outstanding;
        outstanding = model.expected_tokens.size();
        model.command_beat(cmd_data, cmd_last);
        if (model.expected_tokens.size() > outstanding) begin
          added_token = model.expected_tokens[outstanding];
          ->command_added;
        end
      end

      if (cpl_valid && cpl_ready) begin
        if (model.expected_tokens.size() == 0) begin
          fail($sformatf("token %h with no command outstanding", cpl_token));
        end else begin
          matched_token = model.expected_tokens.pop_front();
          tokens_checked++;
          if (cpl_token !== matched_token.token)
            fail($sformatf("token %h, expected %h", cpl_token, matched_token.token));
          ->token_matched;
        end
      end

      if (ld_req_valid && ld_req_ready && model.expected_loads.size() != 0) void'(model.expected_loads.pop_front());

      if (st_valid && st_ready) check_store_beat();
    end
  end

  function automatic void check_store_beat();
    if (st_first) begin
      if (store_collecting) fail("st_first inside a store that has not ended");
      if (model.expected_stores.size() == 0) begin
        fail($sformatf("store to tile %h with no STORE outstanding", st_tile));
        return;
      end
      // Stores of different slots may leave out of command order, so the beat
      // is matched to the oldest STORE to its tile, and among several to one
      // whose first word it carries
      store_current = model.expected_stores[0];
      foreach (model.expected_stores[i])
        if (model.expected_stores[i].tile === st_tile && store_current.tile !== st_tile)
          store_current = model.expected_stores[i];
      foreach (model.expected_stores[i])
        if (model.expected_stores[i].tile === st_tile &&
            ((st_data ^ model.expected_stores[i].data[0]) & model.expected_stores[i].mask[0]) === '0) begin
          store_current = model.expected_stores[i];
          break;
        end
      store_collecting = 1;
      store_beat = 0;
    end else if (!store_collecting) begin
      fail("store beat without st_first");
      return;
    end

    if (st_tile !== store_current.tile) fail($sformatf("st_tile %h, expected %h", st_tile, store_current.tile));
    if (((st_data ^ store_current.data[store_beat]) & store_current.mask[store_beat]) !== '0)
      fail($sformatf("store to tile %h beat %0d: %h, expected %h", st_tile, store_beat, st_data,
                     store_current.data[store_beat]));
    if (st_last != (store_beat == store_current.data.size() - 1))
      fail($sformatf("st_last %b on beat %0d of %0d", st_last, store_beat, store_current.data.size()));

    store_beat++;
    if (st_last || store_beat == store_current.data.size()) begin
      foreach (model.expected_stores[i])
        if (model.expected_stores[i] == store_current) begin
          model.expected_stores.delete(i);
          break;
        end
      store_collecting = 0;
      stores_checked++;
    end
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (cycle > 100000) begin
      $display("ERROR: cycle limit reached");
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // issuing
  int next_tag = 16;

  function automatic logic [11:0] new_tag();
    next_tag = (next_tag + 1) % 4096;
    return 12'(next_tag);
  endfunction

  function automatic void push_packet(logic [63:0] beats [$]);
    foreach (beats[i]) command_queue.push_back('{data: beats[i], last: i == beats.size() - 1});
  endfunction

  function automatic void issue_config(int attachments, int ring_entries, int formats [6]);
    push_packet('{make_header(OPCODE_CONFIG, 4'd1, new_tag()), config_payload(attachments, ring_entries, 0, formats)});
  endfunction

  function automatic logic [11:0] issue_blit(blit_t blit);
    logic [11:0] tag;
    tag = new_tag();
    push_packet('{make_header(OPCODE_BLIT, 4'd2, tag), blit_first_payload(blit), blit_second_payload(blit)});
    return tag;
  endfunction

  function automatic logic [11:0] issue_store(int attachment, logic [31:0] tile);
    logic [11:0] tag;
    tag = new_tag();
    push_packet('{make_header(OPCODE_STORE, 4'd1, tag), {29'd0, 3'(attachment), tile}});
    return tag;
  endfunction

  function automatic void issue_fence();
    push_packet('{make_header(OPCODE_FENCE, 4'd0, new_tag())});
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

  // backend fill, each bench with its own seed
  logic [31:0] pattern_seed = '0;

  function automatic void backend_write(int attachment, int row, int word, logic [127:0] data);
    backend_queue.push_back('{address: {3'(attachment), 5'(row), 3'(word)}, data: data});
  endfunction

  function automatic logic [127:0] pattern(int attachment, int row, int word);
    return memory_word(pattern_seed + 32'(attachment), 32'(attachment), row, word);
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

  // run control
  task automatic start_bench();
    model = new(memory_seed);
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(8);
  endtask

  task automatic finish_bench();
    wait_quiet();
    wait_cycles(40);
    if (cpl_valid || st_valid || ld_req_valid) fail("output valid with nothing outstanding");
    $display("%0d tokens and %0d stores checked at %0d lanes", tokens_checked, stores_checked, LANES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endtask
