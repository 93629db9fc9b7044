// Cell side of the register ring. A synchronized request from the ring slave
// captures the held address, data and write bit with their decode into cell
// registers, performs the access from those one edge later, and answers one
// edge after that. Map entries are read back through a register per group of
// entries, placed with the entries, and the answer is held with the
// acknowledge until the request drops. The bridge also keeps the mode, status
// and profile registers, the map shadow strobes and the commit state, which
// arms the input side and clears when the demultiplexer switches.
module fdi_reg_bridge #(
  parameter int MAP_ENTRIES = 32,
  parameter int COUNT_WIDTH = 24
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               req,
  input  logic                               hold_write,
  input  logic [15:0]                        hold_addr,
  input  logic [27:0]                        hold_wdata,
  output logic                               ack,
  output logic                               ack_error,
  output logic [31:0]                        ack_rdata,

  output logic [3:0]                         pipe_enable,

  output logic [11:0]                        profile_symbols,
  output logic [15:0]                        profile_cells,
  output logic [15:0]                        profile_first_cells,
  output logic [15:0]                        profile_last_cells,
  output logic                               profile_armed,
  input  logic                               profile_take,
  input  logic                               profile_active,

  input  logic                               event_short_symbol,
  input  logic                               event_long_symbol,
  input  logic                               event_symbol_count,
  input  logic                               event_no_subframe,
  input  logic                               event_profile_error,
  input  logic                               map_conflict,
  input  logic                               map_switched,

  output logic [4*MAP_ENTRIES-1:0]           map_write,
  output logic [27:0]                        map_wdata,
  input  logic [COUNT_WIDTH*MAP_ENTRIES-1:0] map_start,
  input  logic [COUNT_WIDTH*MAP_ENTRIES-1:0] map_size,
  input  logic [COUNT_WIDTH*MAP_ENTRIES-1:0] map_spacing,
  input  logic [32*MAP_ENTRIES-1:0]          map_control
);

  localparam logic [31:0] BLOCK_ID = 32'hFD10_0000 + 32'(MAP_ENTRIES);
  localparam int          GROUP_SIZE = 8;
  localparam int          GROUPS = (MAP_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  // request from the ring side
  logic req_seen;
  logic access;
  logic captured;
  logic performed;

  fdi_sync req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign access = req_seen && !ack && !captured && !performed;

  // address decode on the held request
  // hold_* is ring-side data held stable from before the request rises until
  // the acknowledge returns, so it is captured here without a synchronizer.
  logic                   hold_id;
  logic                   hold_mode;
  logic                   hold_command;
  logic                   hold_status;
  logic                   hold_profile;
  logic                   hold_map;
  logic [MAP_ENTRIES-1:0] hold_entry;

  assign hold_id = (hold_addr == 16'h0000);
  assign hold_mode = (hold_addr == 16'h0001);
  assign hold_command = (hold_addr == 16'h0002);
  assign hold_status = (hold_addr == 16'h0003);
  assign hold_profile = (hold_addr[15:2] == 14'h0004);
  assign hold_map = (hold_addr[15:8] == 8'h01) && (hold_addr[7:2] < 6'(MAP_ENTRIES));

  always_comb begin
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      hold_entry[e] = hold_map && (hold_addr[7:2] == 6'(e));
    end
  end

  // captured request
  logic                           request_write;
  logic [27:0]                    request_wdata;
  logic [1:0]                     request_field;
  logic [$clog2(MAP_ENTRIES)-1:0] request_entry;
  logic                           is_id;
  logic                           is_mode;
  logic                           is_command;
  logic                           is_status;
  logic                           is_profile;
  logic                           is_map;
  logic [MAP_ENTRIES-1:0]         entry_select;
  logic [3:0]                     field_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_wdata <= '0;
      request_field <= '0;
      request_entry <= '0;
      is_id <= 1'b0;
      is_mode <= 1'b0;
      is_command <= 1'b0;
      is_status <= 1'b0;
      is_profile <= 1'b0;
      is_map <= 1'b0;
      entry_select <= '0;
      field_select <= '0;
    end else if (access) begin
      request_write <= hold_write;
      request_wdata <= hold_wdata;
      request_field <= hold_addr[1:0];
      request_entry <= hold_addr[$clog2(MAP_ENTRIES)+1:2];
      is_id <= hold_id;
      is_mode <= hold_mode;
      is_command <= hold_command;
      is_status <= hold_status;
      is_profile <= hold_profile;
      is_map <= hold_map;
      entry_select <= hold_entry;
      for (int f = 0; f < 4; f++) begin
        field_select[f] <= (hold_addr[1:0] == 2'(f));
      end
    end
  end

  // access, one edge after the capture
  logic commit_pending;
  logic shadow_refused;
  logic commit_refused;
  logic write_error;
  logic read_error;
  logic write_done;

  assign shadow_refused = commit_pending && (is_profile || is_map);
  assign commit_refused = commit_pending && is_command && request_wdata[0];
  assign write_error = !(is_mode || is_command || is_status || is_profile || is_map)
                    || shadow_refused || commit_refused;
  assign read_error = !(is_id || is_mode || is_command || is_status || is_profile || is_map);
  assign write_done = captured && request_write && !write_error;

  // local read data
  logic [5:0]  sticky_status;
  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    if (is_id) begin
      local_value = BLOCK_ID;
    end else if (is_mode) begin
      local_value[3:0] = pipe_enable;
    end else if (is_status) begin
      local_value[5:0] = sticky_status;
      local_value[8] = commit_pending;
      local_value[9] = profile_active;
    end else if (is_profile) begin
      case (request_field)
        2'd0: local_value[11:0] = profile_symbols;
        2'd1: local_value[15:0] = profile_cells;
        2'd2: local_value[15:0] = profile_first_cells;
        default: local_value[15:0] = profile_last_cells;
      endcase
    end
  end

  // map read-back, first level per group of entries
  logic [31:0] entry_value [MAP_ENTRIES];
  logic [31:0] group_value [GROUPS];
  logic [31:0] group_result [GROUPS];

  always_comb begin
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      entry_value[e] = '0;
      if (entry_select[e]) begin
        entry_value[e] = ({32{field_select[0]}} & 32'(map_start[COUNT_WIDTH*e +: COUNT_WIDTH]))
                       | ({32{field_select[1]}} & 32'(map_size[COUNT_WIDTH*e +: COUNT_WIDTH]))
                       | ({32{field_select[2]}} & 32'(map_spacing[COUNT_WIDTH*e +: COUNT_WIDTH]))
                       | ({32{field_select[3]}} & map_control[32*e +: 32]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_value[g] = '0;
      for (int e = g * GROUP_SIZE; e < (g + 1) * GROUP_SIZE; e++) begin
        if (e < MAP_ENTRIES) begin
          group_value[g] = group_value[g] | entry_value[e];
        end
      end
    end
  end

  // The local value joins the groups in the last one, which keeps the answer
  // to a plain OR at the bridge.
  logic [31:0] local_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_result[g] <= '0;
      end
      local_result <= '0;
    end else if (captured) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_result[g] <= group_value[g];
      end
      local_result <= local_value;
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = local_result;
    for (int g = 0; g < GROUPS; g++) begin
      read_value = read_value | group_result[g];
    end
  end

  // handshake answer
  // The answer has no reset. The ring side still sees the acknowledge of an
  // access done before a cell reset for a few of its cycles, and reads the
  // answer then, so it must keep its value through the reset.
  logic answer_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      performed <= 1'b0;
      answer_error <= 1'b0;
      ack <= 1'b0;
    end else begin
      captured <= access;
      performed <= captured;
      if (captured) begin
        answer_error <= request_write ? write_error : read_error;
      end
      if (performed) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (performed) begin
      ack_error <= answer_error;
      ack_rdata <= read_value;
    end
  end

  // mode and profile shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_enable <= 4'hF;
      profile_symbols <= '0;
      profile_cells <= '0;
      profile_first_cells <= '0;
      profile_last_cells <= '0;
    end else if (write_done) begin
      if (is_mode) begin
        pipe_enable <= request_wdata[3:0];
      end
      if (is_profile) begin
        case (request_field)
          2'd0: profile_symbols <= request_wdata[11:0];
          2'd1: profile_cells <= request_wdata[15:0];
          2'd2: profile_first_cells <= request_wdata[15:0];
          default: profile_last_cells <= request_wdata[15:0];
        endcase
      end
    end
  end

  // map shadow strobes, registered before they cross to the map entries
  // The held word carries MAP_CONTROL bits 31:28 in its bits 27:24.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write <= '0;
      map_wdata <= '0;
    end else begin
      map_write <= '0;
      if (write_done && is_map) begin
        map_write[{request_entry, request_field}] <= 1'b1;
        map_wdata <= request_wdata;
      end
    end
  end

  // commit
  logic commit;

  assign commit = write_done && is_command && request_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      profile_armed <= 1'b0;
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
      end else if (map_switched) begin
        commit_pending <= 1'b0;
      end
      if (commit) begin
        profile_armed <= 1'b1;
      end else if (profile_take) begin
        profile_armed <= 1'b0;
      end
    end
  end

  // sticky status, an event wins over a clear in the same cycle
  logic [5:0] status_events;
  logic [5:0] status_clear;

  assign status_events = {event_profile_error, event_no_subframe, event_symbol_count,
                          map_conflict, event_long_symbol, event_short_symbol};

  always_comb begin
    status_clear = '0;
    if (write_done && is_status) begin
      status_clear = request_wdata[5:0];
    end
    if (write_done && is_command && request_wdata[1]) begin
      status_clear = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_status <= '0;
    end else begin
      sticky_status <= (sticky_status & ~status_clear) | status_events;
    end
  end

endmodule
