// Idle checks for the clock gates and the segmenter's descriptor registers

// Clock gates
module tse_gate_check (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA;
  end

  // The bench holds scan_en low, so a gate may pass only the edges it was
  // enabled for. An idle FIFO or round unit keeps its enable low, and a
  // pulse here means its clock runs while it has nothing to do.
  always @(posedge GCLK) begin
    if (!enable_latched)
      $error("gated clock pulsed with its enable low");
  end

endmodule

// We bind by cell name because the mutants check flattens the design and
// keeps only the gate cells as instances.
bind ICGx1_ASAP7_75t_R tse_gate_check gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .GCLK (GCLK)
);

// Descriptor registers
module tse_descriptor_check (
  input logic        clk,
  input logic        write,
  input logic [22:0] fields
);

  logic [22:0] fields_q;
  logic        write_q = 1'b1;

  // Each edge compares the fields with the edge before, so a change is
  // allowed only where the state before that edge was SEG_WRITE.
  always @(posedge clk) begin
    if (!write_q && fields !== fields_q)
      $error("descriptor registers loaded outside SEG_WRITE");
    fields_q <= fields;
    write_q <= write;
  end

endmodule

// This bind finds no instance in the mutants check, whose flat netlist has
// no tse_segmenter, so it acts in the RTL runs of the coverage check alone.
bind tse_segmenter tse_descriptor_check descriptor_check (
  .clk    (clk),
  .write  (state_q == SEG_WRITE),
  .fields ({desc_sel_q, desc_beats_q, desc_blocks_q, desc_last_q})
);
