// Memory controller: a ring of symbol regions with a queue of descriptors.
// The write side places each symbol (after the newest region when it fits, an odd symbol
// in place over its own even symbol otherwise) and writes it through its own generator
// copy. The read side empties the oldest symbol through the second copy, one read a cycle
// while the demultiplexer has credit. A write and a read share a cycle when their banks
// differ. On a bank conflict the write steps aside once and then wins.
module fdi_mem_ctrl #(
  parameter int QUEUE_DEPTH = 8,
  parameter int BANKS = 8,
  parameter int CANDIDATES = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [31:0]       wr_cell,
  input  logic              wr_symbol_start,
  input  logic              wr_subframe_start,
  input  logic [1:0]        wr_fft_size,
  input  logic [15:0]       wr_symbol_cells,
  input  logic              wr_symbol_odd,
  input  logic              wr_map_switch,

  output logic              match_valid,
  output logic [15:0]       match_cells,
  output logic              match_subframe_start,
  output logic              match_map_switch,
  input  logic              match_next,

  input  logic              issue_ok,
  output logic              issue_fire,

  output logic [BANKS-1:0]  mem_rd_enable,
  output logic [10:0]       mem_rd_word,
  output logic              mem_rd_half,
  output logic [BANKS-1:0]  mem_wr_enable,
  output logic [10:0]       mem_wr_word,
  output logic              mem_wr_half,
  output logic [31:0]       mem_wr_data
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam logic [15:0] RING_CELLS = 16'd32768;

  // descriptor queue
  logic [15:0] desc_base [QUEUE_DEPTH];
  logic [15:0] desc_cells [QUEUE_DEPTH];
  logic [14:0] desc_offset [QUEUE_DEPTH];
  logic [1:0]  desc_fft_size [QUEUE_DEPTH];
  logic        desc_odd [QUEUE_DEPTH];
  logic        desc_subframe_start [QUEUE_DEPTH];
  logic        desc_map_switch [QUEUE_DEPTH];
  logic        desc_written [QUEUE_DEPTH];

  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS:0] match_pointer;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] match_index;

  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign read_index = read_pointer[INDEX_BITS-1:0];
  assign match_index = match_pointer[INDEX_BITS-1:0];

  logic read_live;
  logic read_newest;
  logic queue_room;

  assign read_live = read_pointer != write_pointer;
  assign read_newest = read_pointer + 1'b1 == write_pointer;
  assign queue_room = ((write_pointer ^ read_pointer) != {1'b1, {INDEX_BITS{1'b0}}})
                   && ((write_pointer ^ match_pointer) != {1'b1, {INDEX_BITS{1'b0}}});

  // match stage port
  assign match_valid = match_pointer != write_pointer;
  assign match_cells = desc_cells[match_index];
  assign match_subframe_start = desc_subframe_start[match_index];
  assign match_map_switch = desc_map_switch[match_index];

  // pair offset PRBS
  function automatic logic [14:0] offset_first(input logic [1:0] fft_size);
    logic [14:0] result;
    case (fft_size)
      2'd0: result = 15'h1fff;
      2'd1: result = 15'h3fff;
      default: result = 15'h7fff;
    endcase
    return result;
  endfunction

  function automatic logic [14:0] offset_step(input logic [1:0] fft_size, input logic [14:0] word);
    logic [14:0] result;
    case (fft_size)
      2'd0: result = {2'b00, word[0] ^ word[1] ^ word[4] ^ word[5] ^ word[9] ^ word[11], word[12:1]};
      2'd1: result = {1'b0, word[0] ^ word[1] ^ word[2] ^ word[12], word[13:1]};
      default: result = {word[0] ^ word[1], word[14:1]};
    endcase
    return result;
  endfunction

  // write stage
  logic        stage_valid;
  logic        stage_place;
  logic [31:0] stage_cell;
  logic        stage_subframe_start;
  logic [1:0]  stage_fft_size;
  logic [15:0] stage_cells;
  logic        stage_odd;
  logic        stage_map_switch;
  logic [14:0] pair_offset;

  logic [INDEX_BITS-1:0] symbol_index;
  logic [INDEX_BITS-1:0] symbol_pair_index;
  logic [15:0] symbol_base;
  logic        symbol_odd;
  logic        symbol_in_place;
  logic [15:0] symbol_left;
  logic        symbol_last;
  logic [15:0] tail;
  logic [15:0] frontier;

  logic        write_gen_valid;
  logic [14:0] write_gen_address;
  logic [15:0] write_gen_position;
  logic        read_gen_valid;
  logic        read_loaded;
  logic [14:0] read_gen_address;
  logic [15:0] read_gen_position;

  // descriptor being read
  logic [15:0] read_base;
  logic [15:0] read_cells;
  logic [14:0] read_offset;
  logic [1:0]  read_fft_size;
  logic        read_odd;

  // placement of a new symbol
  logic [15:0] occupied;
  logic [16:0] occupied_after;
  logic        fits;
  logic        own_even_reading;
  logic        place_ready;
  logic        place;
  logic        place_in_place;
  logic [15:0] place_base;

  assign occupied_after = {1'b0, occupied} + {1'b0, stage_cells};
  assign fits = occupied_after <= {1'b0, RING_CELLS};
  assign own_even_reading = read_newest && !read_odd;
  assign place_ready = stage_valid && stage_place && !place && queue_room
                    && (!stage_odd || fits || own_even_reading);

  // The occupied span is a cycle older than the frontier, which only errs high. The tail
  // moves only at a placement, at least two cycles before the next symbol can be judged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= tail - frontier;
    end
  end

  // The placement is decided a cycle before it is made, from that cycle's state. Reads can
  // only free space in between, and an in-place symbol keeps the hazard rule on every write,
  // so the older view never lets a write go early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= 1'b0;
      place_in_place <= 1'b0;
      place_base <= '0;
    end else begin
      place <= place_ready;
      place_in_place <= stage_odd && !fits;
      place_base <= (stage_odd && !fits) ? read_base + RING_CELLS : tail;
    end
  end

  // write of the staged cell
  logic [14:0] write_address;
  logic [15:0] write_distance;
  logic [16:0] write_reach;
  logic        free_room;
  logic        pair_reading;
  logic        read_passed;
  logic        write_room;
  logic        write_wanted;
  logic        write_go;
  logic        accept;

  assign write_address = symbol_base[14:0] + write_gen_address;
  assign write_distance = symbol_base - frontier + {1'b0, write_gen_address};
  assign write_room = symbol_odd ? (!symbol_in_place || read_passed) : free_room;
  assign write_wanted = stage_valid && !stage_place && write_gen_valid && write_room;
  assign wr_ready = !stage_valid || write_go;
  assign accept = wr_valid && wr_ready;

  // In-place hazard, judged a cycle ahead. The write generator moves at most CANDIDATES
  // positions a cycle while it stays valid, so we ask the read side to be that far beyond
  // the current write position. A cycle without a valid write address, or a new symbol,
  // gives no permission for the next cycle.
  assign pair_reading = read_live && (read_index == symbol_pair_index);
  assign write_reach = {1'b0, write_gen_position} + 17'(CANDIDATES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_passed <= 1'b0;
    end else begin
      read_passed <= !place
                  && (!pair_reading
                      || (read_loaded && read_gen_valid && write_gen_valid
                          && ({1'b0, read_gen_position} > write_reach)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_place <= 1'b0;
    end else begin
      if (accept) begin
        stage_valid <= 1'b1;
        stage_place <= wr_symbol_start;
      end else if (write_go) begin
        stage_valid <= 1'b0;
      end else if (place) begin
        stage_place <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_cell <= wr_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_subframe_start <= 1'b0;
      stage_fft_size <= 2'd0;
      stage_cells <= '0;
      stage_odd <= 1'b0;
      stage_map_switch <= 1'b0;
      pair_offset <= '0;
    end else if (accept && wr_symbol_start) begin
      stage_subframe_start <= wr_subframe_start;
      stage_fft_size <= wr_fft_size;
      stage_cells <= wr_symbol_cells;
      stage_odd <= wr_symbol_odd;
      stage_map_switch <= wr_map_switch;
      if (wr_subframe_start) begin
        pair_offset <= offset_first(wr_fft_size);
      end else if (!wr_symbol_odd) begin
        pair_offset <= offset_step(wr_fft_size, pair_offset);
      end
    end
  end

  // current write symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index <= '0;
      symbol_pair_index <= '0;
      symbol_base <= '0;
      symbol_odd <= 1'b0;
      symbol_in_place <= 1'b0;
      symbol_left <= '0;
      symbol_last <= 1'b0;
      tail <= '0;
    end else if (place) begin
      symbol_index <= write_index;
      symbol_pair_index <= write_index - 1'b1;
      symbol_base <= place_base;
      symbol_odd <= stage_odd;
      symbol_in_place <= place_in_place;
      symbol_left <= stage_cells;
      symbol_last <= stage_cells == 16'd1;
      tail <= place_base + stage_cells;
    end else if (write_go) begin
      symbol_left <= symbol_left - 16'd1;
      symbol_last <= symbol_left == 16'd2;
    end
  end

  fdi_addr_gen #(
    .CANDIDATES(CANDIDATES)
  ) write_gen (
    .clk(clk),
    .rst_n(rst_n),
    .start(place),
    .start_fft_size(stage_fft_size),
    .start_linear(!stage_odd),
    .start_offset(pair_offset),
    .start_cells(stage_cells),
    .next(write_go),
    .valid(write_gen_valid),
    .address(write_gen_address),
    .position(write_gen_position)
  );

  // read side
  logic [15:0] read_count;
  logic [15:0] read_left;
  logic [14:0] read_address;
  logic        read_start;
  logic        read_last;
  logic        read_advance;
  logic        read_ready;
  logic        bank_conflict;

  assign read_start = read_live && !read_loaded;
  assign read_address = read_base[14:0] + read_gen_address;

  // bank arbitration
  // A write gives way to a read in its bank for one cycle and then wins. With the write
  // always first, a linear read beside linear writes in the same banks keeps step with
  // them at one cell every two cycles and never catches up. The read counts as due
  // without issue_ok, which keeps the demultiplexer's credit path out of write_go.
  logic read_due;
  logic same_bank;
  logic write_yield;
  logic write_yielded;

  assign read_due = read_loaded && read_ready && read_gen_valid;
  assign same_bank = write_address[BANK_BITS:1] == read_address[BANK_BITS:1];
  assign write_yield = read_due && same_bank && !write_yielded;
  assign write_go = write_wanted && !write_yield;
  assign bank_conflict = write_wanted && same_bank && write_yielded;
  assign issue_fire = read_due && issue_ok && !bank_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_yielded <= 1'b0;
    end else begin
      write_yielded <= write_wanted && write_yield;
    end
  end

  assign read_advance = issue_fire && read_last;

  fdi_addr_gen #(
    .CANDIDATES(CANDIDATES)
  ) read_gen (
    .clk(clk),
    .rst_n(rst_n),
    .start(read_start),
    .start_fft_size(read_fft_size),
    .start_linear(read_odd),
    .start_offset(read_offset),
    .start_cells(read_cells),
    .next(issue_fire),
    .valid(read_gen_valid),
    .address(read_gen_address),
    .position(read_gen_position)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_loaded <= 1'b0;
      read_pointer <= '0;
    end else if (read_advance) begin
      read_loaded <= 1'b0;
      read_pointer <= read_pointer + 1'b1;
    end else if (read_start) begin
      read_loaded <= 1'b1;
    end
  end

  // The last read of a symbol is flagged a read ahead from a count of the reads left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left <= '0;
      read_last <= 1'b0;
      read_count <= '0;
    end else begin
      if (read_start) begin
        read_left <= read_cells;
        read_last <= read_cells == 16'd1;
      end else if (issue_fire) begin
        read_left <= read_left - 16'd1;
        read_last <= read_left == 16'd2;
      end
      if (read_advance) begin
        read_count <= '0;
      end else if (issue_fire) begin
        read_count <= read_count + 16'd1;
      end
    end
  end

  // The written flag is sampled a cycle late, and the read generator needs two cycles after
  // each new descriptor before its first address, so the copy is current whenever a read can go.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= desc_written[read_index];
    end
  end

  // read descriptor copy
  // These registers always hold the descriptor at the read pointer. They load the next
  // descriptor when a symbol's last read goes, or the one being placed when it lands at
  // the read pointer in the same edge.
  logic [QUEUE_DEPTH-1:0] read_next_select;
  logic                   read_from_place;
  logic [15:0]            next_base;
  logic [15:0]            next_cells;
  logic [14:0]            next_offset;
  logic [1:0]             next_fft_size;
  logic                   next_odd;

  assign read_from_place = place && (read_advance ? read_newest : !read_live);

  always_comb begin
    next_base = '0;
    next_cells = '0;
    next_offset = '0;
    next_fft_size = '0;
    next_odd = 1'b0;
    for (int d = 0; d < QUEUE_DEPTH; d++) begin
      next_base = next_base | (desc_base[d] & {16{read_next_select[d]}});
      next_cells = next_cells | (desc_cells[d] & {16{read_next_select[d]}});
      next_offset = next_offset | (desc_offset[d] & {15{read_next_select[d]}});
      next_fft_size = next_fft_size | (desc_fft_size[d] & {2{read_next_select[d]}});
      next_odd = next_odd | (desc_odd[d] && read_next_select[d]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next_select <= QUEUE_DEPTH'(2);
    end else if (read_advance) begin
      read_next_select <= {read_next_select[QUEUE_DEPTH-2:0], read_next_select[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      read_cells <= '0;
      read_offset <= '0;
      read_fft_size <= 2'd0;
      read_odd <= 1'b0;
    end else if (read_from_place) begin
      read_base <= place_base;
      read_cells <= stage_cells;
      read_offset <= pair_offset;
      read_fft_size <= stage_fft_size;
      read_odd <= stage_odd;
    end else if (read_advance) begin
      read_base <= next_base;
      read_cells <= next_cells;
      read_offset <= next_offset;
      read_fft_size <= next_fft_size;
      read_odd <= next_odd;
    end
  end

  // A registered frontier lags the reads by one cycle. It only ever moves forward, so the
  // lag can delay a write but never lets one overrun an unread cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier <= '0;
    end else if (!read_live) begin
      frontier <= tail;
    end else if (read_odd) begin
      frontier <= read_base + read_count;
    end else begin
      frontier <= read_base;
    end
  end

  // Free space for a linear write is judged a cycle ahead, for the address that is
  // current in the next cycle: the one after this write if it goes, else this one. Both
  // the frontier and the address only move forward, so the early answer is never too
  // generous, and right after a placement the old address still errs low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_room <= 1'b0;
    end else if (write_go) begin
      free_room <= write_distance < RING_CELLS - 16'd1;
    end else begin
      free_room <= write_distance < RING_CELLS;
    end
  end

  // queue pointers and descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      match_pointer <= '0;
    end else begin
      if (place) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (match_next && match_valid) begin
        match_pointer <= match_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < QUEUE_DEPTH; d++) begin
      if (place && (write_index == INDEX_BITS'(d))) begin
        desc_base[d] <= place_base;
        desc_cells[d] <= stage_cells;
        desc_offset[d] <= pair_offset;
        desc_fft_size[d] <= stage_fft_size;
        desc_odd[d] <= stage_odd;
        desc_subframe_start[d] <= stage_subframe_start;
        desc_map_switch[d] <= stage_map_switch;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < QUEUE_DEPTH; d++) begin
        desc_written[d] <= 1'b0;
      end
    end else begin
      if (place) begin
        desc_written[write_index] <= 1'b0;
      end
      if (write_go && symbol_last) begin
        desc_written[symbol_index] <= 1'b1;
      end
    end
  end

  // west bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_enable <= '0;
      mem_rd_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        mem_wr_enable[b] <= write_go && (write_address[BANK_BITS:1] == BANK_BITS'(b));
        mem_rd_enable[b] <= issue_fire && (read_address[BANK_BITS:1] == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      mem_wr_word <= write_address[14:BANK_BITS+1];
      mem_wr_half <= write_address[0];
      mem_wr_data <= stage_cell;
    end
    if (issue_fire) begin
      mem_rd_word <= read_address[14:BANK_BITS+1];
      mem_rd_half <= read_address[0];
    end
  end

  // checks
  one_access_a_bank : assert property (@(posedge clk) disable iff (!rst_n) !(write_go && issue_fire && same_bank));

  write_waits_one_cycle : assert property (@(posedge clk) disable iff (!rst_n) (write_wanted && !write_go) |=> (write_go || !write_wanted));

endmodule
