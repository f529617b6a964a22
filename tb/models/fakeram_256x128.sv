module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0]  wd_in,
  output logic [127:0]  rd_out
);

  logic [127:0] memory [0:255];

  // contents start unknown, as in the macro after power-up, and read data is unknown
  // after any cycle without a read
  always_ff @(posedge clk) begin
    rd_out <= ce_in === 1'b1 ? memory[addr_in] : 'x;
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        corrupt(addr_in);
      end
    end
  end

  // a write that may have happened leaves every word that it may have reached unknown
  task automatic corrupt(input logic [7:0] address);
    if (^address === 1'bx) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end else begin
      memory[address] <= 'x;
    end
  endtask

endmodule
