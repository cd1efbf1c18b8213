// Activity counters for the power record, bound into the RTL of the workload run.
package power_activity;

  // Set at the edge after the first accepted frame start, and cleared at the
  // edge after the position word that matches the last frame started. Both
  // change by nonblocking assignment, so every counter sees the same value at
  // an edge.
  bit in_frames = 1'b0;
  bit frames_seen = 1'b0;

endpackage

// RUN AND FRAME WINDOW
module power_run_monitor (
    input logic clk,
    input logic pix_valid,
    input logic pix_ready,
    input logic pix_frame_start,
    input logic pos_valid
);

  longint unsigned cycles = 0;
  longint unsigned frame_cycles = 0;
  longint unsigned frames_started = 0;
  longint unsigned words = 0;
  longint unsigned first_start = 0;
  longint unsigned last_word = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (power_activity::in_frames) begin
      frame_cycles <= frame_cycles + 1;
    end

    if (pix_valid === 1'b1 && pix_ready === 1'b1 && pix_frame_start === 1'b1) begin
      frames_started <= frames_started + 1;
      if (!power_activity::frames_seen) begin
        power_activity::frames_seen <= 1'b1;
        power_activity::in_frames <= 1'b1;
        first_start <= cycles;
      end
    end

    if (pos_valid === 1'b1) begin
      words <= words + 1;
      last_word <= cycles;
      if (words + 1 >= frames_started) begin
        power_activity::in_frames <= 1'b0;
      end
    end
  end

  final begin
    $display("POWER run cycles %0d frame_cycles %0d frames %0d words %0d first_start %0d last_word %0d",
             cycles, frame_cycles, frames_started, words, first_start, last_word);
  end

endmodule

// CLOCK GATES
// A cycle is open when the gate's latch holds enable or test_enable high at
// the rising edge of its own clock input. That input is itself gated for the
// gates inside a gated unit, so the count is of root cycles that reach the
// gate's registers.
module power_gate_counter (
    input logic clk,
    input logic enable,
    input logic test_enable
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;
  longint unsigned unknown = 0;
  longint unsigned frame_cycles = 0;
  longint unsigned frame_open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (power_activity::in_frames) begin
      frame_cycles <= frame_cycles + 1;
    end
    if (enable === 1'b1 || test_enable === 1'b1) begin
      open <= open + 1;
      if (power_activity::in_frames) begin
        frame_open <= frame_open + 1;
      end
    end else if (!(enable === 1'b0 && test_enable === 1'b0)) begin
      unknown <= unknown + 1;
    end
  end

  final begin
    $display("POWER gate %m open %0d cycles %0d unknown %0d frame_open %0d frame_cycles %0d",
             open, cycles, unknown, frame_open, frame_cycles);
  end

endmodule

// SRAM PORTS
// Port 0 is counted at clk0 and port 1 at clk1, as the macro samples them.
module power_sram_counter (
    input logic clk0,
    input logic csb0,
    input logic web0,
    input logic clk1,
    input logic csb1
);

  longint unsigned cycles = 0;
  longint unsigned port0_reads = 0;
  longint unsigned port0_writes = 0;
  longint unsigned port1_reads = 0;
  longint unsigned frame_cycles = 0;
  longint unsigned frame_port0 = 0;
  longint unsigned frame_port1 = 0;

  always @(posedge clk0) begin
    cycles <= cycles + 1;
    if (power_activity::in_frames) begin
      frame_cycles <= frame_cycles + 1;
    end
    if (csb0 === 1'b0) begin
      if (web0 === 1'b0) begin
        port0_writes <= port0_writes + 1;
      end else begin
        port0_reads <= port0_reads + 1;
      end
      if (power_activity::in_frames) begin
        frame_port0 <= frame_port0 + 1;
      end
    end
  end

  always @(posedge clk1) begin
    if (csb1 === 1'b0) begin
      port1_reads <= port1_reads + 1;
      if (power_activity::in_frames) begin
        frame_port1 <= frame_port1 + 1;
      end
    end
  end

  final begin
    $display("POWER sram %m port0_reads %0d port0_writes %0d port1_reads %0d cycles %0d frame_port0 %0d frame_port1 %0d frame_cycles %0d",
             port0_reads, port0_writes, port1_reads, cycles, frame_port0, frame_port1, frame_cycles);
  end

endmodule

// BINDS
bind position_decoder power_run_monitor u_power_run (
    .clk            (clk),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_frame_start(pix_frame_start),
    .pos_valid      (pos_valid)
);

bind clock_gate power_gate_counter u_power_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 power_sram_counter u_power_sram (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .clk1(clk1),
    .csb1(csb1)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 power_sram_counter u_power_sram (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .clk1(clk1),
    .csb1(csb1)
);
