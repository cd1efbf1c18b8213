// AXI4-Lite protocol of the register port, passing one operation at a time to the core.
module axi_lite_slave (
    input  logic        axi_clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        axi_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        core_available,

    // Bits 1:0 of both addresses are ignored, since every register is a word.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        request,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_write_data,
    output logic [3:0]  request_write_strobe,
    input  logic        request_ack,
    input  logic [31:0] request_read_data,
    input  logic        request_error
);

  // CHANNEL EVENTS
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_take  = s_axi_bvalid && s_axi_bready;
  assign r_take  = s_axi_rvalid && s_axi_rready;

  // HELD TRANSFERS
  // A channel stays held from its handshake until the response of its
  // transfer is taken, so its ready stays low for that time.
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic [9:0] write_address;
  logic [9:0] read_address;

  assign aw_held_next = (aw_held || aw_take) && !b_take;
  assign w_held_next  = (w_held || w_take) && !b_take;
  assign ar_held_next = (ar_held || ar_take) && !r_take;

  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      aw_held              <= 1'b0;
      w_held               <= 1'b0;
      ar_held              <= 1'b0;
      write_address        <= '0;
      read_address         <= '0;
      request_write_data   <= '0;
      request_write_strobe <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
      if (aw_take) begin
        write_address <= s_axi_awaddr[11:2];
      end
      if (w_take) begin
        request_write_data   <= s_axi_wdata;
        request_write_strobe <= s_axi_wstrb;
      end
      if (ar_take) begin
        read_address <= s_axi_araddr[11:2];
      end
    end
  end

  assign request_address = request_write ? write_address : read_address;

  // READIES
  // The readies load core_available on the same edge as port_open, so a
  // ready is never high while the port is closed.
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= core_available && !aw_held_next;
      s_axi_wready  <= core_available && !w_held_next;
      s_axi_arready <= core_available && !ar_held_next;
    end
  end

  // PORT STATE
  logic port_open;
  logic write_failed;
  logic write_pending;
  logic read_pending;

  assign write_pending = aw_held && w_held && !s_axi_bvalid && !(request && request_write);
  assign read_pending  = ar_held && !s_axi_rvalid && !(request && !request_write);

  // A write that was partly accepted when the port closed belongs to the
  // core before its reset, so it is answered with SLVERR once complete.
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      port_open    <= 1'b0;
      write_failed <= 1'b0;
    end else begin
      port_open    <= core_available;
      write_failed <= (write_failed || (!port_open && (aw_held || w_held))) && !b_take;
    end
  end

  // OPERATION AND RESPONSES
  logic request_done;
  logic response_error;
  logic write_error;
  logic read_error;

  assign request_done   = request && (request_ack || !port_open);
  assign response_error = !request_ack || request_error;

  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_error   <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      read_error    <= 1'b0;
      s_axi_rdata   <= '0;
    end else begin
      if (b_take) begin
        s_axi_bvalid <= 1'b0;
      end
      if (r_take) begin
        s_axi_rvalid <= 1'b0;
      end

      if (request_done) begin
        request <= 1'b0;
        if (request_write) begin
          s_axi_bvalid <= 1'b1;
          write_error  <= response_error;
        end else begin
          s_axi_rvalid <= 1'b1;
          read_error   <= response_error;
          s_axi_rdata  <= response_error ? 32'd0 : request_read_data;
        end
      end else if (!request) begin
        if (write_pending && (write_failed || !port_open)) begin
          s_axi_bvalid <= 1'b1;
          write_error  <= 1'b1;
        end else if (read_pending && !port_open) begin
          s_axi_rvalid <= 1'b1;
          read_error   <= 1'b1;
          s_axi_rdata  <= 32'd0;
        end else if (core_available && !request_ack) begin
          // The write goes first, so a read presented with it returns the new value.
          if (write_pending) begin
            request       <= 1'b1;
            request_write <= 1'b1;
          end else if (read_pending) begin
            request       <= 1'b1;
            request_write <= 1'b0;
          end
        end
      end
    end
  end

  // Responses are OKAY or SLVERR, so bit 0 is always 0.
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // CHECKS
  closed_port_accepts_nothing : assert property (
      @(posedge axi_clk) disable iff (axi_reset) (aw_take || w_take || ar_take) |-> port_open
  );

  request_waits_for_ack_low : assert property (
      @(posedge axi_clk) disable iff (axi_reset) $rose(request) |-> $past(!request_ack)
  );

  request_held_stable : assert property (
      @(posedge axi_clk) disable iff (axi_reset) request && $past(request) |->
          $stable(request_write) && $stable(request_address)
  );

  write_data_held_stable : assert property (
      @(posedge axi_clk) disable iff (axi_reset) request && $past(request) && request_write |->
          $stable(request_write_data) && $stable(request_write_strobe)
  );

endmodule
