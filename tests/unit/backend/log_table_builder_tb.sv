// Log table builder testbench: the table read back against the spec's rule.
`timescale 1ns / 1ps

module log_table_builder_tb;

  localparam real HALF = 4.8075;

  // CLOCK AND RESET
  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF);
      clk = !clk;
    end
  end

  // DUT
  logic [1:0]       write;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic             table_ready;
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_address;
  logic [1:0][31:0] read_data;

  log_table_builder dut (
      .clk          (clk),
      .reset        (reset),
      .write        (write),
      .write_address(write_address),
      .write_data   (write_data),
      .table_ready  (table_ready)
  );

  for (genvar b = 0; b < 2; b++) begin : banks
    log_bank u_bank (
        .clk             (clk),
        .test_enable     (1'b0),
        .port0_write     (write[b]),
        .port0_address   (write_address),
        .port0_write_data(write_data),
        .port1_enable    (read_enable[b]),
        .port1_address   (read_address[b]),
        .port1_read_data (read_data[b])
    );
  end


  // REFERENCE
  // m[0] = 1, m[1..9] = 0, m[n + 10] = m[n + 3] xor m[n]; window p holds
  // m[p + t] in bit t.
  logic [31:0] expected [1024];

  function automatic void build_reference();
    logic sequence_bits [1023];
    for (int n = 0; n < 1023; n++) begin
      sequence_bits[n] = (n == 0);
      if (n >= 10) begin
        sequence_bits[n] = sequence_bits[n - 7] ^ sequence_bits[n - 10];
      end
    end
    for (int w = 0; w < 1024; w++) begin
      expected[w] = 32'hxxxx_xxxx;
    end
    for (int p = 0; p < 1023; p++) begin
      int window;
      window = 0;
      for (int t = 0; t < 10; t++) begin
        window |= int'(sequence_bits[(p + t) % 1023]) << t;
      end
      expected[window] = {21'd0, 1'b1, 10'(p)};
    end
    expected[0] = 32'd0;
  endfunction

  // CHECKS
  int errors;
  int cycles_since_reset;
  int writes_seen [1024];

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (reset) begin
      cycles_since_reset <= 0;
    end else begin
      cycles_since_reset <= cycles_since_reset + 1;
      if (write == 2'b11) begin
        fail("both banks written in one cycle");
      end
      if (write != 2'b00) begin
        if (table_ready) begin
          fail("write after table_ready");
        end
        writes_seen[{write[1], write_address}]++;
      end
      if (table_ready != (cycles_since_reset >= 1024)) begin
        fail($sformatf("table_ready %0d at cycle %0d after reset", table_ready, cycles_since_reset));
      end
    end
  end

  task automatic clear_counts();
    for (int w = 0; w < 1024; w++) begin
      writes_seen[w] = 0;
    end
  endtask

  task automatic read_back(input string label);
    for (int w = 0; w < 1024; w++) begin
      if (writes_seen[w] != 1) begin
        fail($sformatf("%s: entry %0d written %0d times", label, w, writes_seen[w]));
      end
    end
    for (int w = 0; w < 1024; w++) begin
      @(negedge clk);
      read_enable        = 2'(1 << w[9]);
      read_address[w[9]] = w[8:0];
      @(negedge clk);
      read_enable = 2'b00;
      @(negedge clk);
      if (read_data[w[9]] !== expected[w]) begin
        fail($sformatf("%s: entry %0d reads %h, expected %h", label, w, read_data[w[9]], expected[w]));
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] model_table [1024];

  initial begin
    errors      = 0;
    read_enable = 2'b00;
    read_address = '0;
    build_reference();
    $readmemh("tests/cases/log_table.hex", model_table);
    for (int w = 0; w < 1024; w++) begin
      if (model_table[w] !== expected[w]) begin
        fail($sformatf("model table entry %0d is %h, the bench has %h", w, model_table[w], expected[w]));
      end
    end

    // First build.
    clear_counts();
    reset = 1'b1;
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;
    wait (table_ready);
    repeat (5) @(posedge clk);
    read_back("first build");

    // A reset in mid-build starts over, and a reset after the build rebuilds.
    for (int trial = 0; trial < 2; trial++) begin
      @(negedge clk);
      reset = 1'b1;
      @(negedge clk);
      reset = 1'b0;
      if (trial == 0) begin
        repeat (517) @(posedge clk);
        @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
      end
      clear_counts();
      @(posedge clk);
      if (table_ready) begin
        fail("table_ready high right after reset");
      end
      wait (table_ready);
      repeat (3) @(posedge clk);
      read_back(trial == 0 ? "rebuild after mid-build reset" : "rebuild after full build");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(HALF * 2 * 20000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
