// Unit testbench of the memory BIST controller and the SRAM wrappers.
`timescale 1ns / 1ps

module porgy_mbist_tb;
  import porgy_pkg::*;

  // Macro 0 256x32, 1 128x64, 2 256x128, 3 64x256, 4 two-port 128x64
  localparam int MACROS = 5;
  localparam int DEPTH = 256;
  localparam logic [16*MACROS-1:0] DEPTHS = {16'd128, 16'd64, 16'd256, 16'd128, 16'd256};
  localparam int TEST_CYCLES = 20 * DEPTH + 9;

  // CLOCK AND RESET
  logic clk;
  logic rst_n = 1'b0;
  logic reset_n_sync;
  logic reset;

  initial begin
    clk = 1'b0;
    forever #0.421 clk = ~clk;
  end

  porgy_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n_sync (reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync;
  end

  // CONTROLLER
  logic                   start = 1'b0;
  logic                   done;
  logic                   fail;
  bist_req_t [MACROS-1:0] bist_req;
  logic [MACROS-1:0]      bist_error;

  porgy_mbist #(
    .MACROS (MACROS),
    .DEPTHS (DEPTHS)
  ) u_mbist (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .scan_en      (1'b0),
    .start        (start),
    .done         (done),
    .fail         (fail),
    .bist_req     (bist_req),
    .bist_error   (bist_error)
  );

  // WRAPPERS
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  logic [31:0]  rdata_256x32;
  logic [63:0]  rdata_128x64;
  logic [127:0] rdata_256x128;
  logic [255:0] rdata_64x256;
  logic [63:0]  rdata_rf;

  porgy_sram_256x32 u_sram_256x32 (
    .clk        (clk),
    .reset      (reset),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[31:0]),
    .rdata      (rdata_256x32),
    .bist_req   (bist_req[0]),
    .bist_error (bist_error[0])
  );

  porgy_sram_128x64 u_sram_128x64 (
    .clk        (clk),
    .reset      (reset),
    .ce         (ce),
    .we         (we),
    .addr       (addr[6:0]),
    .wdata      (wdata[63:0]),
    .rdata      (rdata_128x64),
    .bist_req   (bist_req[1]),
    .bist_error (bist_error[1])
  );

  porgy_sram_256x128 u_sram_256x128 (
    .clk        (clk),
    .reset      (reset),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[127:0]),
    .rdata      (rdata_256x128),
    .bist_req   (bist_req[2]),
    .bist_error (bist_error[2])
  );

  porgy_sram_64x256 u_sram_64x256 (
    .clk        (clk),
    .reset      (reset),
    .ce         (ce),
    .we         (we),
    .addr       (addr[5:0]),
    .wdata      (wdata),
    .rdata      (rdata_64x256),
    .bist_req   (bist_req[3]),
    .bist_error (bist_error[3])
  );

  porgy_rf_128x64 u_rf_128x64 (
    .clk        (clk),
    .reset      (reset),
    .we         (ce & we),
    .waddr      (addr[6:0]),
    .wdata      (wdata[63:0]),
    .re         (ce & ~we),
    .raddr      (addr[6:0]),
    .rdata      (rdata_rf),
    .bist_req   (bist_req[4]),
    .bist_error (bist_error[4])
  );

  // CHECKS
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic int depth_of(input int macro);
    return int'(DEPTHS[16 * macro +: 16]);
  endfunction

  // EXPECTED MARCH SEQUENCE
  typedef struct packed {
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       checkerboard;
  } operation_t;

  logic [10:0] expected_operations[$];         // operation_t

  task automatic add_element(input logic checkerboard, input logic down, input int reads, input logic read_data,
                             input int writes, input logic write_data);
    for (int step = 0; step < DEPTH; step++) begin
      logic [7:0] address;
      address = down ? 8'(DEPTH - 1 - step) : 8'(step);
      if (reads != 0) begin
        expected_operations.push_back({1'b0, address, read_data, checkerboard});
      end
      if (writes != 0) begin
        expected_operations.push_back({1'b1, address, write_data, checkerboard});
      end
    end
  endtask

  task automatic expect_march();
    expected_operations.delete();
    for (int background = 0; background < 2; background++) begin
      add_element(background[0], 1'b0, 0, 1'b0, 1, 1'b0);
      add_element(background[0], 1'b0, 1, 1'b0, 1, 1'b1);
      add_element(background[0], 1'b0, 1, 1'b1, 1, 1'b0);
      add_element(background[0], 1'b1, 1, 1'b0, 1, 1'b1);
      add_element(background[0], 1'b1, 1, 1'b1, 1, 1'b0);
      add_element(background[0], 1'b0, 1, 1'b0, 0, 1'b0);
    end
  endtask

  // REQUEST MONITOR
  // Macro 0 is one of the deepest, so it takes every operation of the march.
  int  operations[MACROS];
  int  error_pulses;
  int  gated_edges;
  bit  monitor_on = 1'b0;

  initial forever begin
    @(posedge clk);
    if (monitor_on) begin
      for (int i = 0; i < MACROS; i++) begin
        if (bist_req[i].ce) begin
          operations[i]++;
        end
        if (bist_req[0].ce) begin
          check(bist_req[i].ce == (int'(bist_req[0].addr) < depth_of(i)), $sformatf("macro %0d ce at address %0d", i, bist_req[0].addr));
        end
        check(!bist_req[i].ce || bist_req[i].enable, $sformatf("macro %0d access without enable", i));
      end
      if (bist_req[0].ce) begin
        if (expected_operations.size() == 0) begin
          check(1'b0, "operation beyond the end of the march");
        end else begin
          operation_t expected;
          expected = expected_operations.pop_front();
          check(bist_req[0].we == expected.we && bist_req[0].addr == expected.addr && bist_req[0].data == expected.data &&
                bist_req[0].checkerboard == expected.checkerboard && bist_req[0].check == ~expected.we,
                $sformatf("operation we %0b addr %0d data %0b checkerboard %0b, expected we %0b addr %0d data %0b checkerboard %0b",
                          bist_req[0].we, bist_req[0].addr, bist_req[0].data, bist_req[0].checkerboard,
                          expected.we, expected.addr, expected.data, expected.checkerboard));
        end
      end
      if (bist_error != '0) begin
        error_pulses++;
      end
    end
  end

  initial forever begin
    @(posedge u_mbist.gclk);
    gated_edges++;
  end

  // FUNCTIONAL ACCESS
  function automatic logic [255:0] word_pattern(input int address);
    return {8{32'h0F1E_2D3C ^ (32'h0101_0101 * address)}};
  endfunction

  task automatic write_word(input logic [7:0] address, input logic [255:0] value);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = address;
    wdata = value;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic read_word(input logic [7:0] address, input logic [255:0] expected);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = address;
    @(negedge clk);
    ce = 1'b0;
    check(rdata_256x32 == expected[31:0], $sformatf("256x32 word %0d reads %h", address, rdata_256x32));
    check(rdata_128x64 == expected[63:0], $sformatf("128x64 word %0d reads %h", address, rdata_128x64));
    check(rdata_256x128 == expected[127:0], $sformatf("256x128 word %0d reads %h", address, rdata_256x128));
    check(rdata_64x256 == expected, $sformatf("64x256 word %0d reads %h", address, rdata_64x256));
    check(rdata_rf == expected[63:0], $sformatf("two-port word %0d reads %h", address, rdata_rf));
  endtask

  // Word 17 is avoided because it carries the injected fault.
  task automatic functional_check();
    for (int address = 0; address < 8; address++) begin
      write_word(8'(address), '1);
    end
    for (int address = 0; address < 8; address++) begin
      write_word(8'(address), word_pattern(address));
    end
    for (int address = 0; address < 8; address++) begin
      read_word(8'(address), word_pattern(address));
    end
  endtask

  // The last march element leaves the checkerboard of background 0 in every word.
  task automatic pattern_check();
    read_word(8'd2, {128{2'b10}});
    read_word(8'd5, {128{2'b01}});
  endtask

  // RESET
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check(!done && !fail, "done or fail set after reset");
    check(bist_error == '0, "bist_error set after reset");
    for (int i = 0; i < MACROS; i++) begin
      check(!bist_req[i].enable && !bist_req[i].ce, $sformatf("macro %0d request active after reset", i));
    end
    check(!u_sram_256x32.bist_select_q && !u_sram_128x64.bist_select_q && !u_sram_256x128.bist_select_q &&
          !u_sram_64x256.bist_select_q && !u_rf_128x64.bist_select_q, "select register set after reset");
  endtask

  // TEST RUN
  task automatic run_test(input logic expect_fail);
    int cycles;
    expect_march();
    for (int i = 0; i < MACROS; i++) begin
      operations[i] = 0;
    end
    error_pulses = 0;
    monitor_on = 1'b1;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done && cycles < 2 * TEST_CYCLES) begin
      @(posedge clk);
      cycles++;
      #0.1;
      if (cycles == 8) begin
        check(u_sram_256x32.bist_select_q && u_sram_64x256.bist_select_q && u_rf_128x64.bist_select_q,
              "select registers not set during the test");
      end
    end
    monitor_on = 1'b0;
    $display("mbist cycles %0d fail %0b error pulses %0d", cycles, fail, error_pulses);

    check(done, "done did not rise");
    check(cycles == TEST_CYCLES, $sformatf("test took %0d cycles, expected %0d", cycles, TEST_CYCLES));
    check(fail == expect_fail, $sformatf("fail is %0b, expected %0b", fail, expect_fail));
    check(expected_operations.size() == 0, $sformatf("%0d march operations missing", expected_operations.size()));
    for (int i = 0; i < MACROS; i++) begin
      check(operations[i] == 20 * depth_of(i), $sformatf("macro %0d took %0d operations", i, operations[i]));
    end
    check(!u_sram_256x32.bist_select_q && !u_sram_128x64.bist_select_q && !u_sram_256x128.bist_select_q &&
          !u_sram_64x256.bist_select_q && !u_rf_128x64.bist_select_q, "select register set at done");

    gated_edges = 0;
    repeat (20) @(posedge clk);
    #0.1;
    check(gated_edges == 0, $sformatf("controller clock ran %0d edges while idle", gated_edges));
    check(done && fail == expect_fail, "result not held after done");
  endtask

  // MAIN
  string expectation;
  logic  expect_fail;

  initial begin
    if (!$value$plusargs("expect=%s", expectation)) begin
      expectation = "pass";
    end
    expect_fail = expectation == "fail";

    apply_reset();
    gated_edges = 0;
    repeat (20) @(posedge clk);
    check(gated_edges == 0, "controller clock runs after reset");
    functional_check();

    run_test(expect_fail);
    pattern_check();

    // A second start clears done and repeats the test.
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    check(!done && !fail, "done or fail not cleared by start");

    // Reset in the middle of a test.
    repeat (1000) @(posedge clk);
    check(bist_req[0].enable, "enable low in the middle of the test");
    apply_reset();
    functional_check();

    run_test(expect_fail);

    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end
    $fatal(1, "TEST FAIL with %0d errors", errors);
  end

  initial begin
    #50000;
    $fatal(1, "TEST FAIL on the watchdog");
  end

endmodule
