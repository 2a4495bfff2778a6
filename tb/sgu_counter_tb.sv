`timescale 1ns/1ps
// Saturation of the event counters, each preloaded near its top by a deposit into its register.
module sgu_counter_tb;

  // SIZES AND CODES
  localparam int LANES       = 16;
  localparam int COUNTERS    = 7;
  localparam int SCAN_CHAINS = 61;

  localparam logic [1:0] GATHER      = 2'd0;
  localparam logic [1:0] SCATTER     = 2'd1;
  localparam logic [1:0] SCATTER_ADD = 2'd2;
  localparam logic [1:0] HISTOGRAM   = 2'd3;

  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] FIRST_COUNTER = 12'h010;   // one word apart, in the order of g_counter

  localparam int SLOT_COUNTER   = 0;
  localparam int BANK_COUNTER   = 1;
  localparam int GATHER_COUNTER = 2;
  localparam int HISTOGRAM_COUNTER = 5;
  localparam int WRAP_COUNTER   = 6;

  localparam logic [31:0] TOP          = 32'hFFFF_FFFF;
  localparam logic [31:0] MEASURE_BASE = 32'hFFFF_0000;
  localparam int          SWEEP_CYCLES = 32;
  localparam realtime     WATCHDOG_NS  = 60_000.0;     // four times a run

  // PORTS
  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic                   req_valid = 1'b0;
  wire                    req_ready;
  logic [1:0]             req_opcode = '0;
  logic [LANES-1:0]       req_mask = '0;
  logic [31:0]            req_base = '0;
  logic [LANES*16-1:0]    req_index = '0;
  logic [LANES*32-1:0]    req_data = '0;
  wire                    ret_valid;
  wire  [LANES*32-1:0]    ret_data;
  logic                   apb_sel = 1'b0;
  logic                   apb_enable = 1'b0;
  logic                   apb_write = 1'b0;
  logic [11:0]            apb_addr = '0;
  logic [31:0]            apb_wdata = '0;
  wire  [31:0]            apb_rdata;
  wire                    apb_ready;
  wire                    apb_slverr;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .ret_ready  (1'b1),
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
    .scan_out   (scan_out)
  );

  // CLOCKS
  // clk 943 ps, pclk 10 ns at a phase set by the seed
  int      seed = 1;
  realtime pclk_phase_ns = 3.0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom_range(300, 9700)) / 1000.0;
    fork
      forever begin
        #0.471 clk = 1'b1;
        #0.472 clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #5.0 pclk = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  // REPORTING
  int  errors = 0;
  bit  finished = 0;
  string case_name = "power-up";

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, %s: %s", $realtime, case_name, message);
    if (errors >= 12 && !finished) begin
      finished = 1;
      $error("BENCH FAIL %0d errors, the first in the log above", errors);
      $finish;
    end
  endfunction

  task automatic finish();
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors, the first in the log above", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    if (!finished) begin
      finished = 1;
      $error("BENCH FAIL watchdog: case %s still running after %0.0f ns", case_name, WATCHDOG_NS);
      $finish;
    end
  end

  // PRELOAD
  // A counter is preloaded in the low phase of clk on an idle unit, so that its gated clock is
  // low and stays low over the next edge, which the preload checks. On the RTL, count_q is forced
  // and released at once, and as a variable it keeps the value until its next clock edge. In a
  // netlist, each flip-flop keeps the register bit's name, but the kit's model holds its state
  // in a sequential primitive, which no statement can write. The model's inner net int_fwire_d,
  // which carries D inverted, is forced to the inverted bit, a rising edge is forced on its inner
  // clock net delayed_CLK, and both are released while the real clock is low.
  logic [31:0] preload_value;
  logic [31:0] stored;
  bit          clock_low;

`ifdef GATE_NETLIST
  `define COUNT_FLOP(K, B, PIN) dut.\u_csr.g_counter[``K``].count_q[``B``]$_DFF_P_ .PIN

  // Step 0 checks the cell's clock, 1 forces D, 2 forces a clock edge, 3 releases, 4 reads back.
  `define FLOP_STEP(K, B) \
    case (step) \
      0: clock_low &= `COUNT_FLOP(K, B, CLK) === 1'b0; \
      1: force `COUNT_FLOP(K, B, int_fwire_d) = ~preload_value[B]; \
      2: force `COUNT_FLOP(K, B, delayed_CLK) = 1'b1; \
      3: begin \
        release `COUNT_FLOP(K, B, delayed_CLK); \
        release `COUNT_FLOP(K, B, int_fwire_d); \
      end \
      default: stored[B] = ~`COUNT_FLOP(K, B, QN); \
    endcase

  `define COUNTER_STEP(K) begin \
    `FLOP_STEP(K, 0) `FLOP_STEP(K, 1) `FLOP_STEP(K, 2) `FLOP_STEP(K, 3) \
    `FLOP_STEP(K, 4) `FLOP_STEP(K, 5) `FLOP_STEP(K, 6) `FLOP_STEP(K, 7) \
    `FLOP_STEP(K, 8) `FLOP_STEP(K, 9) `FLOP_STEP(K, 10) `FLOP_STEP(K, 11) \
    `FLOP_STEP(K, 12) `FLOP_STEP(K, 13) `FLOP_STEP(K, 14) `FLOP_STEP(K, 15) \
    `FLOP_STEP(K, 16) `FLOP_STEP(K, 17) `FLOP_STEP(K, 18) `FLOP_STEP(K, 19) \
    `FLOP_STEP(K, 20) `FLOP_STEP(K, 21) `FLOP_STEP(K, 22) `FLOP_STEP(K, 23) \
    `FLOP_STEP(K, 24) `FLOP_STEP(K, 25) `FLOP_STEP(K, 26) `FLOP_STEP(K, 27) \
    `FLOP_STEP(K, 28) `FLOP_STEP(K, 29) `FLOP_STEP(K, 30) `FLOP_STEP(K, 31) \
  end

  task automatic register_step(int counter, int step);
    case (counter)
      0: `COUNTER_STEP(0)
      1: `COUNTER_STEP(1)
      2: `COUNTER_STEP(2)
      3: `COUNTER_STEP(3)
      4: `COUNTER_STEP(4)
      5: `COUNTER_STEP(5)
      default: `COUNTER_STEP(6)
    endcase
  endtask

  task automatic deposit(int counter);
    clock_low = 1;
    register_step(counter, 0);
    if (!clock_low)
      fail($sformatf("counter %0d: a flip-flop's clock is high at the preload", counter));
    register_step(counter, 1);
    #0.05;
    register_step(counter, 2);
    #0.05;
    register_step(counter, 3);
  endtask

  task automatic read_register(int counter);
    register_step(counter, 4);
  endtask
