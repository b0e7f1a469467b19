// ============================================================================
// sram_access_probe.sv    SRAM access counts for power analysis
// ============================================================================

`timescale 1ns / 1ps

module pansharp_sram_access_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        advance,
  input logic        memory_enable,
  input logic        memory_clock,
  input logic        write,
  input logic [16:0] fe_line,
  input logic        height_known,
  input logic [15:0] last_line
);

  longint cycles;
  longint advances;
  longint clock_rises;
  longint enabled_cycles;
  longint reads;
  longint writes;
  longint writes_in_stalls;
  longint idle_read_enable;
  longint idle_write_enable;
  longint unloaded_reads;
  longint fill_reads;
  longint drain_reads;
  longint body_reads;
  logic   waiting;

  initial begin
    cycles            = 0;
    advances          = 0;
    clock_rises       = 0;
    enabled_cycles    = 0;
    reads             = 0;
    writes            = 0;
    writes_in_stalls  = 0;
    idle_read_enable  = 0;
    idle_write_enable = 0;
    unloaded_reads    = 0;
    fill_reads        = 0;
    drain_reads       = 0;
    body_reads        = 0;
    waiting           = 1'b0;
  end

  always @(posedge memory_clock)
    clock_rises++;

  // pins as the wrapper drives them: A_MEN = enable, A_WEN = write, A_REN = ~write
  always @(posedge clk) begin
    cycles++;
    if (advance)
      advances++;
    if (memory_enable)
      enabled_cycles++;
    else if (write)
      idle_write_enable++;
    else
      idle_read_enable++;

    // read data taken into data_out at the first advance after the read
    if (!rst_n) begin
      if (waiting)
        unloaded_reads++;
      waiting = 1'b0;
    end
    else begin
      if (waiting && advance)
        waiting = 1'b0;
      if (memory_enable && write) begin
        writes++;
        if (!advance)
          writes_in_stalls++;
      end
      if (memory_enable && !write) begin
        if (waiting)
          unloaded_reads++;
        waiting = 1'b1;
        reads++;
        if (fe_line < 17'd21)
          fill_reads++;
        else if (height_known && fe_line > {1'b0, last_line})
          drain_reads++;
        else
          body_reads++;
      end
    end
  end

  final begin
    if (waiting)
      unloaded_reads++;
    $display("SRAM %m cycles %0d advances %0d clock_rises %0d enabled %0d reads %0d writes %0d stall_writes %0d idle_ren %0d idle_wen %0d unloaded %0d fill_reads %0d body_reads %0d drain_reads %0d time_ns %0.1f",
             cycles, advances, clock_rises, enabled_cycles, reads, writes, writes_in_stalls,
             idle_read_enable, idle_write_enable, unloaded_reads, fill_reads, body_reads, drain_reads, $realtime);
  end

endmodule

// The position signals come from the sequencer above the wrapper, reached
// by an upward reference.
bind pansharp_sram pansharp_sram_access_probe u_access_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .advance       (advance),
  .memory_enable (memory_enable),
  .memory_clock  (memory_clock),
  .write         (write),
  .fe_line       (u_seq.fe_line),
  .height_known  (u_seq.height_known),
  .last_line     (u_seq.last_line)
);
