// Mask memory with one watched word

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Take the watched address and the data of other reads from the miter
  logic [7:0]  watch_address;
  logic [63:0] other_data;

  assign watch_address = weight_gen_miter.watch_address;
  assign other_data    = weight_gen_miter.other_data;

  // Track the watched word, which is free at the start
  logic [63:0] watch_word;
  logic        read_q;
  logic [7:0]  read_address_q;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == watch_address) begin
      watch_word <= wd_in;
    end
  end

  // Return the watched word when it is read, and free data after every other read, write or idle cycle
  always_ff @(posedge clk) begin
    read_q         <= ce_in && !we_in;
    read_address_q <= addr_in;
    if (ce_in && !we_in && addr_in == watch_address) begin
      rd_out <= watch_word;
    end else begin
      rd_out <= other_data;
    end
  end

endmodule