`else
  wire [31:0] count [COUNTERS];
  wire        counter_clk [COUNTERS];
  event       deposit_event;
  int         deposit_counter;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_access
    assign count[k] = dut.u_csr.g_counter[k].count_q;
    assign counter_clk[k] = dut.u_csr.g_counter[k].counter_clk;

    always @(deposit_event)
      if (deposit_counter == k) begin
        force dut.u_csr.g_counter[k].count_q = preload_value;
        release dut.u_csr.g_counter[k].count_q;
      end
  end

  task automatic deposit(int counter);
    if (counter_clk[counter] !== 1'b0)
      fail($sformatf("counter %0d: its clock is high at the preload", counter));
    deposit_counter = counter;
    ->deposit_event;
    #0.05;
  endtask

  task automatic read_register(int counter);
    stored = count[counter];
  endtask
`endif

  // The value must be in the register at once, and still there after the next clk edge.
  task automatic preload(int counter, logic [31:0] value);
    @(negedge clk);
    #0.05;
    preload_value = value;
    deposit(counter);
    read_register(counter);
    if (stored !== value)
      fail($sformatf("counter %0d holds %h after a preload of %h", counter, stored, value));
    @(negedge clk);
    read_register(counter);
    if (stored !== value)
      fail($sformatf("counter %0d went from %h to %h in the cycle after its preload", counter, value, stored));
  endtask

  // REQUESTS
  // Inputs change on the falling edge and outputs are sampled there, so that a netlist's
  // flip-flops, which switch on the rising edge itself, give no race.
  typedef struct {
    logic [1:0]             opcode;
    logic [LANES-1:0]       mask;
    logic [31:0]            base;
    logic [LANES-1:0][15:0] index;
    logic [LANES-1:0][31:0] data;
  } request_t;

  int unsigned gathers_sent = 0;
  int unsigned returns_seen = 0;

  always @(negedge clk)
    if (ret_valid === 1'b1)
      returns_seen++;

  function automatic request_t make_request(logic [1:0] opcode, logic [LANES-1:0] mask, logic [31:0] base);
    request_t request;
    request.opcode = opcode;
    request.mask = mask;
    request.base = base;
    for (int lane = 0; lane < LANES; lane++) begin
      request.index[lane] = 16'(lane);
      request.data[lane] = 32'd1;
    end
    return request;
  endfunction

  // Called in the low phase of clk, and returns in the low phase after the handshake edge.
  task automatic present(request_t request);
    int waited = 0;
    req_valid = 1'b1;
    req_opcode = request.opcode;
    req_mask = request.mask;
    req_base = request.base;
    req_index = request.index;
    req_data = request.data;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail("req_ready stayed low for 200 cycles");
        break;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    if (request.opcode == GATHER)
      gathers_sent++;
  endtask

  task automatic send(request_t request);
    @(negedge clk);
    present(request);
  endtask

  // Every gather has returned and the event counts, the latest of which comes a few cycles
  // after a bank stall, have settled.
  task automatic settle();
    int waited = 0;
    while (returns_seen != gathers_sent && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (returns_seen != gathers_sent)
      fail($sformatf("%0d gathers sent, %0d returned", gathers_sent, returns_seen));
    repeat (48) @(negedge clk);
  endtask

  // APB MASTER
  // Called in the low phase of pclk.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 64);
    rdata = apb_rdata;
    if (apb_ready !== 1'b1)
      fail($sformatf("APB access to %h did not complete", address));
    else if (apb_slverr !== 1'b0)
      fail($sformatf("APB access to %h ended with slverr", address));
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] unused;
    @(negedge pclk);
    apb_access(1'b1, CTRL, value, unused);
  endtask

  function automatic logic [11:0] counter_address(int counter);
    return FIRST_COUNTER + 12'(4 * counter);
  endfunction

  task automatic read_counter(int counter, output logic [31:0] value);
    @(negedge pclk);
    apb_access(1'b0, counter_address(counter), 32'h0, value);
  endtask

  task automatic expect_counter(int counter, logic [31:0] expected, string what);
    logic [31:0] value;
    read_counter(counter, value);
    if (value !== expected)
      fail($sformatf("counter %0d %s: read %h, expected %h", counter, what, value, expected));
  endtask

  // EVENTS
  // Words 0x100 to 0x10F, and 0x300, 0x320, 0x340 and 0x360 in bank 0, are written first.
  function automatic request_t stimulus(int counter);
    request_t request;
    case (counter)
      // lanes 0 and 1 of slot group 0 on partition 0
      SLOT_COUNTER: begin
        request = make_request(GATHER, 16'h0003, 32'h100);
        request.index[1] = 16'd4;
      end
      // four rows of bank 0 in one scatter-add
      BANK_COUNTER: begin
        request = make_request(SCATTER_ADD, 16'h1111, 32'h300);
        for (int lane = 0; lane < LANES; lane++)
          request.index[lane] = 16'((lane / 4) * 32);
      end
      // every lane past word 8191
      WRAP_COUNTER: request = make_request(GATHER, 16'hFFFF, 32'h0001_0100);
      default: request = make_request(2'(counter - GATHER_COUNTER), 16'h0001, 32'h100 + 32'(counter));
    endcase
    return request;
  endfunction

  task automatic initialize_memory();
    request_t request = make_request(SCATTER, 16'hFFFF, 32'h100);
    send(request);
    request = stimulus(BANK_COUNTER);
    request.opcode = SCATTER;
    send(request);
    settle();
  endtask

  // CASES

  // Counters that step by one. The events of one stimulus are measured well below the top, the
  // counter is then preloaded that far below the top, and further events must leave it there.
  task automatic one_step_case(int counter);
    logic [31:0] value;
    logic [31:0] events;
    case_name = $sformatf("counter %0d, steps of one", counter);
    preload(counter, MEASURE_BASE);
    send(stimulus(counter));
    settle();
    read_counter(counter, value);
    events = value - MEASURE_BASE;
    $display("counter %0d: %0d events per stimulus", counter, events);
    if (events == 0 || events > 64 || (counter >= GATHER_COUNTER && events != 1)) begin
      fail($sformatf("the stimulus gave %0d events", events));
      return;
    end

    preload(counter, TOP - events);
    send(stimulus(counter));
    settle();
    expect_counter(counter, TOP, "after reaching the top");

    repeat (2)
      send(stimulus(counter));
    settle();
    expect_counter(counter, TOP, "after further events at the top");
  endtask

  // Additions of several lanes: one that lands on the top, one that passes it, and one at the top.
  task automatic wrapped_lanes_case();
    request_t five_lanes = stimulus(WRAP_COUNTER);
    five_lanes.mask = 16'h001F;
    case_name = "wrapped lanes";
    preload(WRAP_COUNTER, MEASURE_BASE);
    send(stimulus(WRAP_COUNTER));
    settle();
    expect_counter(WRAP_COUNTER, MEASURE_BASE + 32'd16, "after 16 wrapped lanes");

    preload(WRAP_COUNTER, TOP - 32'd16);
    send(stimulus(WRAP_COUNTER));
    settle();
    expect_counter(WRAP_COUNTER, TOP, "after 16 lanes from 0xFFFF_FFEF");

    preload(WRAP_COUNTER, 32'hFFFF_FFF8);
    send(stimulus(WRAP_COUNTER));
    settle();
    expect_counter(WRAP_COUNTER, TOP, "after 16 lanes from 0xFFFF_FFF8");

    send(five_lanes);
    settle();
    expect_counter(WRAP_COUNTER, TOP, "after 5 more lanes at the top");
  endtask

  // With counting disabled, saturated counters stay and one just below the top does not move.
  task automatic disabled_case();
    case_name = "counting disabled";
    preload(GATHER_COUNTER, TOP);
    preload(WRAP_COUNTER, TOP);
    preload(HISTOGRAM_COUNTER, TOP - 32'd1);
    write_ctrl(32'h0);
    send(stimulus(WRAP_COUNTER));
    send(stimulus(HISTOGRAM_COUNTER));
    settle();
    expect_counter(GATHER_COUNTER, TOP, "with counting disabled");
    expect_counter(WRAP_COUNTER, TOP, "with counting disabled");
    expect_counter(HISTOGRAM_COUNTER, TOP - 32'd1, "with counting disabled");

    write_ctrl(32'h1);
    repeat (2)
      send(stimulus(HISTOGRAM_COUNTER));
    send(stimulus(WRAP_COUNTER));
    settle();
    expect_counter(HISTOGRAM_COUNTER, TOP, "after counting is enabled again");
    expect_counter(WRAP_COUNTER, TOP, "after counting is enabled again");
  endtask

  // Clear and core reset after saturation. Counting then starts again from 0.
  task automatic clear_case();
    case_name = "clear after saturation";
    for (int counter = 0; counter < COUNTERS; counter++)
      preload(counter, TOP);
    send(stimulus(GATHER_COUNTER));
    settle();
    expect_counter(GATHER_COUNTER, TOP, "before the clear");
    write_ctrl(32'h5);
    for (int counter = 0; counter < COUNTERS; counter++)
      expect_counter(counter, 32'h0, "after the clear");
    send(stimulus(GATHER_COUNTER));
    send(stimulus(WRAP_COUNTER));
    settle();
    expect_counter(GATHER_COUNTER, 32'd2, "counting again after the clear");
    expect_counter(WRAP_COUNTER, 32'd16, "counting again after the clear");

    case_name = "core reset after saturation";
    for (int counter = 0; counter < COUNTERS; counter++)
      preload(counter, TOP);
    core_reset();
    for (int counter = 0; counter < COUNTERS; counter++)
      expect_counter(counter, 32'h0, "after the core reset");
  endtask

  // A read whose snapshot falls on the saturating edge returns the value at one edge of the
  // access (interface specification, Transfers between the clocks), so it gives the old value
  // or the saturated one. The events are moved one cycle at a time across a read started at a
  // fixed pclk edge, and reads must have returned both.
  task automatic read_sweep_case(int counter, logic [31:0] start, request_t request, int vectors);
    logic [31:0] value;
    int old_reads = 0;
    int new_reads = 0;
    case_name = $sformatf("counter %0d, read across saturation", counter);
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      preload(counter, start);
      @(negedge pclk);
      fork
        begin
          @(negedge pclk);
          apb_access(1'b0, counter_address(counter), 32'h0, value);
        end
        begin
          repeat (delay + 1)
            @(negedge clk);
          repeat (vectors)
            present(request);
        end
      join
      settle();
      if (value === start)
        old_reads++;
      else if (value === TOP)
        new_reads++;
      else
        fail($sformatf("events sent from cycle %0d of the sweep: read %h, expected %h or %h", delay, value, start, TOP));
      expect_counter(counter, TOP, "after the read");
    end
    $display("counter %0d: %0d reads gave %h, %0d gave %h", counter, old_reads, start, new_reads, TOP);
    if (old_reads == 0 || new_reads == 0)
      fail("the reads did not fall on both sides of the saturating edge");
  endtask

  // RESETS

  task automatic core_reset();
    int waited = 0;
    @(negedge clk);
    rst_n = 1'b0;
    #60.0;
    @(negedge clk);
    rst_n = 1'b1;
    while (req_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1)
      fail("req_ready did not rise after the core reset");
    repeat (8) @(negedge pclk);
  endtask

  task automatic power_up();
    int waited = 0;
    #45.0;
    @(negedge pclk);
    presetn = 1'b1;
    #25.0;
    @(negedge clk);
    rst_n = 1'b1;
    while (req_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1)
      fail("req_ready did not rise after power-up");
    repeat (4) @(negedge pclk);
  endtask

  // RUN
  initial begin
`ifdef GATE_NETLIST
    $display("counter saturation, gate netlist, seed %0d, pclk phase %0.3f ns", seed, pclk_phase_ns);
`else
    $display("counter saturation, RTL, seed %0d, pclk phase %0.3f ns", seed, pclk_phase_ns);
`endif
    power_up();
    case_name = "memory set-up";
    initialize_memory();

    for (int counter = 0; counter < WRAP_COUNTER; counter++)
      one_step_case(counter);
    wrapped_lanes_case();
    disabled_case();
    clear_case();
    read_sweep_case(WRAP_COUNTER, 32'hFFFF_FFF8, stimulus(WRAP_COUNTER), 1);
    read_sweep_case(GATHER_COUNTER, TOP - 32'd1, stimulus(GATHER_COUNTER), 2);

    $display("counter saturation: %0.0f ns, %0d gathers returned", $realtime, returns_seen);
    finish();
  end

endmodule
