// One register stage of the spine, with the low CONTROL_WIDTH bits reset

module spine_stage #(
  parameter int WIDTH = 1,
  parameter int CONTROL_WIDTH = 1,
  parameter bit INVERTED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A stage may hold its word inverted. The kit's flops have only an inverted
  // output, so an inverted stage between two plain registers needs no inverter
  // on either side, where a plain one needs one at its input and one at the
  // next register.
  localparam logic [WIDTH-1:0] POLARITY = {WIDTH{INVERTED}};

  logic [WIDTH-1:0] stored;

  if (CONTROL_WIDTH > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored[CONTROL_WIDTH-1:0] <= POLARITY[CONTROL_WIDTH-1:0];
      end else begin
        stored[CONTROL_WIDTH-1:0] <= d[CONTROL_WIDTH-1:0] ^ POLARITY[CONTROL_WIDTH-1:0];
      end
    end
  end

  if (WIDTH > CONTROL_WIDTH) begin : g_data
    always_ff @(posedge clk) begin
      stored[WIDTH-1:CONTROL_WIDTH] <= d[WIDTH-1:CONTROL_WIDTH] ^ POLARITY[WIDTH-1:CONTROL_WIDTH];
    end
  end

  assign q = stored ^ POLARITY;

endmodule
