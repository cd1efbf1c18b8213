// Bank select testbench: each SRAM bank beside a copy whose port-1 select is held, on the same random accesses.
`timescale 1ns / 1ps
`default_nettype none

module bank_select_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // STIMULUS
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [3:0]  port0_write_mask;
  logic [31:0] port0_write_data;
  logic        port1_enable;
  logic [8:0]  port1_address;

  logic [31:0] map_data;
  logic [31:0] map_copy_data;
  logic [31:0] log_data;
  logic [31:0] log_copy_data;

  map_bank u_map (
      .clk             (clk),
      .test_enable     (1'b0),
      .port0_write     (port0_write),
      .port0_address   (port0_address),
      .port0_write_mask(port0_write_mask),
      .port0_write_data(port0_write_data),
      .port1_enable    (port1_enable),
      .port1_address   (port1_address),
      .port1_read_data (map_data)
  );

  map_bank_copy u_map_copy (
      .clk             (clk),
      .test_enable     (1'b0),
      .port0_write     (port0_write),
      .port0_address   (port0_address),
      .port0_write_mask(port0_write_mask),
      .port0_write_data(port0_write_data),
      .port1_enable    (port1_enable),
      .port1_address   (port1_address),
      .port1_read_data (map_copy_data)
  );

  log_bank u_log (
      .clk             (clk),
      .test_enable     (1'b0),
      .port0_write     (port0_write),
      .port0_address   (port0_address),
      .port0_write_data(port0_write_data),
      .port1_enable    (port1_enable),
      .port1_address   (port1_address),
      .port1_read_data (log_data)
  );

  log_bank_copy u_log_copy (
      .clk             (clk),
      .test_enable     (1'b0),
      .port0_write     (port0_write),
      .port0_address   (port0_address),
      .port0_write_data(port0_write_data),
      .port1_enable    (port1_enable),
      .port1_address   (port1_address),
      .port1_read_data (log_copy_data)
  );

  // SEQUENCE
  // Reads are offered in about half the cycles, so that many cycles leave
  // port 1 unselected between reads. A write never meets a read of its own
  // word, which the banks leave undefined.
  int errors = 0;
  int reads = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    port0_write = 1'b0;
    port1_enable = 1'b0;
    port0_address = '0;
    port1_address = '0;
    port0_write_mask = '0;
    port0_write_data = '0;
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      port0_write      = 1'b1;
      port0_address    = 9'(address);
      port0_write_mask = 4'hf;
      port0_write_data = $urandom;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      port0_write      = ($urandom_range(3) == 0);
      port0_address    = 9'($urandom);
      port0_write_mask = 4'($urandom);
      port0_write_data = $urandom;
      port1_enable     = $urandom_range(1);
      port1_address    = 9'($urandom);
      if (port0_write && port1_enable && (port0_address == port1_address)) begin
        port1_address = port1_address + 9'd1;
      end
      reads += int'(port1_enable);
    end
    @(negedge clk);
    port0_write  = 1'b0;
    port1_enable = 1'b0;
    repeat (4) @(negedge clk);
    if (reads < CYCLES / 4) begin
      $display("BENCH FAIL only %0d reads offered", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("bank_select_tb: %0d cycles, %0d reads, read data equal in every cycle", CYCLES, reads);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // COMPARE
  always @(posedge clk) begin
    #1;
    if (!$isunknown({map_data, log_data}) && ((map_data !== map_copy_data) || (log_data !== log_copy_data))) begin
      if (errors < 10) begin
        $display("BENCH FAIL at %0t: map %h against %h, log %h against %h", $time, map_data, map_copy_data, log_data,
                 log_copy_data);
      end
      errors++;
    end
  end

endmodule
