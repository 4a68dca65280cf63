// Sector bank around one fakeram_256x64, with a functional and a BIST port

module bank_ram (
  input  logic clk,
  input  logic bist_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wd,
  input  logic b_ce,
  input  logic b_we,
  input  logic [7:0] b_addr,
  input  logic [1:0] b_pattern,
  output logic [63:0] rd
);

  fakeram_256x64 u_sram (
    .clk(clk),
    .ce_in(bist_mode ? b_ce : ce),
    .we_in(bist_mode ? b_we : we),
    .addr_in(bist_mode ? b_addr : addr),
    .wd_in(bist_mode ? {32{b_pattern}} : wd),
    .rd_out(rd)
  );

endmodule
