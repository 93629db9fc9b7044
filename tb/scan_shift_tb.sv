// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HISTORY = 8192;
  localparam int EXTRA_CYCLES = 300;
  localparam int MIN_COMPARED = 200;
  localparam real CELL_PERIOD = 40.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;

  // clocks, both at the shift rate
  logic clk_cell = 1'b0;
  logic clk_ring = 1'b0;

  always #(CELL_PERIOD / 2) clk_cell = ~clk_cell;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // block in shift mode, resets released, functional inputs idle
  logic [CHAINS-1:0] cell_scan_in = '0;
  logic [CHAINS-1:0] ring_scan_in = '0;
  logic [CHAINS-1:0] ring_chains;
  wire  [CHAINS-1:0] scan_in = (ring_scan_in & ring_chains) | (cell_scan_in & ~ring_chains);
  wire  [CHAINS-1:0] scan_out;
  wire               in_ready;
  wire               pipe0_valid;
  wire               pipe1_valid;
  wire               pipe2_valid;
  wire               pipe3_valid;
  wire  [33:0]       pipe0_data;
  wire  [33:0]       pipe1_data;
  wire  [33:0]       pipe2_data;
  wire  [33:0]       pipe3_data;
  wire               ring_out_valid;
  wire               ring_out_sof;
  wire  [31:0]       ring_out_data;

  bloater_fdi dut (
    .clk_cell          (clk_cell),
    .clk_ring          (clk_ring),
    .rst_cell_n        (1'b1),
    .rst_ring_n        (1'b1),
    .in_valid          (1'b0),
    .in_ready          (in_ready),
    .in_data           (32'd0),
    .in_symbol_start   (1'b0),
    .in_subframe_start (1'b0),
    .in_fft_size       (2'd0),
    .pipe0_valid       (pipe0_valid),
    .pipe0_ready       (1'b1),
    .pipe0_data        (pipe0_data),
    .pipe1_valid       (pipe1_valid),
    .pipe1_ready       (1'b1),
    .pipe1_data        (pipe1_data),
    .pipe2_valid       (pipe2_valid),
    .pipe2_ready       (1'b1),
    .pipe2_data        (pipe2_data),
    .pipe3_valid       (pipe3_valid),
    .pipe3_ready       (1'b1),
    .pipe3_data        (pipe3_data),
    .ring_in_valid     (1'b0),
    .ring_in_sof       (1'b0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sof      (ring_out_sof),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // chain lengths from the netlist trace
  int length [CHAINS];
  int cycles;
  bit stimulus [CHAINS][HISTORY];
  bit response [CHAINS][HISTORY];
  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Each chain is driven and sampled at the falling edge of its own clock,
  // so scan_out at cycle t shows scan_in of cycle t - length.
  function automatic void shift(input bit ring, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ring_chains[chain] == ring) begin
        response[chain][cycle] = scan_out[chain];
        pattern[chain] = next_pattern(pattern[chain]);
        stimulus[chain][cycle] = pattern[chain][0];
        if (ring) begin
          ring_scan_in[chain] = pattern[chain][0];
        end else begin
          cell_scan_in[chain] = pattern[chain][0];
        end
      end
    end
  endfunction

  bit started = 1'b0;
  bit cell_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    wait (started);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_cell);
      shift(1'b0, cycle);
    end
    cell_done = 1'b1;
  end

  initial begin
    wait (started);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_ring);
      shift(1'b1, cycle);
    end
    ring_done = 1'b1;
  end

  // smallest delay at which scan_out repeats scan_in, 0 when none does
  function automatic int measured_delay(int chain);
    bit same;
    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        if (response[chain][cycle] != stimulus[chain][cycle - delay]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int failures;
    int value;
    int delay;

    longest = 0;
    failures = 0;
    if (!$value$plusargs("ring_chains=%h", ring_chains)) begin
      ring_chains = '0;
      failures++;
      $display("no +ring_chains");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        value = 0;
        failures++;
        $display("no +length%0d", chain);
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;
    if (longest == 0 || cycles > HISTORY) begin
      cycles = HISTORY;
    end

    started = 1'b1;
    wait (cell_done && ring_done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = measured_delay(chain);
      if (delay == length[chain] && delay != 0) begin
        $display("chain %0d: length %0d, measured %0d, %s, ok", chain, length[chain], delay,
                 ring_chains[chain] ? "clk_ring" : "clk_cell");
      end else begin
        failures++;
        $display("chain %0d: length %0d, measured %0d, %s, MISMATCH", chain, length[chain], delay,
                 ring_chains[chain] ? "clk_ring" : "clk_cell");
      end
    end
    $display("%0d cycles shifted, %0d failures", cycles, failures);
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(RING_PERIOD * (HISTORY + 100));
    $display("watchdog: shift did not end");
    $display("SHIFT FAIL");
    $finish;
  end

endmodule

// The Liberty models leave out the kit's clock gate, so it is modelled here:
// a latch open while CLK is low, on GATE or SCE.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Port stub of the SRAM macro. The macros are on no chain and only their
// outputs reach the logic, so a stub with tied-low read data is enough for
// scan shift.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  assign A_DOUT = '0;

endmodule
