// Self-checking top-level testbench of bloater_fdi
`timescale 1ns / 1ps

module bloater_fdi_tb;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int PIPE_DEPTH = 1 << 20;
  localparam int HISTORY = 64;
  localparam int RING_LATENCY = 8;
  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 300000;

  localparam logic [3:0] RING_NODE = 4'h3;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_MODE = 16'h0001;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_PROFILE_SYMBOLS = 16'h0010;
  localparam logic [15:0] REG_PROFILE_CELLS = 16'h0011;
  localparam logic [15:0] REG_PROFILE_FIRST_CELLS = 16'h0012;
  localparam logic [15:0] REG_PROFILE_LAST_CELLS = 16'h0013;
  localparam logic [15:0] REG_MAP_BASE = 16'h0100;

  localparam logic [31:0] MASK_MODE = 32'h0000_000F;
  localparam logic [31:0] MASK_SYMBOLS = 32'h0000_0FFF;
  localparam logic [31:0] MASK_CELLS = 32'h0000_FFFF;
  localparam logic [31:0] MASK_MAP_FIELD = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_MAP_CONTROL = 32'hF000_3FFF;

  localparam logic [31:0] STATUS_SHORT_SYMBOL = 32'h0000_0001;
  localparam logic [31:0] STATUS_LONG_SYMBOL = 32'h0000_0002;
  localparam logic [31:0] STATUS_MAP_CONFLICT = 32'h0000_0004;
  localparam logic [31:0] STATUS_SYMBOL_COUNT = 32'h0000_0008;
  localparam logic [31:0] STATUS_NO_SUBFRAME = 32'h0000_0010;
  localparam logic [31:0] STATUS_PROFILE_ERROR = 32'h0000_0020;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h0000_0100;
  localparam logic [31:0] STATUS_PROFILE_ACTIVE = 32'h0000_0200;

  localparam real RESET_NS = 400.0;
  localparam real RING_PERIOD = 40.0;
  localparam real CELL_DRIVE = 1.0;
  localparam real RING_DRIVE = 2.0;

  // Ports
  logic clk_cell = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_cell_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
  logic in_symbol_start = 1'b0;
  logic in_subframe_start = 1'b0;
  logic [1:0] in_fft_size = '0;

  logic [3:0] pipe_ready = 4'hF;
  logic [3:0] pipe_valid;
  logic [33:0] pipe0_data;
  logic [33:0] pipe1_data;
  logic [33:0] pipe2_data;
  logic [33:0] pipe3_data;
  logic [33:0] pipe_data [4];

  logic ring_in_valid = 1'b0;
  logic ring_in_sof = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sof;
  logic [31:0] ring_out_data;

  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  bloater_fdi dut (
    .clk_cell          (clk_cell),
    .clk_ring          (clk_ring),
    .rst_cell_n        (rst_cell_n),
    .rst_ring_n        (rst_ring_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_symbol_start   (in_symbol_start),
    .in_subframe_start (in_subframe_start),
    .in_fft_size       (in_fft_size),
    .pipe0_valid       (pipe_valid[0]),
    .pipe0_ready       (pipe_ready[0]),
    .pipe0_data        (pipe0_data),
    .pipe1_valid       (pipe_valid[1]),
    .pipe1_ready       (pipe_ready[1]),
    .pipe1_data        (pipe1_data),
    .pipe2_valid       (pipe_valid[2]),
    .pipe2_ready       (pipe_ready[2]),
    .pipe2_data        (pipe2_data),
    .pipe3_valid       (pipe_valid[3]),
    .pipe3_ready       (pipe_ready[3]),
    .pipe3_data        (pipe3_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sof       (ring_in_sof),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sof      (ring_out_sof),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  always_comb begin
    pipe_data[0] = pipe0_data;
    pipe_data[1] = pipe1_data;
    pipe_data[2] = pipe2_data;
    pipe_data[3] = pipe3_data;
  end

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real cell_period = 11.904;
  real ring_offset = 0.0;
  logic [31:0] random_state = 32'h1234_5678;
  int map_entries = 0;
  int errors = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_ERROR: return "ERROR";
      STATUS_BUSY: return "BUSY";
      default: return "none (frame lost)";
    endcase
  endfunction

  // Cycle counters
  longint cell_cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;

  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns (clk_cell cycle %0d, clk_ring cycle %0d): %s",
             $realtime, cell_cycle, ring_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  task automatic cell_step();
    @(posedge clk_cell);
    #(CELL_DRIVE);
  endtask

  task automatic cell_wait(input int cycles);
    repeat (cycles) @(posedge clk_cell);
  endtask

  // Case files
  logic [63:0] stim [STIM_DEPTH];
  logic [33:0] expected0 [PIPE_DEPTH];
  logic [33:0] expected1 [PIPE_DEPTH];
  logic [33:0] expected2 [PIPE_DEPTH];
  logic [33:0] expected3 [PIPE_DEPTH];
  int stim_count = 0;
  int expected_count [4];
  int received [4];
  logic [31:0] bound_words [4];

  function automatic logic [33:0] expected_cell(int pipe, int index);
    case (pipe)
      0: return expected0[index + 1];
      1: return expected1[index + 1];
      2: return expected2[index + 1];
      default: return expected3[index + 1];
    endcase
  endfunction

  task automatic set_expected(input int pipe, input int index, input logic [33:0] value);
    case (pipe)
      0: expected0[index + 1] = value;
      1: expected1[index + 1] = value;
      2: expected2[index + 1] = value;
      default: expected3[index + 1] = value;
    endcase
  endtask

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int find_text(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
    end
    return -1;
  endfunction

  function automatic longint number_at(string text, int start);
    longint value;
    int i;
    value = -1;
    i = start;
    while (i < text.len() && (text[i] < "0" || text[i] > "9")) i++;
    while (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
      value = (value < 0 ? 0 : value * 10) + longint'(text[i] - "0");
      i++;
    end
    return value;
  endfunction

  // The generator names the MAP_ENTRIES of a case in its comment line
  task automatic check_case_entries(input string path);
    int descriptor;
    int position;
    string line;
    descriptor = $fopen(path, "r");
    line = "";
    if (descriptor != 0) begin
      void'($fgets(line, descriptor));
      $fclose(descriptor);
    end
    position = find_text(line, "MAP_ENTRIES = ");
    if (position >= 0 && number_at(line, position) != longint'(map_entries)) begin
      fail($sformatf("%s was generated for MAP_ENTRIES %0d, the block has %0d", path,
                     number_at(line, position), map_entries));
      finish_bench();
    end
  endtask

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, "_stim.hex"};
    if (!file_exists(path)) begin
      fail({"case file missing: ", path});
      finish_bench();
    end
    check_case_entries(path);
    sustained = 1'b0;
    tracking = 1'b0;
    $readmemh(path, stim);
    stim_count = int'(stim[0]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH) begin
      fail($sformatf("%s: entry count %0d out of range", path, stim_count));
      finish_bench();
    end
    for (int k = 0; k < 4; k++) begin
      path = $sformatf("tests/cases/%s_pipe%0d.hex", name, k);
      if (!file_exists(path)) begin
        fail({"case file missing: ", path});
        finish_bench();
      end
      case (k)
        0: $readmemh(path, expected0);
        1: $readmemh(path, expected1);
        2: $readmemh(path, expected2);
        default: $readmemh(path, expected3);
      endcase
      expected_count[k] = int'(expected_cell(k, -1));
      if (expected_count[k] < 0 || expected_count[k] >= PIPE_DEPTH) begin
        fail($sformatf("%s: entry count %0d out of range", path, expected_count[k]));
        finish_bench();
      end
    end
    $display("case %s: %0d stimulus entries, pipe cells %0d %0d %0d %0d", name, stim_count,
             expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
  endtask

  function automatic longint bound_in(string paragraph);
    int position;
    int equals;
    position = find_text(paragraph, "bound is");
    if (position < 0) return -1;
    equals = find_text(paragraph.substr(position, paragraph.len() - 1), "= ");
    if (equals < 0) return -1;
    return number_at(paragraph, position + equals);
  endfunction

  // The bound comes from the case README: "NAME: ... the bound is ... = N cycles"
  task automatic load_readme_bound(input string name, output longint bound);
    int descriptor;
    string line;
    string paragraph;
    bit in_paragraph;
    bound = -1;
    descriptor = $fopen("tests/cases/README", "r");
    if (descriptor == 0) return;
    in_paragraph = 1'b0;
    paragraph = "";
    while ($fgets(line, descriptor) != 0) begin
      if (!in_paragraph && line.len() > name.len() + 2 && line.substr(0, name.len() + 1) == {name, ": "}) begin
        in_paragraph = 1'b1;
        paragraph = "";
      end
      if (in_paragraph) begin
        if (line == "\n" || line == "") begin
          in_paragraph = 1'b0;
        end else begin
          paragraph = {paragraph, " ", line};
        end
      end
      if (!in_paragraph && paragraph != "") begin
        bound = bound_in(paragraph);
        if (bound >= 0) break;
        paragraph = "";
      end
    end
    if (bound < 0 && paragraph != "") bound = bound_in(paragraph);
    $fclose(descriptor);
  endtask

  // Stall bound: a sidecar (first line the count, then the bound in clk_cell cycles), else the README
  task automatic load_bound(input string name, output longint bound);
    string path;
    path = {"tests/cases/", name, "_bound.hex"};
    bound = -1;
    if (!file_exists(path)) begin
      load_readme_bound(name, bound);
      if (bound < 0) fail({"no stall bound for ", name, " in tests/cases/README or ", path});
      return;
    end
    bound_words[0] = '0;
    bound_words[1] = '0;
    $readmemh(path, bound_words);
    if (bound_words[0] < 1) begin
      fail({"stall bound file holds no bound: ", path});
      return;
    end
    bound = longint'(bound_words[1]);
  endtask

  // Cell side monitor
  bit commit_sent = 1'b0;
  bit in_transfer_now = 1'b0;
  bit in_ready_previous = 1'b0;
  bit in_valid_held = 1'b0;
  longint in_count = 0;
  longint in_first = -1;
  longint in_last = -1;
  longint stall_max = 0;
  longint stall_total = 0;
  longint valid_low = 0;
  longint valid_low_pending = 0;
  real cell_assert_time = 0.0;
  int stall_reports = 0;
  longint out_count = 0;
  bit [3:0] pipe_transfer_now = '0;
  longint pipe_last [4];

  // A cell departs when its last copy is taken, and the copies are told apart by their data
  bit tracking = 1'b0;
  int copies_left [logic [31:0]];
  longint departed = 0;
  longint departure_first = -1;
  longint departure_close = -1;
  longint window_close = 0;
  longint ready_while_idle = 0;
  longint idle_ready_mark = 0;
  bit [3:0] pipe_held = '0;
  logic [33:0] pipe_held_data [4];
  bit pipe_checking = 1'b1;

  task automatic reset_measurements();
    in_count = 0;
    in_first = -1;
    in_last = -1;
    stall_max = 0;
    stall_total = 0;
    valid_low = 0;
    valid_low_pending = 0;
    stall_reports = 0;
    out_count = 0;
    in_valid_held = 1'b0;
    departed = 0;
    departure_first = -1;
    departure_close = -1;
    for (int k = 0; k < 4; k++) pipe_last[k] = -1;
  endtask

  task automatic check_pipe_cell(input int pipe, input logic [33:0] value);
    logic [33:0] wanted;
    if (!pipe_checking) return;
    if (received[pipe] >= expected_count[pipe]) begin
      fail($sformatf("pipe %0d: extra cell %09h after all %0d expected cells", pipe, value,
                     expected_count[pipe]));
    end else begin
      wanted = expected_cell(pipe, received[pipe]);
      if (value !== wanted) begin
        fail($sformatf("pipe %0d cell %0d: got %09h (last %0d layer %0d cell %08h), expected %09h (last %0d layer %0d cell %08h)",
                       pipe, received[pipe], value, value[33], value[32], value[31:0],
                       wanted, wanted[33], wanted[32], wanted[31:0]));
      end
    end
    received[pipe]++;
  endtask

  always @(posedge clk_cell) begin
    cell_cycle++;
    in_transfer_now = in_valid && in_ready;

    // Outputs are judged once the power-on reset has reached every flop
    if (!rst_cell_n && cell_cycle > 3) begin
      if (in_ready) fail($sformatf("in_ready high during the cell reset (asserted at %0.3f ns)", cell_assert_time));
      if (pipe_valid != 4'h0) begin
        fail($sformatf("pipe valid %04b during the cell reset (asserted at %0.3f ns)", pipe_valid, cell_assert_time));
      end
    end
    if (cell_cycle > 3) begin
      if (in_ready && in_ready_previous) fail("in_ready high in two consecutive cycles");
      if (in_ready && !commit_sent && rst_cell_n) fail("in_ready high before any COMMIT since the cell reset");
    end
    in_ready_previous = in_ready;
    if (in_ready && !in_valid) ready_while_idle++;

    if (in_transfer_now) begin
      valid_low += valid_low_pending;
      valid_low_pending = 0;
      if (in_count > 0 && in_valid_held) begin
        if (cell_cycle - in_last - 2 > 0) begin
          stall_total += cell_cycle - in_last - 2;
          if (stall_reports < 20) begin
            $display("input stall of %0d cycles before input cell %0d (clk_cell cycle %0d)",
                     cell_cycle - in_last - 2, in_count, cell_cycle);
          end
          stall_reports++;
        end
        if (cell_cycle - in_last - 2 > stall_max) stall_max = cell_cycle - in_last - 2;
      end
      in_count++;
      if (in_first < 0) in_first = cell_cycle;
      in_last = cell_cycle;
      in_valid_held = 1'b1;
      last_progress = cell_cycle;
    end else if (!in_valid) begin
      in_valid_held = 1'b0;
      if (in_count > 0) valid_low_pending++;
    end

    for (int k = 0; k < 4; k++) begin
      pipe_transfer_now[k] = pipe_valid[k] && pipe_ready[k];
      if (pipe_held[k] && rst_cell_n) begin
        if (!pipe_valid[k]) begin
          fail($sformatf("pipe %0d withdrew valid before the transfer", k));
        end else if (pipe_data[k] !== pipe_held_data[k]) begin
          fail($sformatf("pipe %0d changed data from %09h to %09h before the transfer", k,
                         pipe_held_data[k], pipe_data[k]));
        end
      end
      if (pipe_transfer_now[k]) begin
        check_pipe_cell(k, pipe_data[k]);
        out_count++;
        pipe_last[k] = cell_cycle;
        last_progress = cell_cycle;
        if (tracking && copies_left.exists(pipe_data[k][31:0])) begin
          copies_left[pipe_data[k][31:0]]--;
          if (copies_left[pipe_data[k][31:0]] == 0) begin
            departed++;
            if (departed == 1) departure_first = cell_cycle;
            if (departed == window_close) departure_close = cell_cycle;
          end
        end
      end
      pipe_held[k] = pipe_valid[k] && !pipe_ready[k] && rst_cell_n;
      pipe_held_data[k] = pipe_data[k];
    end
  end

  // Ring monitor: every word leaves exactly RING_LATENCY cycles after it entered
  logic [33:0] ring_in_history [HISTORY];
  bit ring_pin_history [HISTORY];
  bit answer_data_due = 1'b0;
  logic [1:0] answer_op;
  logic [1:0] answer_status;
  logic [7:0] answer_tag;
  bit answer_valid [256];
  logic [1:0] answer_state [256];
  logic [31:0] answer_data [256];

  function automatic bit answerable(logic [33:0] header, logic [33:0] data_word);
    return header[33] && header[32] && header[31:28] == RING_NODE &&
           (header[27:26] == OP_READ || header[27:26] == OP_WRITE) && header[25:24] == 2'b00 &&
           data_word[33] && !data_word[32];
  endfunction

  always @(posedge clk_ring) begin
    logic [33:0] word_in;
    logic [33:0] next_in;
    bit forwarding;
    ring_cycle++;
    ring_in_history[ring_cycle % HISTORY] = {ring_in_valid, ring_in_sof, ring_in_data};
    ring_pin_history[ring_cycle % HISTORY] = rst_ring_n;

    // A word forwards when the ring logic was out of reset (two synchronizer edges) for its whole trip
    forwarding = ring_cycle > RING_LATENCY + 2;
    for (int j = 0; j <= (test_mode ? RING_LATENCY : RING_LATENCY + 2); j++) begin
      if (!ring_pin_history[(ring_cycle - j) % HISTORY]) forwarding = 1'b0;
    end

    if (!forwarding) begin
      if (ring_out_valid && ring_cycle > 3) fail("ring_out_valid high for a word that entered during the ring reset");
      answer_data_due = 1'b0;
    end else begin
      word_in = ring_in_history[(ring_cycle - RING_LATENCY) % HISTORY];
      next_in = ring_in_history[(ring_cycle - RING_LATENCY + 1) % HISTORY];
      if (answer_data_due) begin
        answer_data_due = 1'b0;
        if (!ring_out_valid || ring_out_sof) begin
          fail($sformatf("ring: data word of answered frame tag %02h left as valid %0d sof %0d",
                         answer_tag, ring_out_valid, ring_out_sof));
        end else if (!(answer_op == OP_READ && answer_status == STATUS_OK) &&
                     ring_out_data !== word_in[31:0]) begin
          fail($sformatf("ring: data word of frame tag %02h (%s) changed from %08h to %08h",
                         answer_tag, status_name(answer_status), word_in[31:0], ring_out_data));
        end
        answer_state[answer_tag] = answer_status;
        answer_data[answer_tag] = ring_out_data;
        answer_valid[answer_tag] = 1'b1;
        last_progress = cell_cycle;
      end else if (answerable(word_in, next_in)) begin
        if (!ring_out_valid || !ring_out_sof || ring_out_data[31:26] !== word_in[31:26] ||
            ring_out_data[23:0] !== word_in[23:0] || ring_out_data[25:24] == 2'b00) begin
          fail($sformatf("ring: header %08h answered as valid %0d sof %0d word %08h",
                         word_in[31:0], ring_out_valid, ring_out_sof, ring_out_data));
        end
        answer_data_due = 1'b1;
        answer_op = word_in[27:26];
        answer_status = ring_out_data[25:24];
        answer_tag = word_in[23:16];
      end else if (ring_out_valid !== word_in[33]) begin
        fail($sformatf("ring: valid %0d left for word valid %0d sof %0d data %08h, %0d cycles earlier",
                       ring_out_valid, word_in[33], word_in[32], word_in[31:0], RING_LATENCY));
      end else if (word_in[33] && (ring_out_sof !== word_in[32] || ring_out_data !== word_in[31:0])) begin
        fail($sformatf("ring: word sof %0d data %08h left as sof %0d data %08h", word_in[32],
                       word_in[31:0], ring_out_sof, ring_out_data));
      end
    end
  end

  // Ring driver
  logic [33:0] ring_queue [$];
  bit header_driven [256];
  bit bfm_busy = 1'b0;
  logic [6:0] bfm_tag = '0;
  logic [6:0] raw_tag = '0;

  task automatic ring_driver();
    logic [33:0] word;
    forever begin
      @(posedge clk_ring);
      #(RING_DRIVE);
      if (ring_queue.size() > 0) begin
        word = ring_queue.pop_front();
        ring_in_valid = word[33];
        ring_in_sof = word[32];
        ring_in_data = word[31:0];
        if (word[33] && word[32]) header_driven[word[23:16]] = 1'b1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = random_word();
      end
    end
  endtask

  function automatic logic [31:0] header_word(logic [3:0] node, logic [1:0] op, logic [1:0] status,
                                              logic [7:0] tag, logic [15:0] address);
    return {node, op, status, tag, address};
  endfunction

  task automatic bfm_lock();
    while (bfm_busy) @(posedge clk_ring);
    bfm_busy = 1'b1;
  endtask

  task automatic bfm_unlock();
    bfm_busy = 1'b0;
  endtask

  // One access with the lock held; STATUS_NONE means that no answer came back
  task automatic ring_access_locked(input logic [1:0] op, input logic [15:0] address,
                                    input logic [31:0] data, output logic [1:0] status,
                                    output logic [31:0] read_data);
    logic [7:0] tag;
    int waited;
    tag = {1'b0, bfm_tag};
    bfm_tag++;
    answer_valid[tag] = 1'b0;
    header_driven[tag] = 1'b0;
    if (op == OP_WRITE && address == REG_COMMAND && data[0]) commit_sent = 1'b1;
    ring_queue.push_back({2'b11, header_word(RING_NODE, op, 2'b00, tag, address)});
    ring_queue.push_back({2'b10, data});
    while (!header_driven[tag]) @(posedge clk_ring);
    waited = 0;
    while (!answer_valid[tag] && waited < RING_LATENCY + 8) begin
      @(posedge clk_ring);
      waited++;
    end
    if (answer_valid[tag]) begin
      status = answer_state[tag];
      read_data = answer_data[tag];
    end else begin
      status = STATUS_NONE;
      read_data = '0;
    end
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    bfm_lock();
    ring_access_locked(op, address, data, status, read_data);
    bfm_unlock();
  endtask

  // BUSY is retried, since it changes nothing
  task automatic ring_write_status(input logic [15:0] address, input logic [31:0] data,
                                   output logic [1:0] status);
    logic [31:0] ignored;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_access(OP_WRITE, address, data, status, ignored);
      if (status != STATUS_BUSY) break;
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data,
                            input logic [1:0] wanted);
    logic [1:0] status;
    ring_write_status(address, data, status);
    if (status != wanted) begin
      fail($sformatf("ring write %04h = %08h answered %s, expected %s", address, data,
                     status_name(status), status_name(wanted)));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [1:0] status,
                           output logic [31:0] value);
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_access(OP_READ, address, 32'hDEAD_BEEF, status, value);
      if (status != STATUS_BUSY) break;
    end
  endtask

  task automatic ring_read_check(input logic [15:0] address, input logic [31:0] wanted);
    logic [1:0] status;
    logic [31:0] value;
    ring_read(address, status, value);
    if (status != STATUS_OK) begin
      fail($sformatf("ring read %04h answered %s", address, status_name(status)));
    end else if (value !== wanted) begin
      fail($sformatf("ring read %04h returned %08h, expected %08h", address, value, wanted));
    end
  endtask

  task automatic ring_read_error(input logic [15:0] address);
    logic [1:0] status;
    logic [31:0] value;
    ring_read(address, status, value);
    if (status != STATUS_ERROR) begin
      fail($sformatf("ring read %04h answered %s, expected ERROR", address, status_name(status)));
    end
  endtask

  // Words outside the BFM, with tags above 127
  task automatic push_raw_frame(input logic [3:0] node, input logic [1:0] op, input logic [1:0] status,
                                input logic [15:0] address, input logic [31:0] data);
    logic [7:0] tag;
    tag = {1'b1, raw_tag};
    raw_tag++;
    ring_queue.push_back({2'b11, header_word(node, op, status, tag, address)});
    ring_queue.push_back({2'b10, data});
  endtask

  function automatic logic [15:0] map_address(int entry, int field);
    return REG_MAP_BASE + 16'(4 * entry + field);
  endfunction

  // Cell input driver: a queue of cell and idle entries, offered in order
  logic [63:0] cell_queue [$];
  bit input_have = 1'b0;
  bit input_abort = 1'b0;
  int input_idle_left = 0;
  logic [63:0] input_current;
  int gap_percent = 0;

  // In a sustained case a subframe's first cell waits until the ring entries ahead of it are done
  bit sustained = 1'b0;
  int ring_issued = 0;
  int ring_done = 0;
  int subframe_ring_marks [$];
  int input_ring_mark = 0;

  function automatic bit input_done();
    return cell_queue.size() == 0 && !input_have && input_idle_left == 0;
  endfunction

  task automatic cell_driver();
    forever begin
      cell_step();
      drive_sinks();
      if (in_transfer_now) begin
        input_have = 1'b0;
        in_valid = 1'b0;
      end
      if (input_abort) begin
        cell_queue.delete();
        subframe_ring_marks.delete();
        input_have = 1'b0;
        input_idle_left = 0;
        in_valid = 1'b0;
      end else begin
        if (!input_have && input_idle_left == 0 && cell_queue.size() > 0) begin
          input_current = cell_queue.pop_front();
          if (input_current[63:60] == 4'd4) begin
            input_idle_left = int'(input_current[31:0]);
          end else begin
            input_have = 1'b1;
            input_ring_mark = 0;
            if (sustained && input_current[41] && subframe_ring_marks.size() > 0) begin
              input_ring_mark = subframe_ring_marks.pop_front();
            end
            input_idle_left = int'(input_current[59:52]);
            if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
              input_idle_left += random_range(1, 6);
            end
          end
        end
        if (input_idle_left > 0) begin
          input_idle_left--;
        end else if (input_have && !in_valid && ring_done >= input_ring_mark) begin
          in_valid = 1'b1;
          in_data = input_current[31:0];
          in_symbol_start = input_current[40];
          in_subframe_start = input_current[41];
          in_fft_size = input_current[33:32];
        end
      end
    end
  endtask

  task automatic wait_input_done();
    while (!input_done()) @(posedge clk_cell);
  endtask

  // Sinks: 0 always ready, 1 random, 2 stopped, 3 random with pauses
  int sink_mode [4] = '{0, 0, 0, 0};
  int ready_percent = 60;
  int pause_left [4] = '{0, 0, 0, 0};
  longint pauses [4] = '{0, 0, 0, 0};

  // A pause of up to 60 cycles fills a FIFO that receives cells meanwhile. The pauses start at
  // random, so the FIFOs fill at many different write positions.
  task automatic drive_sinks();
    for (int k = 0; k < 4; k++) begin
      case (sink_mode[k])
        1: pipe_ready[k] = random_range(0, 99) < ready_percent;
        2: pipe_ready[k] = 1'b0;
        3: begin
          if (pause_left[k] == 0 && random_range(0, 99) < 2) begin
            pause_left[k] = random_range(10, 60);
            pauses[k]++;
          end
          if (pause_left[k] > 0) begin
            pause_left[k]--;
            pipe_ready[k] = 1'b0;
          end else begin
            pipe_ready[k] = random_range(0, 99) < ready_percent;
          end
        end
        default: pipe_ready[k] = 1'b1;
      endcase
    end
  endtask

  task automatic set_sinks(input int mode);
    for (int k = 0; k < 4; k++) sink_mode[k] = mode;
  endtask

  // Watchdog
  real time_limit_ns = 30.0e6;

  task automatic watchdog();
    forever begin
      cell_wait(1000);
      if (cell_cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer or ring answer for %0d clk_cell cycles (pipe cells received %0d %0d %0d %0d of %0d %0d %0d %0d)",
                       WATCHDOG_CYCLES, received[0], received[1], received[2], received[3],
                       expected_count[0], expected_count[1], expected_count[2], expected_count[3]));
        finish_bench();
      end
      if ($realtime > time_limit_ns) begin
        fail("watchdog: simulation time limit reached");
        finish_bench();
      end
    end
  endtask

  // Wait until the pipes together have delivered the given number of cells
  task automatic drain_outputs(input longint cells);
    wait_input_done();
    while (longint'(received[0]) + longint'(received[1]) + longint'(received[2]) +
           longint'(received[3]) < cells && !case_abort) begin
      @(posedge clk_cell);
    end
  endtask

  // Stimulus execution
  int preoffered = -1;
  bit case_abort = 1'b0;
  longint cells_pushed = 0;
  logic [63:0] ring_work [$];
  longint ring_work_cells [$];

  // Ring entries of a case that a cell reset has aborted are dropped
  task automatic case_ring_entry(input logic [3:0] kind, input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    for (int attempt = 0; attempt < 64; attempt++) begin
      bfm_lock();
      if (case_abort) begin
        bfm_unlock();
        return;
      end
      ring_access_locked(kind == 4'd3 ? OP_READ : OP_WRITE, address, kind == 4'd3 ? 32'hDEAD_BEEF : data,
                         status, value);
      bfm_unlock();
      if (status != STATUS_BUSY) break;
    end
    if (kind == 4'd3) begin
      if (status != STATUS_OK) begin
        fail($sformatf("case read %04h answered %s", address, status_name(status)));
      end else if (value !== data) begin
        fail($sformatf("case read %04h returned %08h, expected %08h", address, value, data));
      end
    end else if (status != (kind == 4'd6 ? STATUS_ERROR : STATUS_OK)) begin
      fail($sformatf("case write %04h = %08h answered %s, expected %s", address, data, status_name(status),
                     kind == 4'd6 ? "ERROR" : "OK"));
    end
  endtask

  // Ring entries of a sustained case, each once the cells ahead of it in the case have been taken
  task automatic ring_runner();
    logic [63:0] entry;
    longint cells;
    forever begin
      while (ring_work.size() == 0) @(posedge clk_cell);
      entry = ring_work.pop_front();
      cells = ring_work_cells.pop_front();
      while (in_count < cells) @(posedge clk_cell);
      case_ring_entry(entry[63:60], entry[47:32], entry[31:0]);
      ring_done++;
    end
  endtask

  task automatic wait_ring_done();
    while (ring_done < ring_issued) @(posedge clk_cell);
  endtask

  task automatic execute_entry(input int index);
    logic [63:0] entry;
    logic [3:0] kind;
    entry = stim[index];
    kind = entry[63:60];
    case (kind)
      4'd0, 4'd4: begin
        if (sustained && kind == 4'd0 && entry[41]) subframe_ring_marks.push_back(ring_issued);
        if (kind == 4'd0) cells_pushed++;
        if (index != preoffered) cell_queue.push_back(entry);
        while (cell_queue.size() > 4 && !case_abort) @(posedge clk_cell);
      end
      4'd1, 4'd3, 4'd6: begin
        if (sustained) begin
          ring_work.push_back(entry);
          ring_work_cells.push_back(cells_pushed);
          ring_issued++;
        end else begin
          if (index > preoffered) wait_input_done();
          case_ring_entry(kind, entry[47:32], entry[31:0]);
        end
      end
      4'd5: begin
        wait_ring_done();
        drain_outputs(longint'(entry[31:0]));
      end
      4'd7: begin
        sustained = 1'b1;
      end
      default: begin
        fail($sformatf("stimulus entry %0d: unknown kind %0d", index, kind));
      end
    endcase
  endtask

  task automatic run_stimulus();
    for (int index = 1; index <= stim_count; index++) begin
      if (case_abort) return;
      execute_entry(index);
    end
    wait_input_done();
    wait_ring_done();
  endtask

  function automatic int first_cell_entry();
    for (int index = 1; index <= stim_count; index++) begin
      if (stim[index][63:60] == 4'd0) return index;
    end
    return -1;
  endfunction

  function automatic longint cell_entries();
    longint count;
    count = 0;
    for (int index = 1; index <= stim_count; index++) begin
      if (stim[index][63:60] == 4'd0) count++;
    end
    return count;
  endfunction

  task automatic start_case_counts();
    for (int k = 0; k < 4; k++) received[k] = 0;
    cells_pushed = 0;
    reset_measurements();
  endtask

  // Every pipe delivers exactly its expected cells
  task automatic finish_case(input string name);
    longint start;
    wait_input_done();
    start = cell_cycle;
    while (received[0] < expected_count[0] || received[1] < expected_count[1] ||
           received[2] < expected_count[2] || received[3] < expected_count[3]) begin
      @(posedge clk_cell);
    end
    cell_wait(400);
    for (int k = 0; k < 4; k++) begin
      if (pipe_valid[k]) fail($sformatf("pipe %0d: extra cell %09h offered after the case", k, pipe_data[k]));
    end
    $display("case %s done: %0d input cells, pipe cells %0d %0d %0d %0d, %0d output cycles after the last input",
             name, in_count, received[0], received[1], received[2], received[3], cell_cycle - start);
  endtask

  task automatic run_case(input string name);
    start_case_counts();
    run_stimulus();
    finish_case(name);
  endtask

  // Reset sequences
  real ring_release_time = 0.0;
  real cell_release_time = 0.0;

  task automatic read_map_entries();
    logic [1:0] status;
    logic [31:0] value;
    ring_read(REG_ID, status, value);
    if (status != STATUS_OK) begin
      fail($sformatf("ID read answered %s", status_name(status)));
      finish_bench();
    end
    if (value[31:8] !== 24'hFD1000) fail($sformatf("ID %08h: block code is not FD1000", value));
    map_entries = int'(value[7:0]);
    if (map_entries < 16 || map_entries > 36) begin
      fail($sformatf("ID %08h: MAP_ENTRIES %0d outside 16 to 36", value, map_entries));
      map_entries = 16;
    end
  endtask

  task automatic power_on_reset();
    real cell_low;
    real ring_low;
    rst_cell_n = 1'b0;
    rst_ring_n = 1'b0;
    commit_sent = 1'b0;
    cell_low = RESET_NS + real'(random_range(0, 50000)) / 1000.0;
    ring_low = RESET_NS + real'(random_range(0, 50000)) / 1000.0;
    fork
      begin
        #(cell_low);
        clear_of_edges();
        rst_cell_n = 1'b1;
        cell_release_time = $realtime;
      end
      begin
        #(ring_low);
        clear_of_edges();
        rst_ring_n = 1'b1;
        ring_release_time = $realtime;
      end
    join
    repeat (2) @(posedge clk_ring);
  endtask

  // The first ring access goes in the first cycle in which the ring logic is out of reset
  task automatic first_ring_cycle();
    repeat (2) @(posedge clk_ring);
  endtask

  // Every pipe copy of a cell carries the same data, and no pipe sees one data word twice
  task automatic load_departures();
    bit seen [logic [31:0]];
    logic [33:0] word;
    logic [31:0] key;
    copies_left.delete();
    for (int k = 0; k < 4; k++) begin
      seen.delete();
      for (int i = 0; i < expected_count[k]; i++) begin
        word = expected_cell(k, i);
        key = word[31:0];
        if (seen.exists(key)) begin
          fail($sformatf("pipe %0d takes data %08h twice, so its departures can't be told apart", k, key));
          return;
        end
        seen[key] = 1'b1;
        if (copies_left.exists(key)) copies_left[key]++;
        else copies_left[key] = 1;
      end
    end
    tracking = 1'b1;
  endtask

  // Test: sustained workload, whose first entry gives the model's output window and the departures in it
  task automatic test_workload(input string name);
    longint cells;
    longint model_window;
    longint window;
    real in_rate;
    real out_rate;
    load_case(name);
    if (stim[1][63:60] != 4'd7) begin
      fail({"case ", name, " is not marked sustained in its first entry"});
      return;
    end
    model_window = longint'(stim[1][59:32]);
    window_close = longint'(stim[1][31:0]);
    load_departures();
    cells = longint'(copies_left.size());
    run_case(name);

    // The last symbol is left out, since it is read out faster once the input stops
    window = departure_close - departure_first;
    in_rate = in_count > 1 ? real'(in_last - in_first) / real'(in_count - 1) : 0.0;
    out_rate = window_close > 1 ? real'(window) / real'(window_close - 1) : 0.0;
    // A figure that can't be measured is not printed, so that it can't pass as a number
    if (in_count < 2) begin
      fail("workload took fewer than two input cells");
    end else begin
      $display("FIGURE in_cycles_per_cell %0.6f", in_rate);
      $display("FIGURE in_valid_low_cycles %0d", valid_low);
      $display("FIGURE in_stall_total_cycles %0d", stall_total);
      $display("FIGURE in_span_cycles %0d", in_last - in_first);
    end
    if (window_close < 2 || window_close > cells || departure_close < 0) begin
      fail($sformatf("output window of %0d cells does not fit the %0d departures", window_close, cells));
    end else begin
      $display("FIGURE out_cycles_per_cell %0.6f", out_rate);
      $display("FIGURE out_window_cells %0d", window_close);
      $display("FIGURE out_window_cycles %0d", window);
      $display("FIGURE out_window_model_cycles %0d", model_window);
      if (window * 1000 > model_window * 1001) begin
        fail($sformatf("output window of %0d cycles is more than 0.1%% longer than the model's %0d", window,
                       model_window));
      end
    end
    $display("FIGURE cycles %0d", cell_cycle);

    if (valid_low > 0) fail($sformatf("in_valid low for %0d cycles between the first and the last input cell", valid_low));
    if (stall_total > 0) fail($sformatf("input stalled for %0d cycles, the schedule model for none", stall_total));
    if (departed != cells) fail($sformatf("%0d cells departed, the case has %0d", departed, cells));
  endtask

  // Test: the input stall of a case against its bound
  task automatic test_stall(input string name);
    longint bound;
    load_case(name);
    load_bound(name, bound);
    run_case(name);
    $display("FIGURE %s_stall_max_cycles %0d", name, stall_max);
    $display("FIGURE %s_stall_total_cycles %0d", name, stall_total);
    $display("FIGURE %s_stall_bound_cycles %0d", name, bound);
    if (bound >= 0 && stall_total > bound) begin
      fail($sformatf("input stall of %0d cycles in all is above the bound of %0d", stall_total, bound));
    end
  endtask

  // Stop one sink until every pipe has stalled, then resume it
  // With hold_input the stop also lasts until the input has filled the memory or run out of cells
  task automatic stop_sink(input int stopped, input int fraction, input bit others_must_move,
                           input bit hold_input);
    int others_before;
    int others_left;
    int others_during;
    int quiet;
    longint stop_start;
    longint stop_input;
    while (received[stopped] < expected_count[stopped] * fraction / 100) @(posedge clk_cell);
    #(CELL_DRIVE);
    sink_mode[stopped] = 2;
    stop_start = cell_cycle;
    stop_input = in_count;
    others_before = 0;
    others_left = 0;
    for (int k = 0; k < 4; k++) begin
      if (k != stopped) begin
        others_before += received[k];
        others_left += expected_count[k] - received[k];
      end
    end
    quiet = 0;
    while (quiet < 2000 && cell_cycle - stop_start < 150000) begin
      @(posedge clk_cell);
      if (pipe_transfer_now != 4'h0 || (hold_input && in_transfer_now)) quiet = 0;
      else quiet++;
    end
    $display("pipe %0d stopped for %0d cycles, %0d input cells taken meanwhile", stopped,
             cell_cycle - stop_start, in_count - stop_input);
    others_during = -others_before;
    for (int k = 0; k < 4; k++) if (k != stopped) others_during += received[k];
    $display("FIGURE sink_stop_pipe%0d_other_cells %0d", stopped, others_during);
    $display("FIGURE sink_stop_pipe%0d_cycles_to_stall %0d", stopped, cell_cycle - stop_start - quiet);
    if (quiet < 2000) fail($sformatf("pipe %0d stopped but the other pipes never stalled", stopped));
    if (others_must_move && others_left > 0 && others_during == 0) begin
      fail($sformatf("pipe %0d stopped with room in its FIFO and no other pipe received a cell", stopped));
    end
    if (received[stopped] < expected_count[stopped] && !pipe_valid[stopped]) begin
      fail($sformatf("stopped pipe %0d holds no cell", stopped));
    end
    @(posedge clk_cell);
    #(CELL_DRIVE);
    sink_mode[stopped] = 0;
  endtask

  // The sparsest pipe first, so that the others run on up to its next cell, then the densest
  task automatic test_sink_stop(input string name);
    int sparse;
    int dense;
    load_case(name);
    sparse = -1;
    dense = 0;
    for (int k = 0; k < 4; k++) begin
      if (expected_count[k] > 0 && (sparse < 0 || expected_count[k] < expected_count[sparse])) sparse = k;
      if (expected_count[k] > expected_count[dense]) dense = k;
    end
    if (sparse < 0) begin
      fail({"case ", name, " sends no cells"});
      return;
    end
    start_case_counts();
    fork
      run_stimulus();
      begin
        stop_sink(sparse, 25, 1'b1, 1'b0);
        stop_sink(dense, 50, 1'b0, 1'b1);
      end
    join
    finish_case(name);
  endtask

  // Mid-traffic resets
  logic [31:0] probe_old;

  // Reset pins move at least half a nanosecond away from every clock edge, so that no sample races them
  function automatic real edge_distance(real now);
    real half;
    real phase;
    real distance;
    half = cell_period / 2.0;
    phase = now - $floor(now / half) * half;
    distance = phase < half - phase ? phase : half - phase;
    phase = now - ring_offset - $floor((now - ring_offset) / (RING_PERIOD / 2.0)) * (RING_PERIOD / 2.0);
    if (phase < distance) distance = phase;
    if (RING_PERIOD / 2.0 - phase < distance) distance = RING_PERIOD / 2.0 - phase;
    return distance;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance($realtime) < 0.5) #(0.25);
  endtask

  task automatic assert_resets(input bit cell_side, input bit ring_side, input real skew);
    fork
      begin
        if (cell_side) begin
          if (skew < 0.0) #(-skew);
          clear_of_edges();
          input_abort = 1'b1;
          case_abort = 1'b1;
          rst_cell_n = 1'b0;
          cell_assert_time = $realtime;
          commit_sent = 1'b0;
          #(RESET_NS);
          clear_of_edges();
          rst_cell_n = 1'b1;
          cell_release_time = $realtime;
        end
      end
      begin
        if (ring_side) begin
          if (skew > 0.0) #(skew);
          clear_of_edges();
          rst_ring_n = 1'b0;
          #(RESET_NS);
          clear_of_edges();
          rst_ring_n = 1'b1;
          ring_release_time = $realtime;
        end
      end
    join
  endtask

  // Cell reset with traffic running; the first cell of the case is offered right after the release
  task automatic cell_reset_in_traffic(input bit ring_too, input real skew);
    logic [1:0] status;
    logic [1:0] write_status;
    logic [31:0] value;
    logic [7:0] tag;
    int first;
    bfm_lock();
    if (ring_too) begin
      #(real'(random_range(1, 999)) * cell_period / 1000.0);
      assert_resets(1'b1, 1'b1, skew);
    end else begin
      // The first write is still crossing when the reset asserts, the second is sent during it
      @(posedge clk_ring);
      fork
        begin
          #(RING_DRIVE + 1.5 * RING_PERIOD + real'(random_range(0, 10000)) / 1000.0);
          assert_resets(1'b1, 1'b0, 0.0);
        end
        begin
          ring_access_locked(OP_WRITE, map_address(map_entries - 1, 0), 32'h00AB_CDEF, write_status, value);
          if (write_status != STATUS_ERROR) begin
            fail($sformatf("write pending at the cell reset answered %s, expected ERROR",
                           status_name(write_status)));
          end
        end
        begin
          #(RING_DRIVE + 5.0 * RING_PERIOD);
          tag = {1'b1, raw_tag};
          answer_valid[tag] = 1'b0;
          push_raw_frame(RING_NODE, OP_WRITE, 2'b00, REG_MODE, 32'h0000_0003);
          push_raw_frame(4'h5, OP_WRITE, 2'b00, REG_MODE, 32'h0000_0003);
          repeat (RING_LATENCY + 6) @(posedge clk_ring);
          $display("write sent during the cell reset answered %s",
                   answer_valid[tag] ? status_name(answer_state[tag]) : "nothing");
          if (!answer_valid[tag] || (answer_state[tag] != STATUS_ERROR && answer_state[tag] != STATUS_BUSY)) begin
            fail($sformatf("write sent during the cell reset answered %s, expected ERROR",
                           answer_valid[tag] ? status_name(answer_state[tag]) : "nothing"));
          end
        end
      join
    end
    first = first_cell_entry();
    input_abort = 1'b0;
    start_case_counts();
    if (first > 0) cell_queue.push_back(stim[first]);
    first_ring_cycle();
    ring_access_locked(OP_READ, REG_MODE, 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0000_000F) begin
      fail($sformatf("first read after the cell reset: MODE %08h answered %s, expected 0000000F OK",
                     value, status_name(status)));
    end
    ring_access_locked(OP_READ, map_address(map_entries - 1, 0), 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0) begin
      fail($sformatf("after the cell reset MAP_START[%0d] reads %08h (%s), expected 0",
                     map_entries - 1, value, status_name(status)));
    end
    ring_access_locked(OP_READ, REG_STATUS, 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0) begin
      fail($sformatf("after the cell reset STATUS reads %08h (%s), expected 0", value, status_name(status)));
    end
    bfm_unlock();
  endtask

  // Ring reset with traffic running; words sent during it must vanish
  task automatic ring_reset_in_traffic();
    logic [1:0] status;
    logic [31:0] value;
    logic [15:0] probe;
    longint in_before;
    longint out_before;
    probe = map_address(map_entries - 1, 0);
    bfm_lock();
    ring_access_locked(OP_READ, probe, 32'h0, status, probe_old);
    if (status != STATUS_OK) fail($sformatf("probe read answered %s", status_name(status)));
    #(real'(random_range(1, 999)) * RING_PERIOD / 1000.0);
    in_before = in_count;
    out_before = out_count;
    fork
      assert_resets(1'b0, 1'b1, 0.0);
      begin
        #(RING_PERIOD);
        push_raw_frame(RING_NODE, OP_WRITE, 2'b00, probe, ~probe_old);
        push_raw_frame(4'h7, OP_READ, 2'b00, REG_ID, 32'h1111_2222);
        push_raw_frame(RING_NODE, OP_READ, 2'b00, REG_ID, 32'h3333_4444);
      end
    join
    $display("during the ring reset: %0d input cells and %0d pipe cells moved", in_count - in_before,
             out_count - out_before);
    first_ring_cycle();
    ring_access_locked(OP_READ, probe, 32'h0, status, value);
    if (status != STATUS_OK || value !== probe_old) begin
      fail($sformatf("first read after the ring reset: MAP_START[%0d] %08h answered %s, expected %08h OK",
                     map_entries - 1, value, status_name(status), probe_old));
    end
    ring_access_locked(OP_WRITE, probe, ~probe_old, status, value);
    if (status != STATUS_OK && status != STATUS_ERROR) begin
      fail($sformatf("write after the ring reset answered %s", status_name(status)));
    end
    if (status == STATUS_OK) begin
      ring_access_locked(OP_READ, probe, 32'h0, status, value);
      if (value !== (~probe_old & MASK_MAP_FIELD)) begin
        fail($sformatf("MAP_START[%0d] reads %08h after writing %08h", map_entries - 1, value, ~probe_old));
      end
      ring_access_locked(OP_WRITE, probe, probe_old, status, value);
    end
    bfm_unlock();
  endtask

  // Cell reset with no traffic, to start the next case from the reset state
  task automatic cell_reset_quiet();
    bfm_lock();
    assert_resets(1'b1, 1'b0, 0.0);
    input_abort = 1'b0;
    case_abort = 1'b0;
    first_ring_cycle();
    bfm_unlock();
  endtask

  function automatic longint threshold_of(longint cells);
    return cells * longint'(random_range(20, 60)) / 100;
  endfunction

  task automatic wait_input_count(input longint count);
    while (in_count < count) @(posedge clk_cell);
  endtask

  // Case aborted by a cell reset, then run again from its start
  task automatic case_through_cell_reset(input string name, input bit ring_too, input bit random_traffic);
    longint threshold;
    threshold = threshold_of(cell_entries());
    if (random_traffic) begin
      gap_percent = 30;
      set_sinks(1);
    end
    start_case_counts();
    case_abort = 1'b0;
    fork
      run_stimulus();
      begin
        wait_input_count(threshold);
        cell_reset_in_traffic(ring_too, ring_too ? real'(random_range(-50000, 50000)) / 1000.0 : 0.0);
      end
    join
    gap_percent = 0;
    set_sinks(0);
    case_abort = 1'b0;
    preoffered = first_cell_entry();
    run_stimulus();
    preoffered = -1;
    finish_case(name);
  endtask

  task automatic case_through_ring_reset(input string name, input bit random_traffic);
    longint threshold;
    threshold = threshold_of(cell_entries());
    if (random_traffic) begin
      gap_percent = 30;
      set_sinks(1);
    end
    start_case_counts();
    fork
      run_stimulus();
      begin
        wait_input_count(threshold);
        ring_reset_in_traffic();
      end
    join
    finish_case(name);
    gap_percent = 0;
    set_sinks(0);
  endtask

  // Reset during a ring-to-cell write, asserted offset clk_cell cycles after the header is driven
  logic [31:0] sweep_value = 32'h005A_5A5A;
  int sweep_answers [4];
  int sweep_landed = 0;

  task automatic sweep(input bit cell_side, input bit ring_side, input int step);
    for (int k = 0; k < 4; k++) sweep_answers[k] = 0;
    sweep_landed = 0;
    for (int offset = -1; offset <= 34; offset += step) sweep_point(cell_side, ring_side, offset);
    $display("sweep answers: %0d OK, %0d ERROR, %0d BUSY, %0d lost; %0d writes landed", sweep_answers[STATUS_OK],
             sweep_answers[STATUS_ERROR], sweep_answers[STATUS_BUSY], sweep_answers[STATUS_NONE], sweep_landed);
  endtask

  task automatic sweep_point(input bit cell_side, input bit ring_side, input int offset);
    logic [1:0] status;
    logic [1:0] write_status;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] target;
    real delay;
    target = map_address(1, 0);
    bfm_lock();
    old_value = sweep_value;
    new_value = ~sweep_value & MASK_MAP_FIELD;
    ring_access_locked(OP_WRITE, target, old_value, status, value);
    if (status != STATUS_OK) fail($sformatf("sweep %0d: setup write answered %s", offset, status_name(status)));
    if (cell_side) old_value = 32'h0;
    @(posedge clk_ring);
    delay = RING_DRIVE + real'(offset) * cell_period + 0.37 * cell_period;
    if (delay < 0.0) delay = 0.0;
    fork
      begin
        #(delay);
        assert_resets(cell_side, ring_side, 0.0);
      end
      ring_access_locked(OP_WRITE, target, new_value, write_status, value);
    join
    input_abort = 1'b0;
    case_abort = 1'b0;
    first_ring_cycle();
    ring_access_locked(OP_READ, target, 32'h0, status, value);
    if (status != STATUS_OK) begin
      fail($sformatf("sweep offset %0d: first read after the reset answered %s", offset, status_name(status)));
    end else if (cell_side && value !== 32'h0) begin
      fail($sformatf("sweep offset %0d: after the cell reset the register holds %08h, expected 0 (write answered %s)",
                     offset, value, status_name(write_status)));
    end else if (!cell_side && value !== old_value && value !== new_value) begin
      fail($sformatf("sweep offset %0d: register holds %08h, neither old %08h nor new %08h",
                     offset, value, old_value, new_value));
    end else if (!cell_side && write_status == STATUS_OK && value !== new_value) begin
      fail($sformatf("sweep offset %0d: write answered OK but the register holds the old %08h", offset, value));
    end else if (!cell_side && (write_status == STATUS_ERROR || write_status == STATUS_BUSY) && value !== old_value) begin
      fail($sformatf("sweep offset %0d: write answered %s but the register holds the new %08h",
                     offset, status_name(write_status), value));
    end
    sweep_answers[write_status]++;
    if (value === new_value) sweep_landed++;
    if (cell_side && !ring_side && offset < 0 && write_status != STATUS_ERROR) begin
      fail($sformatf("sweep offset %0d: write sent during the cell reset answered %s",
                     offset, status_name(write_status)));
    end
    if (cell_side && !ring_side && write_status == STATUS_NONE) begin
      fail($sformatf("sweep offset %0d: write lost by the cell reset alone", offset));
    end
    cell_wait(100);
    ring_access_locked(OP_READ, target, 32'h0, status, later);
    if (status != STATUS_OK || later !== value) begin
      fail($sformatf("sweep offset %0d: register changed from %08h to %08h after the reset (%s)",
                     offset, value, later, status_name(status)));
    end
    sweep_value = value == 32'h0 ? 32'h005A_5A5A : value;
    bfm_unlock();
  endtask

  task automatic test_reset_cell(input string name);
    load_case(name);
    case_through_cell_reset(name, 1'b0, 1'b0);
  endtask

  task automatic test_reset_ring(input string name);
    load_case(name);
    case_through_ring_reset(name, 1'b0);
  endtask

  task automatic test_reset_both(input string name);
    load_case(name);
    $display("cell reset alone after random traffic");
    case_through_cell_reset(name, 1'b0, 1'b1);
    $display("ring reset alone in random traffic");
    cell_reset_quiet();
    case_through_ring_reset(name, 1'b1);
    $display("both resets together after random traffic");
    cell_reset_quiet();
    case_through_cell_reset(name, 1'b1, 1'b1);
    $display("cell reset swept across a register write");
    sweep(1'b1, 1'b0, 1);
    $display("ring reset swept across a register write");
    sweep(1'b0, 1'b1, 1);
    $display("both resets swept across a register write");
    sweep(1'b1, 1'b1, 3);
  endtask

  task automatic test_random(input string name);
    load_case(name);
    gap_percent = 30;
    ready_percent = random_range(30, 90);
    set_sinks(3);
    $display("random gaps in 30%% of cells, sinks ready %0d%% of cycles outside pauses", ready_percent);
    run_case(name);
    $display("sink pauses %0d %0d %0d %0d", pauses[0], pauses[1], pauses[2], pauses[3]);
  endtask

  // Register test traffic: each symbol carries one value, so the output is known without the permutation
  localparam int TRAFFIC_CELLS = 4100;

  task automatic send_symbol(input int cells, input logic [31:0] value, input bit subframe);
    for (int i = 0; i < cells; i++) begin
      cell_queue.push_back({4'd0, 8'd0, 10'd0, subframe && i == 0, i == 0, 6'd0, 2'd0, value});
      while (cell_queue.size() > 4) @(posedge clk_cell);
    end
    wait_input_done();
  endtask

  int built [4];

  // Entries 0 and 1 share pipe 0 on cells 2 and 3, entry 2 gives pipe 1 cells 1, 2, 4, 5
  task automatic expect_subframe_head(input logic [31:0] value);
    set_expected(0, built[0]++, {1'b0, 1'b0, value});
    set_expected(0, built[0]++, {1'b0, 1'b0, value});
    set_expected(0, built[0]++, {1'b0, 1'b0, value});
    set_expected(0, built[0]++, {1'b1, 1'b0, value});
    set_expected(0, built[0]++, {1'b0, 1'b1, value});
    set_expected(0, built[0]++, {1'b1, 1'b1, value});
    set_expected(1, built[1]++, {1'b0, 1'b1, value});
    set_expected(1, built[1]++, {1'b0, 1'b1, value});
    set_expected(1, built[1]++, {1'b0, 1'b1, value});
    set_expected(1, built[1]++, {1'b1, 1'b1, value});
    set_expected(3, built[3]++, {1'b0, 1'b0, value});
    set_expected(3, built[3]++, {1'b1, 1'b0, value});
    for (int k = 0; k < 4; k++) expected_count[k] = built[k];
  endtask

  task automatic wait_expected();
    while (received[0] < expected_count[0] || received[1] < expected_count[1] ||
           received[2] < expected_count[2] || received[3] < expected_count[3]) begin
      @(posedge clk_cell);
    end
    cell_wait(2000);
  endtask

  function automatic logic [31:0] pattern(logic [15:0] address, logic [31:0] mask);
    return ({address, ~address} ^ 32'h9E37_79B9) & mask;
  endfunction

  function automatic logic [31:0] map_mask(int field);
    return field == 3 ? MASK_MAP_CONTROL : MASK_MAP_FIELD;
  endfunction

  task automatic test_registers();
    logic [1:0] status;
    logic [31:0] value;
    logic [15:0] address;
    logic [15:0] unknown [10];
    logic [15:0] writable [5];
    logic [31:0] writable_mask [5];

    // Reset values
    ring_read_check(REG_ID, 32'hFD10_0000 + 32'(map_entries));
    ring_read_check(REG_MODE, 32'h0000_000F);
    ring_read_check(REG_COMMAND, 32'h0);
    ring_read_check(REG_STATUS, 32'h0);
    ring_read_check(REG_PROFILE_SYMBOLS, 32'h0);
    ring_read_check(REG_PROFILE_CELLS, 32'h0);
    ring_read_check(REG_PROFILE_FIRST_CELLS, 32'h0);
    ring_read_check(REG_PROFILE_LAST_CELLS, 32'h0);
    for (int e = 0; e < map_entries; e++) begin
      for (int f = 0; f < 4; f++) ring_read_check(map_address(e, f), 32'h0);
    end

    // Field widths
    writable = '{REG_MODE, REG_PROFILE_SYMBOLS, REG_PROFILE_CELLS, REG_PROFILE_FIRST_CELLS,
                 REG_PROFILE_LAST_CELLS};
    writable_mask = '{MASK_MODE, MASK_SYMBOLS, MASK_CELLS, MASK_CELLS, MASK_CELLS};
    for (int r = 0; r < 5; r++) begin
      ring_write(writable[r], 32'hFFFF_FFFF, STATUS_OK);
      ring_read_check(writable[r], writable_mask[r]);
      ring_write(writable[r], pattern(writable[r], 32'hFFFF_FFFF), STATUS_OK);
      ring_read_check(writable[r], pattern(writable[r], writable_mask[r]));
    end
    ring_write(map_address(0, 0), 32'hFFFF_FFFF, STATUS_OK);
    ring_read_check(map_address(0, 0), MASK_MAP_FIELD);
    ring_write(map_address(0, 3), 32'hFFFF_FFFF, STATUS_OK);
    ring_read_check(map_address(0, 3), MASK_MAP_CONTROL);

    // Every map register holds its own value
    for (int e = 0; e < map_entries; e++) begin
      for (int f = 0; f < 4; f++) begin
        address = map_address(e, f);
        ring_write(address, pattern(address, 32'hFFFF_FFFF) & 32'h7FFF_FFFF, STATUS_OK);
      end
    end
    for (int e = 0; e < map_entries; e++) begin
      for (int f = 0; f < 4; f++) begin
        address = map_address(e, f);
        ring_read_check(address, pattern(address, map_mask(f)) & 32'h7FFF_FFFF);
      end
    end

    // Unknown addresses and read-only writes
    unknown = '{16'h0004, 16'h000F, 16'h0014, 16'h0020, 16'h00FF, 16'h0000, 16'h0000, 16'h1000,
                16'h8003, 16'hFFFF};
    unknown[5] = map_address(map_entries, 0);
    unknown[6] = map_address(map_entries, 3);
    for (int u = 0; u < 10; u++) begin
      ring_read_error(unknown[u]);
      ring_write(unknown[u], 32'h1234_5678, STATUS_ERROR);
    end
    ring_write(REG_ID, 32'h0000_0000, STATUS_ERROR);
    ring_read_check(REG_ID, 32'hFD10_0000 + 32'(map_entries));
    ring_read_check(map_address(0, 0), pattern(map_address(0, 0), MASK_MAP_FIELD) & 32'h7FFF_FFFF);
    ring_read_check(map_address(map_entries - 1, 3),
                    pattern(map_address(map_entries - 1, 3), MASK_MAP_CONTROL) & 32'h7FFF_FFFF);
    ring_write(REG_COMMAND, 32'h0000_0002, STATUS_OK);
    ring_read_check(REG_COMMAND, 32'h0);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, STATUS_OK);
    ring_read_check(REG_STATUS, 32'h0);

    // Frames that are not answered leave unchanged, and change nothing
    bfm_lock();
    ring_access_locked(OP_WRITE, REG_MODE, 32'h0000_0005, status, value);
    for (int node = 0; node < 16; node++) begin
      if (node != RING_NODE) push_raw_frame(4'(node), OP_WRITE, 2'b00, REG_MODE, 32'h0000_000A);
    end
    push_raw_frame(RING_NODE, 2'd0, 2'b00, REG_MODE, 32'h0000_000A);
    push_raw_frame(RING_NODE, 2'd3, 2'b00, REG_MODE, 32'h0000_000A);
    push_raw_frame(RING_NODE, OP_WRITE, STATUS_OK, REG_MODE, 32'h0000_000A);
    push_raw_frame(RING_NODE, OP_WRITE, STATUS_ERROR, REG_MODE, 32'h0000_000A);
    push_raw_frame(RING_NODE, OP_READ, STATUS_BUSY, REG_ID, 32'h0000_000A);
    ring_queue.push_back({2'b11, header_word(RING_NODE, OP_WRITE, 2'b00, 8'hF0, REG_MODE)});
    ring_queue.push_back({2'b00, 32'h0000_000A});
    ring_queue.push_back({2'b10, 32'h0000_000A});
    ring_queue.push_back({2'b10, 32'h0000_000A});
    ring_queue.push_back({2'b11, header_word(RING_NODE, OP_WRITE, 2'b00, 8'hF1, REG_MODE)});
    ring_queue.push_back({2'b11, header_word(4'h2, OP_READ, 2'b00, 8'hF2, REG_MODE)});
    ring_queue.push_back({2'b10, 32'h0000_000A});
    while (ring_queue.size() > 0) @(posedge clk_ring);
    repeat (RING_LATENCY + 4) @(posedge clk_ring);
    ring_access_locked(OP_READ, REG_MODE, 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0000_0005) begin
      fail($sformatf("MODE reads %08h (%s) after frames that must not land, expected 00000005",
                     value, status_name(status)));
    end

    // Two frames back to back: the second is done or BUSY
    ring_queue.push_back({2'b11, header_word(RING_NODE, OP_WRITE, 2'b00, 8'h70, map_address(2, 0))});
    ring_queue.push_back({2'b10, 32'h0000_0111});
    ring_queue.push_back({2'b11, header_word(RING_NODE, OP_WRITE, 2'b00, 8'h71, map_address(3, 0))});
    ring_queue.push_back({2'b10, 32'h0000_0222});
    answer_valid[8'h70] = 1'b0;
    answer_valid[8'h71] = 1'b0;
    repeat (RING_LATENCY + 10) @(posedge clk_ring);
    if (!answer_valid[8'h70] || answer_state[8'h70] != STATUS_OK) begin
      fail($sformatf("first of two back-to-back writes answered %s", status_name(answer_state[8'h70])));
    end
    if (!answer_valid[8'h71] || answer_state[8'h71] == STATUS_ERROR) begin
      fail($sformatf("second of two back-to-back writes answered %s", status_name(answer_state[8'h71])));
    end
    bfm_unlock();
    ring_read_check(map_address(2, 0), 32'h0000_0111);
    ring_read_check(map_address(3, 0), answer_state[8'h71] == STATUS_OK ? 32'h0000_0222 :
                    pattern(map_address(3, 0), MASK_MAP_FIELD) & 32'h7FFF_FFFF);

    // Map for traffic: conflict on pipe 0, shared cells on pipe 1, spacing on pipe 3, pipe 2 disabled
    for (int e = 0; e < map_entries; e++) ring_write(map_address(e, 3), 32'h0, STATUS_OK);
    ring_write(map_address(0, 0), 0, STATUS_OK);
    ring_write(map_address(0, 1), 4, STATUS_OK);
    ring_write(map_address(0, 2), 4, STATUS_OK);
    ring_write(map_address(0, 3), 32'h8000_0001, STATUS_OK);
    ring_write(map_address(1, 0), 2, STATUS_OK);
    ring_write(map_address(1, 1), 4, STATUS_OK);
    ring_write(map_address(1, 2), 8, STATUS_OK);
    ring_write(map_address(1, 3), 32'hC000_0001, STATUS_OK);
    ring_write(map_address(2, 0), 1, STATUS_OK);
    ring_write(map_address(2, 1), 2, STATUS_OK);
    ring_write(map_address(2, 2), 3, STATUS_OK);
    ring_write(map_address(2, 3), 32'hD000_0002, STATUS_OK);
    ring_write(map_address(3, 0), 0, STATUS_OK);
    ring_write(map_address(3, 1), 10, STATUS_OK);
    ring_write(map_address(3, 2), 10, STATUS_OK);
    ring_write(map_address(3, 3), 32'hA000_0001, STATUS_OK);
    ring_write(map_address(4, 0), 0, STATUS_OK);
    ring_write(map_address(4, 1), 10, STATUS_OK);
    ring_write(map_address(4, 2), 10, STATUS_OK);
    ring_write(map_address(4, 3), 32'h3000_0001, STATUS_OK);
    ring_write(map_address(5, 0), 3, STATUS_OK);
    ring_write(map_address(5, 1), 1, STATUS_OK);
    ring_write(map_address(5, 2), 2, STATUS_OK);
    ring_write(map_address(5, 3), 32'hB000_0002, STATUS_OK);
    ring_write(REG_MODE, 32'h0000_000B, STATUS_OK);
    ring_write(REG_PROFILE_SYMBOLS, 2, STATUS_OK);
    ring_write(REG_PROFILE_CELLS, TRAFFIC_CELLS, STATUS_OK);
    ring_write(REG_PROFILE_FIRST_CELLS, TRAFFIC_CELLS, STATUS_OK);
    ring_write(REG_PROFILE_LAST_CELLS, TRAFFIC_CELLS, STATUS_OK);
    for (int k = 0; k < 4; k++) begin
      built[k] = 0;
      expected_count[k] = 0;
    end
    start_case_counts();

    // Commit and the refusals while it is pending
    ring_write(REG_COMMAND, 32'h0000_0001, STATUS_OK);
    ring_read_check(REG_STATUS, STATUS_COMMIT_PENDING);
    ring_write(REG_PROFILE_CELLS, 100, STATUS_ERROR);
    ring_write(map_address(0, 0), 7, STATUS_ERROR);
    ring_write(map_address(map_entries - 1, 3), 32'h8000_0001, STATUS_ERROR);
    ring_write(REG_COMMAND, 32'h0000_0001, STATUS_ERROR);
    ring_read_check(REG_PROFILE_CELLS, TRAFFIC_CELLS);
    ring_read_check(map_address(0, 0), 0);
    ring_read_check(map_address(map_entries - 1, 3), 0);
    ring_write(REG_COMMAND, 32'h0000_0002, STATUS_OK);
    ring_write(REG_MODE, 32'h0000_000B, STATUS_OK);
    ring_read_check(REG_STATUS, STATUS_COMMIT_PENDING);

    // The input is ready without waiting for in_valid
    idle_ready_mark = ready_while_idle;
    cell_wait(20);
    if (ready_while_idle == idle_ready_mark) begin
      fail("in_ready stayed low for 20 cycles with a profile committed and no cell offered");
    end

    // A cell before the first subframe start is dropped
    send_symbol(1, 32'h0BAD_0BAD, 1'b0);
    ring_read_check(REG_STATUS, STATUS_COMMIT_PENDING | STATUS_NO_SUBFRAME);
    ring_write(REG_STATUS, STATUS_NO_SUBFRAME | STATUS_COMMIT_PENDING, STATUS_OK);
    ring_read_check(REG_STATUS, STATUS_COMMIT_PENDING);

    // Subframe 0 ends on a short symbol, which is only known at the next symbol start
    expect_subframe_head(32'h1000_0010);
    send_symbol(TRAFFIC_CELLS, 32'h1000_0010, 1'b1);
    send_symbol(TRAFFIC_CELLS - 100, 32'h1000_0011, 1'b0);
    wait_expected();
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE | STATUS_MAP_CONFLICT);
    ring_write(REG_COMMAND, 32'h0000_0002, STATUS_OK);
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE);

    // Subframe 1 has a long symbol and one symbol too many
    expect_subframe_head(32'h1000_0020);
    send_symbol(TRAFFIC_CELLS + 100, 32'h1000_0020, 1'b1);
    send_symbol(TRAFFIC_CELLS, 32'h1000_0021, 1'b0);
    send_symbol(TRAFFIC_CELLS, 32'h1000_0022, 1'b0);
    wait_expected();

    // Subframe 2 is one symbol under a profile whose count is above the 8K capacity
    ring_write(REG_PROFILE_SYMBOLS, 1, STATUS_OK);
    ring_write(REG_PROFILE_FIRST_CELLS, 32'h0000_9000, STATUS_OK);
    ring_write(REG_COMMAND, 32'h0000_0001, STATUS_OK);
    expect_subframe_head(32'h1000_0030);
    send_symbol(8192, 32'h1000_0030, 1'b1);
    wait_expected();
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE | STATUS_MAP_CONFLICT | STATUS_SHORT_SYMBOL |
                    STATUS_LONG_SYMBOL | STATUS_SYMBOL_COUNT | STATUS_PROFILE_ERROR);

    // W1C, bits above 7 ignored, CLEAR_STATUS
    ring_write(REG_STATUS, STATUS_LONG_SYMBOL | STATUS_SYMBOL_COUNT | STATUS_PROFILE_ACTIVE, STATUS_OK);
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE | STATUS_MAP_CONFLICT | STATUS_SHORT_SYMBOL |
                    STATUS_PROFILE_ERROR);
    ring_write(REG_COMMAND, 32'h0000_0002, STATUS_OK);
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE);
    ring_read_check(REG_MODE, 32'h0000_000B);
    $display("registers: pipe cells %0d %0d %0d %0d", received[0], received[1], received[2], received[3]);

    // With test_mode the reset synchronizers are bypassed, so the ring forwards from the first edge after release
    test_mode = 1'b1;
    repeat (4) @(posedge clk_ring);
    bfm_lock();
    assert_resets(1'b0, 1'b1, 0.0);
    push_raw_frame(4'h9, OP_READ, 2'b00, REG_MODE, 32'h5555_AAAA);
    repeat (2) @(posedge clk_ring);
    ring_access_locked(OP_READ, REG_MODE, 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0000_000B) begin
      fail($sformatf("test_mode: read after the ring reset gave %08h (%s), expected 0000000B OK",
                     value, status_name(status)));
    end
    assert_resets(1'b1, 1'b0, 0.0);
    input_abort = 1'b0;
    case_abort = 1'b0;
    first_ring_cycle();
    ring_access_locked(OP_READ, REG_MODE, 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0000_000F) begin
      fail($sformatf("test_mode: read after the cell reset gave %08h (%s), expected 0000000F OK",
                     value, status_name(status)));
    end
    bfm_unlock();
    repeat (RING_LATENCY + 4) @(posedge clk_ring);
    test_mode = 1'b0;
    repeat (4) @(posedge clk_ring);
  endtask

  // One-cell symbols
  localparam int TINY_TRIALS = 17;
  localparam int TINY_HELD = 32;

  task automatic push_tiny(input int idle, input bit subframe, input bit last, input logic [31:0] value);
    set_expected(0, built[0]++, {last, 1'b1, value});
    expected_count[0] = built[0];
    if (idle > 0) cell_queue.push_back({4'd4, 28'd0, 32'(idle)});
    cell_queue.push_back({4'd0, 8'd0, 10'd0, subframe, 1'b1, 6'd0, 2'd0, value});
    while (cell_queue.size() > 4) @(posedge clk_cell);
  endtask

  task automatic wait_tiny_output();
    wait_input_done();
    while (received[0] < built[0]) @(posedge clk_cell);
  endtask

  task automatic program_tiny(input int symbols, input int size);
    for (int e = 1; e < map_entries; e++) ring_write(map_address(e, 3), 32'h0, STATUS_OK);
    ring_write(map_address(0, 0), 0, STATUS_OK);
    ring_write(map_address(0, 1), 32'(size), STATUS_OK);
    ring_write(map_address(0, 2), 0, STATUS_OK);
    ring_write(map_address(0, 3), 32'hC000_0001, STATUS_OK);
    ring_write(REG_PROFILE_SYMBOLS, 32'(symbols), STATUS_OK);
    ring_write(REG_PROFILE_CELLS, 1, STATUS_OK);
    ring_write(REG_PROFILE_FIRST_CELLS, 1, STATUS_OK);
    ring_write(REG_PROFILE_LAST_CELLS, 1, STATUS_OK);
    ring_write(REG_COMMAND, 32'h0000_0001, STATUS_OK);
    for (int k = 0; k < 4; k++) begin
      built[k] = 0;
      expected_count[k] = 0;
    end
    start_case_counts();
  endtask

  // In a subframe of one one-cell pair, the odd cell is read soon after its write, as the
  // last read of the only stored symbol. The first trial measures the odd cell's time from
  // the input to pipe 0, and the later trials offer the next subframe's first cell 6 to 21
  // cycles less than that after the odd cell, so that some of them place it in the cycle
  // of that read.
  task automatic test_tiny_pairs();
    longint odd_in;
    longint delay;
    longint idle;
    program_tiny(2, 2);
    push_tiny(0, 1'b1, 1'b0, 32'h7200_0000);
    delay = 0;
    for (int t = 0; t < TINY_TRIALS; t++) begin
      wait_tiny_output();
      push_tiny(0, 1'b0, 1'b1, 32'h7200_0001 + 32'(2 * t));
      wait_input_done();
      odd_in = in_last;
      idle = 0;
      if (t == 0) begin
        wait_tiny_output();
        delay = pipe_last[0] - odd_in;
      end else begin
        idle = odd_in + delay - longint'(5 + t) - cell_cycle;
      end
      push_tiny(int'(idle), 1'b1, 1'b0, 32'h7200_0002 + 32'(2 * t));
    end
    wait_expected();
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE);
    $display("one-cell pairs: odd cell at pipe 0 %0d cycles after the input, pipe cells %0d", delay, received[0]);
  endtask

  // With pipe 0 stopped, one-cell symbols fill the descriptor queue long before the
  // memory, and the input must stop
  task automatic test_tiny_held();
    int quiet;
    program_tiny(TINY_HELD, TINY_HELD);
    #(CELL_DRIVE);
    sink_mode[0] = 2;
    fork
      for (int s = 0; s < TINY_HELD; s++) push_tiny(0, s == 0, s == TINY_HELD - 1, 32'h7300_0000 + 32'(s));
      begin
        // An odd write waits up to 4,096 cycles for its address in the stream
        quiet = 0;
        while (quiet < 6000) begin
          @(posedge clk_cell);
          if (in_transfer_now) quiet = 0;
          else quiet++;
        end
        $display("one-cell symbols: %0d of %0d input cells taken with pipe 0 stopped", in_count, TINY_HELD);
        if (in_count >= longint'(TINY_HELD)) fail("the input never stopped while pipe 0 was stopped");
        #(CELL_DRIVE);
        sink_mode[0] = 0;
      end
    join
    wait_expected();
    ring_read_check(REG_STATUS, STATUS_PROFILE_ACTIVE);
  endtask

  // Cases built in the testbench, with the deinterleaved order computed here
  localparam int FFT_8K = 0;
  localparam int FFT_32K = 2;
  localparam int FULL_32K_CELLS = 32768;
  localparam int FULL_32K_ODD_CELLS = 17228;
  localparam longint FULL_32K_DRAIN_LIMIT = 33500;
  localparam int PAIR_32K_EVEN_CELLS = 17228;
  localparam int PAIR_32K_ODD_CELLS = 32767;
  localparam int PAIR_8K_EVEN_CELLS = 4096;
  localparam int PAIR_8K_ODD_CELLS = 8192;
  localparam int DISABLE_CELLS = 6000;
  localparam int DISABLE_STOP_AT = 200;
  localparam int PIPE_CREDITS = 9;
  localparam longint DISABLE_RESUME_LIMIT = 24;
  localparam int ENABLE_RESUME_LIMIT = 10;
  localparam longint STUCK_CYCLES = 20000;

  int candidates [32768];
  int odd_source [32768];
  int output_index [logic [31:0]];
  int output_total = 0;

  // Longest stretch of in_ready low under a held in_valid
  longint ready_low_run = 0;
  longint ready_low_longest = 0;

  always @(posedge clk_cell) begin
    if (in_valid && !in_ready && rst_cell_n) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end
  end

  function automatic int fft_capacity(int fft);
    return 8192 << fft;
  endfunction

  function automatic int first_pair_offset(int fft);
    return fft_capacity(fft) - 1;
  endfunction

  // Candidate stream of one pair, as the specification's permutation section gives it
  task automatic fill_candidates(input int fft, input int offset);
    int width;
    int taps;
    int state;
    int permuted;
    int bit_order [14];
    width = 12 + fft;
    case (fft)
      0: begin
        taps = 'h53;
        bit_order = '{7, 1, 4, 2, 9, 6, 8, 10, 0, 3, 11, 5, 0, 0};
      end
      1: begin
        taps = 'hA33;
        bit_order = '{9, 7, 6, 10, 12, 5, 1, 11, 0, 2, 3, 4, 8, 0};
      end
      default: begin
        taps = 'h1007;
        bit_order = '{7, 13, 3, 4, 9, 2, 12, 11, 1, 8, 10, 0, 5, 6};
      end
    endcase
    state = 0;
    for (int i = 0; i < fft_capacity(fft); i++) begin
      if (i < 2) state = 0;
      else if (i == 2) state = 1;
      else state = (state >> 1) | (int'(^(state & taps)) << (width - 1));
      permuted = 0;
      for (int n = 0; n < width; n++) permuted |= ((state >> n) & 1) << bit_order[n];
      candidates[i] = (((i & 1) << width) | permuted) ^ offset;
    end
  endtask

  // First candidates before the offset, from the specification's table of generator constants
  task automatic check_candidate_table();
    int table_row [3][8];
    table_row = '{'{0, 4096, 128, 4128, 2048, 4104, 1, 5120},
                  '{0, 8192, 512, 8448, 16, 8456, 20, 8201},
                  '{0, 16384, 128, 16448, 32, 16449, 1056, 16705}};
    for (int fft = 0; fft < 3; fft++) begin
      fill_candidates(fft, 0);
      for (int i = 0; i < 8; i++) begin
        if (candidates[i] != table_row[fft][i]) begin
          fail($sformatf("testbench generator at FFT code %0d: candidate %0d is %0d, the table gives %0d", fft, i,
                         candidates[i], table_row[fft][i]));
        end
      end
    end
  endtask

  function automatic logic [31:0] cell_value(logic [15:0] tag, int index);
    return {tag, 16'(index)};
  endfunction

  task automatic expect_output(input logic [31:0] value);
    output_index[value] = output_total;
    output_total++;
    set_expected(0, built[0]++, {2'b00, value});
    expected_count[0] = built[0];
  endtask

  // A pair on pipe 0 in output order; a lone symbol has no odd cells
  task automatic expect_pair(input int fft, input int offset, input int even_cells, input int odd_cells,
                             input logic [15:0] even_tag, input logic [15:0] odd_tag);
    int legal;
    fill_candidates(fft, offset);
    for (int i = 0; i < fft_capacity(fft); i++) begin
      if (candidates[i] < even_cells) expect_output(cell_value(even_tag, candidates[i]));
    end
    legal = 0;
    for (int i = 0; i < fft_capacity(fft); i++) begin
      if (candidates[i] < odd_cells) begin
        odd_source[candidates[i]] = legal;
        legal++;
      end
    end
    for (int q = 0; q < odd_cells; q++) expect_output(cell_value(odd_tag, odd_source[q]));
  endtask

  task automatic start_built_case();
    for (int k = 0; k < 4; k++) begin
      built[k] = 0;
      expected_count[k] = 0;
    end
    output_index.delete();
    output_total = 0;
    start_case_counts();
    ready_low_longest = 0;
    check_candidate_table();
  endtask

  task automatic program_every_cell(input int entry, input int pipe);
    ring_write(map_address(entry, 0), 32'h0, STATUS_OK);
    ring_write(map_address(entry, 1), 32'h00FF_FFFF, STATUS_OK);
    ring_write(map_address(entry, 2), 32'h00FF_FFFF, STATUS_OK);
    ring_write(map_address(entry, 3), 32'h8000_0001 | (32'(pipe) << 28), STATUS_OK);
  endtask

  task automatic program_profile(input int symbols, input int first, input int cells, input int last);
    ring_write(REG_PROFILE_SYMBOLS, 32'(symbols), STATUS_OK);
    ring_write(REG_PROFILE_FIRST_CELLS, 32'(first), STATUS_OK);
    ring_write(REG_PROFILE_CELLS, 32'(cells), STATUS_OK);
    ring_write(REG_PROFILE_LAST_CELLS, 32'(last), STATUS_OK);
    ring_write(REG_COMMAND, 32'h0000_0001, STATUS_OK);
  endtask

  // Offer one symbol with in_valid held; a limit above 0 gives up once the input has taken nothing for that long
  task automatic push_symbol(input int cells, input int fft, input bit subframe, input logic [15:0] tag,
                             input longint limit);
    longint mark;
    mark = cell_cycle;
    for (int i = 0; i < cells && !input_abort; i++) begin
      cell_queue.push_back({4'd0, 8'd0, 10'd0, subframe && i == 0, i == 0, 6'd0, 2'(fft), cell_value(tag, i)});
      while (cell_queue.size() > 4 && !input_abort) begin
        @(posedge clk_cell);
        if (in_last > mark) mark = in_last;
        if (limit > 0 && cell_cycle - mark > limit) begin
          fail($sformatf("input took no cell for %0d cycles, at cell %0d of symbol %04h (%0d input cells in all)",
                         limit, i, tag, in_count));
          input_abort = 1'b1;
        end
      end
    end
  endtask

  task automatic wait_received(input int pipe, input int count, input longint limit, output bit reached);
    longint start;
    start = cell_cycle;
    while (received[pipe] < count && cell_cycle - start < limit) @(posedge clk_cell);
    reached = received[pipe] >= count;
  endtask

  task automatic check_no_extra(input string name);
    cell_wait(400);
    for (int k = 0; k < 4; k++) begin
      if (pipe_valid[k]) fail($sformatf("%s: pipe %0d offers an extra cell %09h", name, k, pipe_data[k]));
    end
  endtask

  // Test: full 32K symbols, first alone, then as the even symbol of a pair
  task automatic test_full_32k();
    bit reached;
    longint drain;
    program_every_cell(0, 0);
    program_profile(1, FULL_32K_CELLS, FULL_32K_CELLS, FULL_32K_CELLS);
    start_built_case();
    expect_pair(FFT_32K, first_pair_offset(FFT_32K), FULL_32K_CELLS, 0, 16'hF100, 16'h0);
    push_symbol(FULL_32K_CELLS, FFT_32K, 1'b1, 16'hF100, STUCK_CYCLES);
    wait_input_done();
    wait_received(0, expected_count[0], FULL_32K_DRAIN_LIMIT + 4000, reached);
    if (!reached) begin
      fail($sformatf("lone 32K symbol of %0d cells: pipe 0 delivered %0d cells in %0d cycles after the last input cell",
                     FULL_32K_CELLS, received[0], cell_cycle - in_last));
    end else begin
      drain = pipe_last[0] - in_last;
      $display("FIGURE full_32k_lone_drain_cycles %0d", drain);
      if (drain > FULL_32K_DRAIN_LIMIT) begin
        fail($sformatf("lone 32K symbol left %0d cycles after its last input cell, limit %0d", drain,
                       FULL_32K_DRAIN_LIMIT));
      end
    end
    if (stall_total > 0) fail($sformatf("lone 32K symbol: input stalled for %0d cycles", stall_total));
    check_no_extra("lone 32K symbol");

    cell_reset_quiet();
    program_every_cell(0, 0);
    program_profile(2, FULL_32K_CELLS, FULL_32K_CELLS, FULL_32K_ODD_CELLS);
    start_built_case();
    expect_pair(FFT_32K, first_pair_offset(FFT_32K), FULL_32K_CELLS, FULL_32K_ODD_CELLS, 16'hF200, 16'hF201);
    push_symbol(FULL_32K_CELLS, FFT_32K, 1'b1, 16'hF200, STUCK_CYCLES);
    push_symbol(FULL_32K_ODD_CELLS, FFT_32K, 1'b0, 16'hF201, STUCK_CYCLES);
    wait_input_done();
    if (input_abort) return;
    $display("FIGURE full_32k_pair_stall_cycles %0d", stall_total);
    if (stall_total > 0) begin
      fail($sformatf("odd symbol after a full 32K symbol: input stalled for %0d cycles", stall_total));
    end
    if (valid_low > 0) fail($sformatf("the source paused %0d cycles", valid_low));
    wait_received(0, expected_count[0], 2 * STUCK_CYCLES, reached);
    if (!reached) begin
      fail($sformatf("full 32K pair: pipe 0 delivered %0d of %0d cells", received[0], expected_count[0]));
    end
    check_no_extra("full 32K pair");
    $display("full 32K pair done: %0d input cells, %0d pipe 0 cells", in_count, received[0]);
  endtask

  // Test: a 32K pair, then an 8K pair whose odd symbol waits for the 32K odd symbol's read
  task automatic test_pair_32k_8k();
    bit committed;
    bit reached;
    longint bound;
    program_every_cell(0, 0);
    program_profile(2, PAIR_32K_EVEN_CELLS, PAIR_32K_EVEN_CELLS, PAIR_32K_ODD_CELLS);
    start_built_case();
    expect_pair(FFT_32K, first_pair_offset(FFT_32K), PAIR_32K_EVEN_CELLS, PAIR_32K_ODD_CELLS, 16'hF400, 16'hF401);
    expect_pair(FFT_8K, first_pair_offset(FFT_8K), PAIR_8K_EVEN_CELLS, PAIR_8K_ODD_CELLS, 16'hF410, 16'hF411);
    bound = longint'(PAIR_32K_ODD_CELLS + PAIR_8K_ODD_CELLS - PAIR_8K_EVEN_CELLS - 32768);
    committed = 1'b0;
    fork
      begin
        push_symbol(PAIR_32K_EVEN_CELLS, FFT_32K, 1'b1, 16'hF400, STUCK_CYCLES);
        push_symbol(PAIR_32K_ODD_CELLS, FFT_32K, 1'b0, 16'hF401, STUCK_CYCLES);
        while (!committed) @(posedge clk_cell);
        push_symbol(PAIR_8K_EVEN_CELLS, FFT_8K, 1'b1, 16'hF410, STUCK_CYCLES);
        push_symbol(PAIR_8K_ODD_CELLS, FFT_8K, 1'b0, 16'hF411, STUCK_CYCLES);
      end
      begin
        // The 32K subframe has passed its commit point once its first cell has left
        while (received[0] == 0 && !input_abort) @(posedge clk_cell);
        program_profile(2, PAIR_8K_EVEN_CELLS, PAIR_8K_ODD_CELLS, PAIR_8K_ODD_CELLS);
        committed = 1'b1;
      end
    join
    wait_input_done();
    if (input_abort) return;
    wait_received(0, expected_count[0], 2 * STUCK_CYCLES, reached);
    if (!reached) begin
      fail($sformatf("32K then 8K pair: pipe 0 delivered %0d of %0d cells", received[0], expected_count[0]));
    end
    check_no_extra("32K then 8K pair");
    $display("32K then 8K pair: longest stretch of in_ready low with in_valid high %0d cycles", ready_low_longest);
    $display("FIGURE pair_32k_8k_stall_max_cycles %0d", stall_max);
    $display("FIGURE pair_32k_8k_stall_total_cycles %0d", stall_total);
    $display("FIGURE pair_32k_8k_stall_bound_cycles %0d", bound);
    if (stall_max > bound) fail($sformatf("input stall of %0d cycles is above the bound of %0d", stall_max, bound));
    if (valid_low > 0) fail($sformatf("the source paused %0d cycles", valid_low));
  endtask

  // Pipe log by time of transfer, for cases whose pipe streams depend on when a register lands
  bit pipe_logging = 1'b0;
  logic [33:0] pipe_log [4][$];
  real pipe_log_time [4][$];
  logic [7:0] watched_tag = '0;
  bit watching = 1'b0;
  real answer_time = 0.0;

  always @(posedge clk_cell) begin
    if (pipe_logging) begin
      for (int k = 0; k < 4; k++) begin
        if (pipe_valid[k] && pipe_ready[k]) begin
          pipe_log[k].push_back(pipe_data[k]);
          pipe_log_time[k].push_back($realtime);
        end
      end
    end
  end

  always @(posedge clk_ring) begin
    if (watching && ring_out_valid && ring_out_sof && ring_out_data[23:16] == watched_tag &&
        ring_out_data[25:24] != 2'b00) begin
      answer_time = $realtime;
      watching = 1'b0;
    end
  end

  // A cell taken at edge T on an always ready pipe was issued five edges earlier
  function automatic int first_read_after(real moment);
    for (int i = 0; i < pipe_log[0].size(); i++) begin
      if (pipe_log_time[0][i] - 5.0 * cell_period > moment) return i;
    end
    return pipe_log[0].size();
  endfunction

  // The write is timed from the edge that takes its data word to the edge that takes its answered header
  task automatic write_mode_timed(input logic [31:0] mode, output real taken, output real answered);
    logic [1:0] status;
    logic [31:0] value;
    logic [7:0] tag;
    bfm_lock();
    tag = {1'b0, bfm_tag};
    header_driven[tag] = 1'b0;
    watched_tag = tag;
    watching = 1'b1;
    fork
      begin
        while (!header_driven[tag]) @(posedge clk_ring);
        @(posedge clk_ring);
        taken = $realtime;
      end
      ring_access_locked(OP_WRITE, REG_MODE, mode, status, value);
    join
    bfm_unlock();
    answered = answer_time;
    if (status != STATUS_OK) fail($sformatf("MODE = %08h answered %s, expected OK", mode, status_name(status)));
  endtask

  // Test: pipe 2 stopped until the stream and the input stop, then its PIPE_ENABLE bit cleared and set again
  task automatic test_pipe_disable();
    longint quiet;
    longint stop_start;
    longint input_mark;
    longint resume;
    int stopped_cells;
    int held;
    int read_before;
    int kept;
    int resumed_at;
    int first_after;
    int ordinal;
    real taken;
    real answered;
    bit reached;
    program_every_cell(0, 0);
    program_every_cell(1, 2);
    program_profile(2, DISABLE_CELLS, DISABLE_CELLS, DISABLE_CELLS);
    ring_write(REG_MODE, 32'h0000_000F, STATUS_OK);
    start_built_case();
    expect_pair(FFT_8K, first_pair_offset(FFT_8K), DISABLE_CELLS, DISABLE_CELLS, 16'hF300, 16'hF301);
    for (int k = 0; k < 4; k++) begin
      pipe_log[k].delete();
      pipe_log_time[k].delete();
    end
    pipe_checking = 1'b0;
    pipe_logging = 1'b1;
    fork
      begin
        push_symbol(DISABLE_CELLS, FFT_8K, 1'b1, 16'hF300, 0);
        push_symbol(DISABLE_CELLS, FFT_8K, 1'b0, 16'hF301, 0);
      end
      begin : control
        // Stop pipe 2, then wait until the input has been still for 300 cycles. The odd symbol fits in
        // free space, so the input runs to its last cell before it stops.
        while (pipe_log[0].size() < DISABLE_STOP_AT) @(posedge clk_cell);
        #(CELL_DRIVE);
        sink_mode[2] = 2;
        stopped_cells = pipe_log[2].size();
        quiet = 0;
        input_mark = in_count;
        stop_start = cell_cycle;
        while (quiet < 300 && cell_cycle - stop_start < 100000) begin
          @(posedge clk_cell);
          if (in_count != input_mark) begin
            input_mark = in_count;
            quiet = 0;
          end else begin
            quiet++;
          end
        end
        if (quiet < 300) begin
          fail("pipe 2 stopped but the input never stopped");
          input_abort = 1'b1;
          disable control;
        end
        $display("pipe 2 stopped at pipe 0 cell %0d; stream stopped at %0d, input at %0d cells", DISABLE_STOP_AT,
                 pipe_log[0].size(), in_count);

        // Clear pipe 2's bit with its sink still stopped
        read_before = pipe_log[0].size();
        write_mode_timed(32'h0000_000B, taken, answered);
        while (pipe_log[0].size() == read_before && $realtime - answered < 2000.0 * cell_period) @(posedge clk_cell);
        if (pipe_log[0].size() == read_before) begin
          fail("pipe 0 received no cell in 2,000 cycles after MODE cleared pipe 2's bit, with pipe 2 not ready");
          input_abort = 1'b1;
          disable control;
        end
        resume = longint'($floor((pipe_log_time[0][read_before] - taken) / cell_period + 0.5));
        $display("FIGURE pipe_disable_resume_cycles %0d", resume);
        $display("pipe 0 resumed %0d cycles after the MODE write's data word, %0.1f after its answer", resume,
                 (pipe_log_time[0][read_before] - answered) / cell_period);
        if (pipe_log_time[0][read_before] > answered + real'(DISABLE_RESUME_LIMIT) * cell_period) begin
          fail($sformatf("pipe 0 resumed %0.1f cycles after MODE clearing pipe 2's bit was answered, limit %0d",
                         (pipe_log_time[0][read_before] - answered) / cell_period, DISABLE_RESUME_LIMIT));
        end
        input_mark = in_count;
        cell_wait(1000);
        if (in_count == input_mark && in_count < 2 * DISABLE_CELLS) begin
          fail("the input stayed stopped after MODE cleared pipe 2's bit");
        end

        // Pipe 2 gives up only the cells that it held
        #(CELL_DRIVE);
        sink_mode[2] = 0;
        cell_wait(200);
        held = pipe_log[2].size() - stopped_cells;
        $display("pipe 2 delivered %0d held cells after its bit was cleared", held);
        if (held > PIPE_CREDITS) fail($sformatf("pipe 2 delivered %0d cells after its bit was cleared, more than %0d",
                                                held, PIPE_CREDITS));
        if (pipe_log[2].size() > first_read_after(answered)) begin
          fail($sformatf("pipe 2 delivered %0d cells, but only %0d were read before MODE clearing its bit was answered",
                         pipe_log[2].size(), first_read_after(answered)));
        end
        kept = pipe_log[2].size();
        for (int i = 0; i < kept; i++) begin
          if (pipe_log[2][i] !== expected_cell(0, i)) begin
            fail($sformatf("pipe 2 cell %0d: got %09h, expected %09h", i, pipe_log[2][i], expected_cell(0, i)));
            break;
          end
        end

        // Set the bit again in mid-stream
        if (pipe_log[0].size() >= DISABLE_CELLS - 200) begin
          fail("the even symbol was read out before pipe 2 was enabled again");
        end
        write_mode_timed(32'h0000_000F, taken, answered);
        while (pipe_log[2].size() == kept && $realtime - answered < 2000.0 * cell_period) @(posedge clk_cell);
        if (pipe_log[2].size() == kept) begin
          fail("pipe 2 received no cell in 2,000 cycles after MODE set its bit again");
          input_abort = 1'b1;
          disable control;
        end
        resumed_at = output_index.exists(pipe_log[2][kept][31:0]) ? output_index[pipe_log[2][kept][31:0]] : -1;
        first_after = first_read_after(answered);
        ordinal = resumed_at - first_after + 1;
        $display("pipe 2 resumed with output cell %0d, first read after the data word %0d, after the answer %0d",
                 resumed_at, first_read_after(taken), first_after);
        $display("FIGURE pipe_enable_resume_cells %0d", resumed_at - first_read_after(taken) + 1);
        if (resumed_at < first_read_after(taken)) begin
          fail($sformatf("pipe 2 resumed with output cell %0d, read before MODE was written", resumed_at));
        end
        if (resumed_at < kept) fail($sformatf("pipe 2 resumed with output cell %0d, which it had already", resumed_at));
        if (ordinal > ENABLE_RESUME_LIMIT) begin
          fail($sformatf("pipe 2 resumed with the %0dth cell read after MODE was answered, limit %0d", ordinal,
                         ENABLE_RESUME_LIMIT));
        end
      end
    join
    wait_input_done();
    if (!input_abort) begin
      reached = 1'b0;
      for (int t = 0; t < 60000 && !reached; t++) begin
        @(posedge clk_cell);
        reached = pipe_log[0].size() >= 2 * DISABLE_CELLS &&
                  pipe_log[2].size() >= kept + 2 * DISABLE_CELLS - resumed_at;
      end
      if (!reached) begin
        fail($sformatf("pipe cells %0d and %0d after the input ended", pipe_log[0].size(), pipe_log[2].size()));
      end
      check_no_extra("pipe enable change");
      for (int i = 0; i < pipe_log[0].size(); i++) begin
        if (i >= expected_count[0] || pipe_log[0][i] !== expected_cell(0, i)) begin
          fail($sformatf("pipe 0 cell %0d: got %09h, expected %09h", i, pipe_log[0][i], expected_cell(0, i)));
          break;
        end
      end
      for (int i = kept; i < pipe_log[2].size(); i++) begin
        if (resumed_at + i - kept >= expected_count[0] ||
            pipe_log[2][i] !== expected_cell(0, resumed_at + i - kept)) begin
          fail($sformatf("pipe 2 cell %0d: got %09h, expected output cell %0d", i, pipe_log[2][i],
                         resumed_at + i - kept));
          break;
        end
      end
      $display("pipe enable change done: %0d input cells, pipe cells %0d %0d", in_count, pipe_log[0].size(),
               pipe_log[2].size());
    end
    pipe_logging = 1'b0;
    pipe_checking = 1'b1;
  endtask

  // Reset pins kept clear of both clocks after a change of the clk_cell period, which takes effect at the next edge
  real cell_clock_origin = 0.0;

  function automatic real clock_edge_distance(real now);
    real half;
    real distance;
    real phase;
    half = cell_period / 2.0;
    phase = now - cell_clock_origin - $floor((now - cell_clock_origin) / half) * half;
    distance = phase < half - phase ? phase : half - phase;
    phase = now - ring_offset - $floor((now - ring_offset) / (RING_PERIOD / 2.0)) * (RING_PERIOD / 2.0);
    if (phase < distance) distance = phase;
    if (RING_PERIOD / 2.0 - phase < distance) distance = RING_PERIOD / 2.0 - phase;
    return distance;
  endfunction

  task automatic cell_reset_pulse();
    while (clock_edge_distance($realtime) < 0.5) #(0.25);
    rst_cell_n = 1'b0;
    cell_assert_time = $realtime;
    commit_sent = 1'b0;
    #(RESET_NS);
    while (clock_edge_distance($realtime) < 0.5) #(0.25);
    rst_cell_n = 1'b1;
    cell_release_time = $realtime;
  endtask

  task automatic access_until_done(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                   output logic [1:0] status, output logic [31:0] value);
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_access_locked(op, address, data, status, value);
      if (status != STATUS_BUSY) break;
    end
  endtask

  task automatic set_cell_period(input real period);
    if (cell_period == period) return;
    @(posedge clk_cell);
    cell_clock_origin = $realtime + cell_period / 2.0;
    #(CELL_DRIVE);
    cell_period = period;
    cell_wait(4);
  endtask

  int crossing_answers [4];

  // Below 35 MHz every access misses the frame's latency, so MODE is written and read back at the run's period.
  // The read waits 12 clk_ring cycles after the write, so that BUSY never answers it at the run's period.
  task automatic read_across_reset(input logic [15:0] address, input logic [31:0] wanted, input bit known,
                                   input real period, input int delay, input real phase);
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] probe;
    logic [7:0] tag;
    real base;
    string point;
    base = cell_period;
    point = $sformatf("read %04h, cell reset %0.2f clk_ring cycles after the data word, clk_cell %0.3f ns", address,
                      real'(delay) + phase, period);
    bfm_lock();
    access_until_done(OP_WRITE, REG_MODE, 32'h0000_0005, status, value);
    if (status != STATUS_OK) fail($sformatf("%s: MODE = 5 answered %s", point, status_name(status)));
    set_cell_period(period);
    repeat (12) @(posedge clk_ring);
    probe = 32'h5EED_0000 | 32'(16 * delay + address[3:0]);
    tag = {1'b0, bfm_tag};
    header_driven[tag] = 1'b0;
    fork
      begin
        while (!header_driven[tag]) @(posedge clk_ring);
        @(posedge clk_ring);
        #((real'(delay) + phase) * RING_PERIOD);
        cell_reset_pulse();
      end
      ring_access_locked(OP_READ, address, probe, status, value);
    join
    crossing_answers[status]++;
    case (status)
      STATUS_OK: begin
        if (!known) fail($sformatf("%s: answered OK with %08h, expected ERROR", point, value));
        else if (value !== wanted) fail($sformatf("%s: answered OK with %08h, expected %08h", point, value, wanted));
      end
      STATUS_ERROR, STATUS_BUSY: begin
        if (status == STATUS_BUSY && period < 1000.0 / 35.0) fail($sformatf("%s: answered BUSY", point));
        else if (value !== probe) fail($sformatf("%s: answered %s with data %08h, sent %08h", point,
                                                 status_name(status), value, probe));
      end
      default: fail($sformatf("%s: no answer", point));
    endcase
    set_cell_period(base);
    repeat (4) @(posedge clk_ring);
    access_until_done(OP_READ, REG_MODE, 32'h0, status, value);
    if (status != STATUS_OK || value !== 32'h0000_000F) begin
      fail($sformatf("%s: MODE then reads %08h (%s), expected 0000000F OK", point, value, status_name(status)));
    end
    bfm_unlock();
  endtask

  // Test: register reads with the cell reset asserted while the answer is on its way, at two clk_cell periods
  task automatic test_read_across_cell_reset();
    real periods [2];
    logic [15:0] addresses [3];
    logic [31:0] values [3];
    periods = '{cell_period, 40.0};
    addresses = '{REG_ID, REG_MODE, 16'h0004};
    values = '{32'hFD10_0000 + 32'(map_entries), 32'h0000_0005, 32'h0};
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) crossing_answers[k] = 0;
      for (int a = 0; a < 3; a++) begin
        for (int delay = 4; delay <= 7; delay++) begin
          read_across_reset(addresses[a], values[a], a < 2, periods[p], delay, 0.25);
          read_across_reset(addresses[a], values[a], a < 2, periods[p], delay, 0.75);
        end
      end
      $display("reads across a cell reset at clk_cell %0.3f ns: %0d OK, %0d ERROR, %0d BUSY, %0d lost",
               periods[p], crossing_answers[STATUS_OK], crossing_answers[STATUS_ERROR],
               crossing_answers[STATUS_BUSY], crossing_answers[STATUS_NONE]);
    end
  endtask

  // Main
  initial begin : main
    real seconds;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("case=%s", case_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", cell_period)) begin end
    if (cell_period < 1.0) cell_period = 11.904;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 32'(test_name[i]);
    if (random_state == 0) random_state = 32'h1;
    void'(random_word());
    ring_offset = real'(random_range(0, 39999)) / 1000.0;
    if (case_name == "") begin
      if (test_name == "reset_cell" || test_name == "reset_ring" || test_name == "reset_both" ||
          test_name == "random" || test_name == "sink_stop") begin
        case_name = "resets";
      end else begin
        case_name = test_name;
      end
    end
    for (int k = 0; k < 4; k++) begin
      expected_count[k] = 0;
      received[k] = 0;
    end
    $display("test %s, case %s, seed %0d, clk_cell period %0.3f ns, clk_ring offset %0.3f ns",
             test_name, case_name, seed, cell_period, ring_offset);

    fork
      forever begin
        #(cell_period / 2.0);
        clk_cell = ~clk_cell;
      end
      begin
        #(ring_offset);
        forever begin
          #(RING_PERIOD / 2.0);
          clk_ring = ~clk_ring;
        end
      end
      ring_driver();
      cell_driver();
      ring_runner();
      watchdog();
    join_none

    power_on_reset();
    read_map_entries();
    $display("MAP_ENTRIES %0d", map_entries);

    case (test_name)
      "workload": test_workload(case_name);
      "pair_unequal", "map_switch": begin
        load_case(case_name);
        run_case(case_name);
      end
      "gaps": begin
        load_case(case_name);
        run_case(case_name);
        cell_reset_quiet();
        test_tiny_pairs();
      end
      "sink_stop": begin
        test_sink_stop(case_name);
        cell_reset_quiet();
        test_tiny_held();
        cell_reset_quiet();
        test_pipe_disable();
      end
      "early_close_32k": begin
        test_stall(case_name);
        cell_reset_quiet();
        test_stall("early_close_32k_8k");
        cell_reset_quiet();
        test_full_32k();
      end
      "fall_32k_8k": begin
        test_stall(case_name);
        cell_reset_quiet();
        test_pair_32k_8k();
      end
      "reset_cell": begin
        test_reset_cell(case_name);
        cell_reset_quiet();
        test_read_across_cell_reset();
      end
      "reset_ring": test_reset_ring(case_name);
      "reset_both": test_reset_both(case_name);
      "registers": begin
        test_registers();
        cell_reset_quiet();
        load_case(case_name);
        run_case(case_name);
      end
      "random": test_random(case_name);
      default: fail({"unknown test ", test_name});
    endcase

    seconds = $realtime / 1.0e9;
    $display("simulated %0.6f s, %0d clk_cell cycles", seconds, cell_cycle);
    finish_bench();
  end

endmodule
