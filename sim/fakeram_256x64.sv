// Bank macro model for simulation

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Replace the word on a write, unlike the kit's model, which ORs it into the old word.
  // An unknown enable, write enable or address may hit any word, so all of them are lost.
  always_ff @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      rd_out <= 'x;
      for (int word = 0; word < 256; word++)
        mem[word] <= 'x;
    end
    else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
