// Bench model of fakeram_256x64 with one optional stuck-at bit

// Reads taken at the SRAM pins, by event slot (address bits 7:5). The testbench
// reads these counts to time each event's last hit word without reaching into
// the design, so the same figure comes from RTL and from netlists.
package sram_reads;
  int by_slot [8];

  task automatic count_read(input logic [7:0] address);
    by_slot[address[7:5]] = by_slot[address[7:5]] + 1;
  endtask
endpackage

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  import sram_reads::count_read;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [63:0] noise;

  // Fault from +fault=BANK,ADDRESS,BIT[,VALUE]
  int fault_bank;
  int fault_address;
  int fault_bit;
  int fault_value;
  int own_bank;
  bit fault_here;

  // The bank number is the last number in the instance path before u_sram
  // (u_bank_5.u_sram, or g_bank[5].u_bank.u_sram), because the macro has no
  // parameter for it.
  function automatic int bank_from_path(string path);
    int stop;
    int last;
    int value;
    bit in_number;
    byte character;
    stop = path.len();
    for (int position = 0; position + 6 <= path.len(); position++)
      if (path.substr(position, position + 5) == "u_sram")
        stop = position;
    last = -1;
    value = 0;
    in_number = 0;
    for (int position = 0; position < stop; position++) begin
      character = path[position];
      if (character >= "0" && character <= "9") begin
        value = (in_number ? value * 10 : 0) + (character - "0");
        in_number = 1;
      end else begin
        if (in_number)
          last = value;
        in_number = 0;
      end
    end
    return in_number ? value : last;
  endfunction

  initial begin
    string text;
    noise = 64'h9E37_79B9_7F4A_7C15;
    fault_here = 0;
    fault_bank = -1;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1;
    own_bank = bank_from_path($sformatf("%m"));
    if ($value$plusargs("fault=%s", text)) begin
      void'($sscanf(text, "%d,%d,%d,%d", fault_bank, fault_address, fault_bit, fault_value));
      fault_here = (fault_bank == own_bank);
    end
  end

  // Writes replace the word. With ce_in low the output is not held, so the
  // model drives noise to catch a reader that uses it.
  always @(posedge clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        count_read(addr_in);
      rd_out <= mem[addr_in];
      if (fault_here && addr_in == fault_address[ADDR_WIDTH-1:0])
        rd_out[fault_bit] <= fault_value[0];
    end else begin
      rd_out <= noise;
    end
  end

endmodule
