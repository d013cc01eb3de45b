module mte_store (
  input  logic         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   bank_ce,
  input  logic [7:0]   bank_we,
  input  logic [63:0]  bank_addr,
  input  logic [511:0] bank_wdata,
  output logic [511:0] bank_rdata
);

  // pair 0
  mte_sram_256x64 u_bank0 (
    .clk(clk),
    .chip_enable(bank_ce[0]),
    .write_enable(bank_we[0]),
    .address(bank_addr[7:0]),
    .write_data(bank_wdata[63:0]),
    .read_data(bank_rdata[63:0])
  );

  mte_sram_256x64 u_bank1 (
    .clk(clk),
    .chip_enable(bank_ce[1]),
    .write_enable(bank_we[1]),
    .address(bank_addr[15:8]),
    .write_data(bank_wdata[127:64]),
    .read_data(bank_rdata[127:64])
  );

  // pair 1
  mte_sram_256x64 u_bank2 (
    .clk(clk),
    .chip_enable(bank_ce[2]),
    .write_enable(bank_we[2]),
    .address(bank_addr[23:16]),
    .write_data(bank_wdata[191:128]),
    .read_data(bank_rdata[191:128])
  );

  mte_sram_256x64 u_bank3 (
    .clk(clk),
    .chip_enable(bank_ce[3]),
    .write_enable(bank_we[3]),
    .address(bank_addr[31:24]),
    .write_data(bank_wdata[255:192]),
    .read_data(bank_rdata[255:192])
  );

  // pair 2
  mte_sram_256x64 u_bank4 (
    .clk(clk),
    .chip_enable(bank_ce[4]),
    .write_enable(bank_we[4]),
    .address(bank_addr[39:32]),
    .write_data(bank_wdata[319:256]),
    .read_data(bank_rdata[319:256])
  );

  mte_sram_256x64 u_bank5 (
    .clk(clk),
    .chip_enable(bank_ce[5]),
    .write_enable(bank_we[5]),
    .address(bank_addr[47:40]),
    .write_data(bank_wdata[383:320]),
    .read_data(bank_rdata[383:320])
  );

  // pair 3
  mte_sram_256x64 u_bank6 (
    .clk(clk),
    .chip_enable(bank_ce[6]),
    .write_enable(bank_we[6]),
    .address(bank_addr[55:48]),
    .write_data(bank_wdata[447:384]),
    .read_data(bank_rdata[447:384])
  );

  mte_sram_256x64 u_bank7 (
    .clk(clk),
    .chip_enable(bank_ce[7]),
    .write_enable(bank_we[7]),
    .address(bank_addr[63:56]),
    .write_data(bank_wdata[511:448]),
    .read_data(bank_rdata[511:448])
  );

endmodule
