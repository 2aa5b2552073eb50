// =============================================================================
// kdh_idle_check.sv    Sequencer idle flag during the scale prologue
// =============================================================================

`timescale 1ns/1ps

// The sequencer's idle flag also counts a scale prologue as busy, although
// the line buffer's front idle flag, its only reader, needs an empty window
// as well. A prologue starts only on a ready window and pops no entry, so the
// front stays busy through it, and the prologue term changes no output. This
// module asserts exactly that: in the cycle after a prologue cycle with no
// frame active, one of the front's other idle terms is false.

module kdh_idle_check
  import kdh_tb_pkg::*;
(
  input logic       clk,
  input logic       core_rst,
  input logic       prologue,
  input logic       running,
  input logic       frame_active,
  input logic       start_accepted,
  input logic       waiting_next,
  input logic [1:0] count_next
);

  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (core_rst === 1'b1)
      reset_seen <= 1'b1;

  // Cycles that test the assertion
  int prologue_cycles = 0;

  always @(posedge clk)
    if (reset_seen && core_rst === 1'b0 && prologue && !running && !frame_active)
      prologue_cycles++;

  final
    $display("idle check: %0d prologue cycles without a frame", prologue_cycles);

  prologue_masked: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0)
    prologue && !running && !frame_active |=> start_accepted || !waiting_next || count_next != 2'd0
  ) else fail($sformatf("front idle would follow the prologue term (count %0d, waiting %0b)",
                        count_next, waiting_next));

endmodule

// =============================================================================
// Bind
// =============================================================================

bind kdh kdh_idle_check u_idle_check (
  .clk            (clk),
  .core_rst       (u_seq.core_rst),
  .prologue       (u_seq.prologue),
  .running        (u_seq.running),
  .frame_active   (u_seq.frame_active),
  .start_accepted (u_linebuf.start_accepted),
  .waiting_next   (u_linebuf.waiting_next),
  .count_next     (u_linebuf.count_next)
);
