// Bad case: the skid buffer with its occupancy and valid flag left out of
// the reset, so that egr_tvalid stays unknown after the core reset
module tse_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COPIES = (WIDTH + 15) / 16;

  logic [WIDTH-1:0]  data_q [2];
  logic [1:0]        used_q;
  logic              write_ptr_q;
  logic              read_ptr_q;
  logic [COPIES-1:0] read_copy_q;
  logic             valid_q;
  logic             ready_q;

  logic       accept;
  logic       pop;
  logic [1:0] used_next;

  assign accept = in_valid && ready_q;
  assign pop = valid_q && out_ready;

  // Data
  // A free entry under the write pointer follows in_data in every cycle, so
  // neither in_valid nor out_ready is part of the 2 x WIDTH load enables.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (write_ptr_q == 1'(entry) && !used_q[entry]) begin
        data_q[entry] <= in_data;
      end
    end
  end

  // Occupancy
  always_comb begin
    used_next = used_q;
    if (pop) begin
      used_next[read_ptr_q] = 1'b0;
    end
    if (accept) begin
      used_next[write_ptr_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      used_q <= used_next;
      write_ptr_q <= write_ptr_q ^ accept;
      read_ptr_q <= read_ptr_q ^ pop;
      valid_q <= |used_next;
      ready_q <= !(&used_next);
    end
  end

  // Output mux
  // Each group of 16 bits has its own copy of the read pointer, which toggles
  // on itself so that synthesis keeps the copies apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_copy_q <= '0;
    end else if (pop) begin
      read_copy_q <= ~read_copy_q;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    assign out_data[i] = read_copy_q[i / 16] ? data_q[1][i] : data_q[0][i];
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;

endmodule
