module bds_cce_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [115:0] wr_data,
  input  logic [5:0]   rd_en,
  input  logic [47:0]  rd_addr,
  output logic [5:0]   rd_grant,
  output logic [767:0] rd_data
);

  logic [5:0]   write;
  logic [5:0]   enable;
  logic [47:0]  address;
  logic [127:0] word;

  // demapper writes win the port
  assign word = {12'd0, wr_data};

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      write[n] = wr_valid && (wr_bank == 3'(n));
      enable[n] = write[n] || rd_en[n];
      address[8*n +: 8] = write[n] ? wr_addr : rd_addr[8*n +: 8];
    end
  end

  assign rd_grant = rd_en & ~write;

  bds_sram u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[0]),
    .write       (write[0]),
    .address     (address[7:0]),
    .write_data  (word),
    .read_data   (rd_data[127:0])
  );

  bds_sram u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[1]),
    .write       (write[1]),
    .address     (address[15:8]),
    .write_data  (word),
    .read_data   (rd_data[255:128])
  );

  bds_sram u_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[2]),
    .write       (write[2]),
    .address     (address[23:16]),
    .write_data  (word),
    .read_data   (rd_data[383:256])
  );

  bds_sram u_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[3]),
    .write       (write[3]),
    .address     (address[31:24]),
    .write_data  (word),
    .read_data   (rd_data[511:384])
  );

  bds_sram u_bank4 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[4]),
    .write       (write[4]),
    .address     (address[39:32]),
    .write_data  (word),
    .read_data   (rd_data[639:512])
  );

  bds_sram u_bank5 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[5]),
    .write       (write[5]),
    .address     (address[47:40]),
    .write_data  (word),
    .read_data   (rd_data[767:640])
  );

endmodule
