// Cell demultiplexer. The match stage walks the output-order cell count of each
// stored symbol ahead of the read issue, collects the map entries' hits into a
// pipe mask with layer and last, and queues it. A read may be issued when every
// pipe in the head mask has a credit (room in its FIFO beyond the cells already
// in flight), and the mask then follows the read so that it meets the cell at the
// FIFO write, three cycles after the issue edge. The permission and the issue
// each pass an extra register, so that neither direction crosses the block and
// passes through logic in one cycle.
module fdi_demux #(
  parameter int MAP_ENTRIES  = 32,
  parameter int COUNT_WIDTH  = 24,
  parameter int CELLS_WIDTH  = 16,
  parameter int PIPES        = 4,
  parameter int MASK_DEPTH   = 9,
  parameter int PIPE_CREDITS = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     match_valid,
  input  logic [CELLS_WIDTH-1:0]   match_cells,
  input  logic                     match_subframe_start,
  input  logic                     match_map_switch,
  output logic                     match_next,

  output logic                     map_load,
  output logic                     track_restart,
  output logic                     match_step,
  output logic [COUNT_WIDTH-1:0]   match_count,
  output logic [COUNT_WIDTH-1:0]   match_count_next,
  input  logic [MAP_ENTRIES-1:0]   entry_hit,
  input  logic [MAP_ENTRIES-1:0]   entry_last,
  input  logic [MAP_ENTRIES-1:0]   entry_layer,
  input  logic [2*MAP_ENTRIES-1:0] entry_pipe,

  output logic                     map_switched,
  output logic                     map_conflict,
  input  logic [PIPES-1:0]         pipe_enable,

  output logic                     issue_ok,
  input  logic                     issue_fire,
  input  logic                     cell_valid,

  output logic [PIPES-1:0]         fifo_write,
  output logic [PIPES-1:0]         fifo_layer,
  output logic [PIPES-1:0]         fifo_last,
  input  logic [PIPES-1:0]         pipe_valid,
  input  logic [PIPES-1:0]         pipe_ready
);

  localparam int QUEUE_BITS  = $clog2(MASK_DEPTH);
  localparam int COUNT_BITS  = $clog2(MASK_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(PIPE_CREDITS + 1);
  localparam int LEAVES      = 1 << $clog2(MAP_ENTRIES);

  // descriptor walk
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_RESTART,
    WALK_RUN,
    WALK_WAIT
  } walk_state_t;

  walk_state_t            walk_state;
  logic [CELLS_WIDTH-1:0] cells_left;
  logic                   step_delay;
  logic                   stage_valid;
  logic [COUNT_BITS-1:0]  queue_count;
  logic [COUNT_BITS-1:0]  queue_claimed;
  logic [COUNT_BITS-1:0]  claimed_next;
  logic                   queue_room;
  logic                   walk_done;
  logic                   walk_live;
  logic                   fire_q;

  // queue room
  // The entries register the step on arrival, so its hits are queued two
  // cycles after it. A step therefore claims its slot at once, and the claim
  // count and the room flag are kept in registers of their own so that the
  // step does not wait for an add.
  assign claimed_next = queue_claimed + COUNT_BITS'(match_step) - COUNT_BITS'(fire_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_claimed <= '0;
      queue_room <= 1'b1;
    end else begin
      queue_claimed <= claimed_next;
      queue_room <= claimed_next < COUNT_BITS'(MASK_DEPTH);
    end
  end

  // walk_live is the registered form of a run with cells left, so that the
  // step, which fans out to every entry, comes from two registers
  assign match_step = walk_live && queue_room;
  assign walk_done = (walk_state == WALK_RUN) && ((cells_left == '0) || (match_step && (cells_left == 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_live <= 1'b0;
      cells_left <= '0;
      match_next <= 1'b0;
      map_load <= 1'b0;
      track_restart <= 1'b0;
      map_switched <= 1'b0;
    end else begin
      match_next <= 1'b0;
      map_load <= 1'b0;
      track_restart <= 1'b0;
      map_switched <= 1'b0;
      walk_live <= 1'b0;
      case (walk_state)
        WALK_IDLE: begin
          if (match_valid) begin
            cells_left <= match_cells;
            if (match_map_switch) begin
              walk_state <= WALK_LOAD;
              map_load <= 1'b1;
              map_switched <= 1'b1;
            end else if (match_subframe_start) begin
              walk_state <= WALK_RESTART;
              track_restart <= 1'b1;
            end else begin
              walk_state <= WALK_RUN;
              walk_live <= (match_cells != '0);
            end
          end
        end
        WALK_LOAD: begin
          walk_state <= WALK_RESTART;
          track_restart <= 1'b1;
        end
        WALK_RESTART: begin
          walk_state <= WALK_RUN;
          walk_live <= (cells_left != '0);
        end
        WALK_RUN: begin
          if (match_step) begin
            cells_left <= cells_left - 1'b1;
          end
          if (walk_done) begin
            walk_state <= WALK_WAIT;
            match_next <= 1'b1;
          end else begin
            walk_live <= 1'b1;
          end
        end
        // the controller shows the next descriptor one cycle after match_next
        WALK_WAIT: begin
          walk_state <= WALK_IDLE;
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // output-order count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_count <= '0;
      match_count_next <= COUNT_WIDTH'(1);
    end else if (track_restart) begin
      match_count <= '0;
      match_count_next <= COUNT_WIDTH'(1);
    end else if (match_step) begin
      match_count <= match_count_next;
      match_count_next <= match_count_next + 1'b1;
    end
  end

  // collect hits per pipe, lowest entry first
  // The entries are merged in pairs over a binary tree, the lower half taking
  // precedence, so that the depth grows with the log of the entry count.
  typedef struct packed {
    logic hit;
    logic layer;
    logic last;
    logic conflict;
  } pick_t;

  pick_t            node [PIPES][2*LEAVES];
  logic [PIPES-1:0] pipe_hit;
  logic [PIPES-1:0] pipe_layer;
  logic [PIPES-1:0] pipe_last;
  logic [PIPES-1:0] pipe_conflict;
  logic [PIPES-1:0] pipe_enable_q;

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      node[k][0] = '0;
      for (int e = 0; e < LEAVES; e++) begin
        node[k][LEAVES + e] = '0;
        if ((e < MAP_ENTRIES) && entry_hit[e] && (entry_pipe[2*e +: 2] == 2'(k))) begin
          node[k][LEAVES + e].hit = 1'b1;
          node[k][LEAVES + e].layer = entry_layer[e];
          node[k][LEAVES + e].last = entry_last[e];
        end
      end
      for (int n = LEAVES - 1; n > 0; n--) begin
        node[k][n].hit = node[k][2*n].hit || node[k][2*n + 1].hit;
        node[k][n].layer = node[k][2*n].hit ? node[k][2*n].layer : node[k][2*n + 1].layer;
        node[k][n].last = node[k][2*n].hit ? node[k][2*n].last : node[k][2*n + 1].last;
        node[k][n].conflict = node[k][2*n].conflict || node[k][2*n + 1].conflict
                            || (node[k][2*n].hit && node[k][2*n + 1].hit);
      end
      pipe_hit[k] = node[k][1].hit;
      pipe_layer[k] = node[k][1].layer;
      pipe_last[k] = node[k][1].last;
      pipe_conflict[k] = node[k][1].conflict;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delay <= 1'b0;
      stage_valid <= 1'b0;
      map_conflict <= 1'b0;
      pipe_enable_q <= '0;
    end else begin
      step_delay <= match_step;
      stage_valid <= step_delay;
      map_conflict <= stage_valid && (pipe_conflict != '0);
      pipe_enable_q <= pipe_enable;
    end
  end

  // mask queue
  // The masks shift towards the head at each pop, so that the head and the
  // masks behind it come straight from registers for the permission. A pipe
  // that is disabled loses its bit in every queued mask at once, so that
  // its credits no longer hold the stream, while a pipe that is enabled gets
  // its bit only in masks pushed from then on. Layer
  // and last are only needed at the head and stay in place in a ring of their
  // own. At one read a cycle the permission wants six words in the queue and
  // two more steps are still in the entries, so the queue holds nine words to
  // keep that rate.
  typedef struct packed {
    logic [PIPES-1:0] layer;
    logic [PIPES-1:0] last;
  } tag_t;

  typedef struct packed {
    logic [PIPES-1:0] mask;
    logic [PIPES-1:0] layer;
    logic [PIPES-1:0] last;
  } mask_entry_t;

  logic [PIPES-1:0]      queue_mask [MASK_DEPTH];
  tag_t                  queue_tag [MASK_DEPTH];
  logic [PIPES-1:0]      push_mask;
  tag_t                  push_tag;
  mask_entry_t           head_word;
  logic [COUNT_BITS-1:0] push_slot;
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic                  fire_arrive;

  assign push_mask = pipe_hit & pipe_enable_q;
  assign push_tag.layer = pipe_layer;
  assign push_tag.last = pipe_last;
  assign push_slot = queue_count - COUNT_BITS'(fire_q);
  assign head_word.mask = queue_mask[0];
  assign head_word.layer = queue_tag[read_pointer].layer;
  assign head_word.last = queue_tag[read_pointer].last;

  // The issue comes from the west end of the block. It passes two registers,
  // the first free to sit near the controller, and the head is popped two
  // edges after the issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MASK_DEPTH; i++) begin
        queue_mask[i] <= '0;
        queue_tag[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      fire_arrive <= 1'b0;
      fire_q <= 1'b0;
    end else begin
      fire_arrive <= issue_fire;
      fire_q <= fire_arrive;
      for (int i = 0; i < MASK_DEPTH; i++) begin
        queue_mask[i] <= queue_mask[i] & pipe_enable_q;
      end
      if (fire_q) begin
        for (int i = 0; i < MASK_DEPTH - 1; i++) begin
          queue_mask[i] <= queue_mask[i + 1] & pipe_enable_q;
        end
        read_pointer <= (read_pointer == QUEUE_BITS'(MASK_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (stage_valid) begin
        queue_mask[push_slot[QUEUE_BITS-1:0]] <= push_mask;
        queue_tag[write_pointer] <= push_tag;
        write_pointer <= (write_pointer == QUEUE_BITS'(MASK_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(stage_valid) - COUNT_BITS'(fire_q);
    end
  end

  // credits and issue permission
  // A grant reaches issue_ok one edge after the permit register, and its read
  // is seen here as fire_q three edges after that. Up to three grants are
  // therefore open, and each is counted as a read until its cycle has passed.
  //
  // The permission is formed over two cycles, so that the queue and the
  // credits never meet the grant loop in one cycle. First, for each m, we
  // register whether the first m + 1 queue words are present and fit in every
  // pipe's credit, with this cycle's departures. The next cycle picks the
  // result for the reads now outstanding, counting the one popped at the edge
  // in between, because it was still in the queue when the result was formed.
  // The word pushed and the cell taken at that edge are not counted, so a
  // grant can come one cycle late but never without room and credit.
  localparam int LOOK = 6;

  logic [CREDIT_BITS-1:0] credit [PIPES];
  logic [CREDIT_BITS-1:0] credit_after [PIPES];
  logic [PIPES-1:0]       pipe_taken;
  logic [LOOK:1]          room [PIPES];
  logic [2:0]             demand [LOOK][PIPES];
  logic [LOOK-1:0]        words_present;
  logic [LOOK-1:0]        credit_fits [PIPES];
  logic [LOOK-1:0]        words_present_q;
  logic [LOOK-1:0]        credit_fits_q [PIPES];
  logic [LOOK-1:0]        fits;
  logic                   permit;
  logic                   permit_next;
  logic [1:0]             reads_recent;
  logic [2:0]             reads_older;

  assign pipe_taken = pipe_valid & pipe_ready;

  // room[k][v] says that pipe k can take v more cells
  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      for (int v = 1; v <= LOOK; v++) begin
        room[k][v] = pipe_taken[k] ? (credit[k] >= CREDIT_BITS'(v - 1)) : (credit[k] >= CREDIT_BITS'(v));
      end
      demand[0][k] = 3'(queue_mask[0][k]);
      for (int m = 1; m < LOOK; m++) begin
        demand[m][k] = demand[m-1][k] + 3'(queue_mask[m][k]);
      end
    end
    for (int m = 0; m < LOOK; m++) begin
      words_present[m] = queue_count > COUNT_BITS'(m);
      for (int k = 0; k < PIPES; k++) begin
        credit_fits[k][m] = 1'b1;
        for (int v = 1; v <= m + 1; v++) begin
          if ((demand[m][k] >= 3'(v)) && !room[k][v]) begin
            credit_fits[k][m] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    fits = words_present_q;
    for (int k = 0; k < PIPES; k++) begin
      fits = fits & credit_fits_q[k];
    end
  end

  // reads_older holds the grants two and three cycles back, fire_q and the
  // pop before it, so that only the last grant is added in the loop
  assign permit_next = fits[reads_older + 3'(permit)];

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      credit_after[k] = credit[k] + CREDIT_BITS'(pipe_taken[k]) - CREDIT_BITS'(fire_q && queue_mask[0][k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_present_q <= '0;
      for (int k = 0; k < PIPES; k++) begin
        credit_fits_q[k] <= '0;
      end
      permit <= 1'b0;
      issue_ok <= 1'b0;
      reads_recent <= '0;
      reads_older <= '0;
      for (int k = 0; k < PIPES; k++) begin
        credit[k] <= CREDIT_BITS'(PIPE_CREDITS);
      end
    end else begin
      words_present_q <= words_present;
      for (int k = 0; k < PIPES; k++) begin
        credit_fits_q[k] <= credit_fits[k];
      end
      permit <= permit_next;
      issue_ok <= permit;
      reads_recent <= 2'(fire_arrive) + 2'(permit);
      reads_older <= 3'(fire_arrive) + 3'(permit) + 3'(reads_recent);
      for (int k = 0; k < PIPES; k++) begin
        credit[k] <= credit_after[k];
      end
    end
  end

  // mask follows the read to the FIFO write
  mask_entry_t flight [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        flight[i] <= '0;
      end
    end else begin
      flight[0] <= fire_q ? head_word : '0;
      flight[1] <= flight[0];
    end
  end

  assign fifo_write = flight[1].mask;
  assign fifo_layer = flight[1].layer;
  assign fifo_last = flight[1].last;

  // checks
  issue_needs_permission : assert property (@(posedge clk) disable iff (!rst_n) !issue_fire || issue_ok);

  live_means_cells_left : assert property (@(posedge clk) disable iff (!rst_n) walk_live == ((walk_state == WALK_RUN) && (cells_left != '0)));

  pop_needs_entry : assert property (@(posedge clk) disable iff (!rst_n) !fire_q || (queue_count != '0));

  push_needs_room : assert property (@(posedge clk) disable iff (!rst_n) !stage_valid || (push_slot < COUNT_BITS'(MASK_DEPTH)));

  outstanding_in_look : assert property (@(posedge clk) disable iff (!rst_n) (reads_older + 3'(permit)) < 3'(LOOK));

  fifo_write_meets_cell : assert property (@(posedge clk) disable iff (!rst_n) (fifo_write == '0) || cell_valid);

  // fire_q is high in the cycle after the issue edge, when the SRAM samples
  // the address. A full credit count means that the pipe's FIFO,
  // output register and flight are empty.
  logic [PIPES-1:0] issued_to_empty;

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      issued_to_empty[k] = fire_q && queue_mask[0][k] && (credit[k] == CREDIT_BITS'(PIPE_CREDITS)) && pipe_ready[k];
    end
  end

  cell_at_port_after_four : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(issued_to_empty, 4) & ~(pipe_valid & ~$past(pipe_valid, 1) & ~$past(pipe_valid, 2)
                                   & ~$past(pipe_valid, 3) & ~$past(pipe_valid, 4))) == '0);

endmodule
