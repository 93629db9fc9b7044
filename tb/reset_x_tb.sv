// Four-state check that no control output is unknown after the resets
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CELL_PERIOD = 11.904;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_NS = 400.0;
  localparam int TAIL_RING_CYCLES = 30;
  localparam logic [3:0] RING_NODE = 4'h3;

  // clocks from time zero
  logic clk_cell = 1'b0;
  logic clk_ring = 1'b0;

  always #(CELL_PERIOD / 2) clk_cell = ~clk_cell;

  initial begin
    #3.0;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // functional mode, inputs idle
  logic        rst_cell_n;
  logic        rst_ring_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire         in_ready;
  wire         pipe0_valid;
  wire         pipe1_valid;
  wire         pipe2_valid;
  wire         pipe3_valid;
  wire  [33:0] pipe0_data;
  wire  [33:0] pipe1_data;
  wire  [33:0] pipe2_data;
  wire  [33:0] pipe3_data;
  wire         ring_out_valid;
  wire         ring_out_sof;
  wire  [31:0] ring_out_data;
  wire  [7:0]  scan_out;

  bloater_fdi dut (
    .clk_cell          (clk_cell),
    .clk_ring          (clk_ring),
    .rst_cell_n        (rst_cell_n),
    .rst_ring_n        (rst_ring_n),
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
    .ring_in_valid     (ring_in_valid),
    .ring_in_sof       (ring_in_sof),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sof      (ring_out_sof),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // control outputs of each domain
  wire [4:0] cell_controls = {in_ready, pipe3_valid, pipe2_valid, pipe1_valid, pipe0_valid};
  wire [1:0] ring_controls = {ring_out_sof, ring_out_valid};

  bit checking = 1'b0;
  int failures = 0;
  int cell_checks = 0;
  int ring_checks = 0;

  // Outputs settle after a rising edge, so each domain is read at its
  // falling edge.
  always @(negedge clk_cell) begin
    if (checking) begin
      cell_checks++;
      if ($isunknown(cell_controls)) begin
        failures++;
        if (failures <= 20) begin
          $display("%0t: cell controls unknown: in_ready %b, pipe3..0_valid %b%b%b%b", $time,
                   in_ready, pipe3_valid, pipe2_valid, pipe1_valid, pipe0_valid);
        end
      end
    end
  end

  // Answered frames show that both domains are clocked and out of reset,
  // so a run that stays in reset can't pass.
  int answered = 0;

  always @(negedge clk_ring) begin
    if (checking && ring_out_valid === 1'b1 && ring_out_sof === 1'b1 && ring_out_data[25:24] === 2'b01) begin
      answered++;
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_controls)) begin
        failures++;
        if (failures <= 20) begin
          $display("%0t: ring controls unknown: ring_out_valid %b, ring_out_sof %b", $time,
                   ring_out_valid, ring_out_sof);
        end
      end
    end
  end

  // one ring frame, driven away from the rising edge
  task automatic ring_frame(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sof = 1'b1;
    ring_in_data = {RING_NODE, op, 2'b00, 8'h5A, address};
    @(negedge clk_ring);
    ring_in_sof = 1'b0;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Every flop starts unknown, so the outputs must be unknown before any
    // reset, or the run is not four-state.
    #0.5;
    if (!$isunknown(cell_controls) || !$isunknown(ring_controls)) begin
      failures++;
      $display("control outputs known before any reset: not a four-state run");
    end

    // Both resets at their minimum length, clocks running. They start unknown
    // so that asserting them is an edge for every flop. The outputs are
    // checked from two ring cycles into the reset on.
    #0.5;
    rst_cell_n = 1'b0;
    rst_ring_n = 1'b0;
    #(2 * RING_PERIOD);
    checking = 1'b1;
    #(RESET_NS - 2 * RING_PERIOD);
    rst_cell_n = 1'b1;
    rst_ring_n = 1'b1;

    // idle, then a read, a write and a read back over the ring
    repeat (20) @(negedge clk_ring);
    ring_frame(2'd1, 16'h0000, 32'h0);
    repeat (10) @(negedge clk_ring);
    ring_frame(2'd2, 16'h0001, 32'h5);
    repeat (10) @(negedge clk_ring);
    ring_frame(2'd1, 16'h0001, 32'h0);
    repeat (TAIL_RING_CYCLES) @(negedge clk_ring);
    checking = 1'b0;

    if (answered != 3) begin
      failures++;
    end
    $display("%0d cell cycles and %0d ring cycles checked, %0d of 3 ring frames answered, %0d failures",
             cell_checks, ring_checks, answered, failures);
    if (failures == 0 && cell_checks > 0 && ring_checks > 0) begin
      $display("X PASS");
    end else begin
      $display("X FAIL");
    end
    $finish;
  end

endmodule
