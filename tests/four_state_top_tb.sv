`timescale 1ps / 1ps

module four_state_top_tb;

  import sgu_pkg::*;

  localparam int HALF_PERIOD = 471;  // 943 ps clock, low phase 472
  localparam int PCLK_HALF_PERIOD = 5000;
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [1:0] req_opcode = '0;
  logic [LANES-1:0] req_mask = '0;
  logic [31:0] req_base = '0;
  logic [LANES*16-1:0] req_index = '0;
  logic [LANES*32-1:0] req_data = '0;
  logic ret_ready = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire req_ready;
  wire ret_valid;
  wire [LANES*32-1:0] ret_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  always begin
    #HALF_PERIOD clk = 1'b1;
    #(HALF_PERIOD + 1) clk = 1'b0;
  end
  always #PCLK_HALF_PERIOD pclk = ~pclk;

  sgu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_opcode (req_opcode),
    .req_mask   (req_mask),
    .req_base   (req_base),
    .req_index  (req_index),
    .req_data   (req_data),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // RESETS
  // Both at their shortest: rst_n for 6 pclk periods (63 core cycles), presetn for 4.
  initial begin
    #40000 presetn = 1'b1;
    #20000 rst_n = 1'b1;
  end

  // CHECKS
  int cycles;
  int unknown;
  int returns;
  int accesses;
  bit core_checked;
  bit apb_checked;

  always @(negedge clk) if (core_checked) begin
    if ($isunknown({req_ready, ret_valid})) begin
      if (unknown < 10) $display("unknown at %0t ps: req_ready %b ret_valid %b", $time, req_ready, ret_valid);
      unknown++;
    end
    if (ret_valid === 1'b1 && ret_ready) returns++;
  end

  always @(negedge pclk) if (apb_checked) begin
    if ($isunknown({apb_ready, apb_slverr})) begin
      if (unknown < 10) $display("unknown at %0t ps: apb_ready %b apb_slverr %b", $time, apb_ready, apb_slverr);
      unknown++;
    end
  end

  // APB
  // Reads of ID, STATUS and an unmapped word, and a write of CTRL, one after the other.
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge pclk);
      if (apb_ready === 1'b1) break;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    accesses++;
  endtask

  initial begin
    @(posedge presetn);
    @(negedge pclk);
    apb_checked = 1'b1;
    forever begin
      apb_access(1'b0, 12'h000, '0);
      apb_access(1'b0, 12'h008, '0);
      apb_access(1'b1, 12'h004, 32'h1);
      apb_access(1'b0, 12'hffc, '0);
    end
  end

  // REQUESTS
  // Idle cycles, then random vectors and random return back-pressure.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
    @(posedge rst_n);
    @(negedge clk);
    core_checked = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      req_valid = cycle >= IDLE_CYCLES && $urandom_range(1) == 1;
      req_opcode = 2'($urandom);
      req_mask = 16'($urandom);
      req_base = $urandom;
      foreach (req_index[bit_index]) req_index[bit_index] = 1'($urandom);
      foreach (req_data[bit_index]) req_data[bit_index] = 1'($urandom);
      ret_ready = $urandom_range(3) != 0;
    end

    if (unknown != 0) $error("FOUR STATE FAIL: %0d samples of an unknown control output", unknown);
    else $display("FOUR STATE PASS: %0d core cycles after reset, %0d idle, %0d returns, %0d APB accesses, no unknown control output",
                  cycles, IDLE_CYCLES, returns, accesses);
    $finish;
  end

endmodule
