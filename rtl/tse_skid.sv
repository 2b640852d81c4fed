// Two-entry skid buffer with a registered ready and a registered output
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

  logic             main_valid_q;
  logic [WIDTH-1:0] main_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;

  logic accept;
  logic advance;

  assign accept = in_valid && in_ready;
  assign advance = !main_valid_q || out_ready;

  // Data
  always_ff @(posedge clk) begin
    if (advance) begin
      main_q <= spare_valid_q ? spare_q : in_data;
    end
    if (accept && !advance) begin
      spare_q <= in_data;
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        main_valid_q <= spare_valid_q || accept;
        spare_valid_q <= 1'b0;
      end else if (accept) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  assign in_ready = !spare_valid_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;

endmodule
