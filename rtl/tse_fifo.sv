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
  localparam int GROUPS = (WIDTH + 31) / 32;

  logic [WIDTH-1:0]        storage_q [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr_q;
  logic [DEPTH-1:0]        read_sel_q [GROUPS];
  logic [LEVEL_BITS-1:0]   level_q;
  logic                    not_empty_q;
  logic                    not_full_q;

  logic [LEVEL_BITS-1:0]   level_next;

  // Storage
  // The storage clock must run in every cycle with push high. The entry under
  // the write pointer is free while not_full_q is set and follows push_data,
  // so push only moves the pointer and stays out of the data enables.
  always_ff @(posedge storage_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (not_full_q && write_ptr_q == POINTER_BITS'(entry)) begin
        storage_q[entry] <= push_data;
      end
    end
  end

  // Read port
  // The read pointer is one-hot, with a copy for every 32 bits of data, so
  // that each select drives a small AND-OR instead of a wide binary mux tree.
  // Every copy rotates on itself, which keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!rst_n) begin
        read_sel_q[group] <= DEPTH'(1);
      end else if (pop) begin
        read_sel_q[group] <= {read_sel_q[group][DEPTH-2:0], read_sel_q[group][DEPTH-1]};
      end
    end
  end

  always_comb begin
    pop_data = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        pop_data[i] |= storage_q[entry][i] & read_sel_q[i / 32][entry];
      end
    end
  end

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
      level_q <= '0;
      not_empty_q <= 1'b0;
      not_full_q <= 1'b1;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + POINTER_BITS'(1);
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
    !(push && !not_full_q));
  pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !not_empty_q));

endmodule
