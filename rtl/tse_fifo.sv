// Small synchronous FIFO whose storage may run on a gated clock
module tse_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       storage_clk,
  input  logic                       rst_n,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,

  output logic [$clog2(DEPTH+1)-1:0] level,
  output logic                       not_empty,
  output logic                       not_full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage_q [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr_q;
  logic [POINTER_BITS-1:0] read_ptr_q;
  logic [LEVEL_BITS-1:0]   level_q;
  logic                    not_empty_q;
  logic                    not_full_q;

  logic [LEVEL_BITS-1:0]   level_next;

  // Storage
  // The storage clock must run in every cycle with push high.
  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage_q[write_ptr_q] <= push_data;
    end
  end

  assign pop_data = storage_q[read_ptr_q];

  // Pointers and level
  always_comb begin
    level_next = level_q;
    if (push && !pop) begin
      level_next = level_q + LEVEL_BITS'(1);
    end else if (pop && !push) begin
      level_next = level_q - LEVEL_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      level_q <= '0;
      not_empty_q <= 1'b0;
      not_full_q <= 1'b1;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + POINTER_BITS'(1);
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + POINTER_BITS'(1);
      end
      level_q <= level_next;
      not_empty_q <= (level_next != '0);
      not_full_q <= (level_next != LEVEL_BITS'(DEPTH));
    end
  end

  assign level = level_q;
  assign not_empty = not_empty_q;
  assign not_full = not_full_q;

  // Handshake checks
  push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !not_full_q && !pop));
  pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !not_empty_q));

endmodule
