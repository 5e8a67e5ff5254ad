// Rule bank SRAM and row register
module jre_bank_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic         row_load,
  output logic [127:0] read_data,
  output logic [127:0] row
);

  logic sram_clk;

  // Clock the bank only in a cycle that reads or writes it
  jre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_sram (
    .clk(sram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // Register the row
  always_ff @(posedge clk) begin
    if (row_load) begin
      row <= read_data;
    end
  end

endmodule
