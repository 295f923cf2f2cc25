// ============================================================================
// spc_desc_bank.sv : Descriptor bank, 128 words of 64 bits
// ============================================================================

module spc_desc_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_pending;
  logic [63:0] macro_data;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro output is only defined in the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= read_enable & ~write_enable;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
