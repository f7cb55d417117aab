// Primitive record store

module record_store (
  input  wire        clk,
  input  wire        rst,

  input  wire        rec_rd_valid,
  input  wire        rec_rd_pair,
  input  wire [6:0]  rec_rd_row,
  output wire [63:0] rec_rd_data0,
  output wire [63:0] rec_rd_data1,

  input  wire        retire_rd_valid,
  input  wire        retire_rd_pair,
  input  wire [6:0]  retire_rd_row,
  output wire [63:0] retire_rd_data0,
  output wire [63:0] retire_rd_data1,

  input  wire        record_write_valid,
  input  wire [9:0]  record_write_number,
  input  wire [62:0] record_write_data,
  input  wire        failed_write_valid,
  input  wire [9:0]  failed_write_number
);

  reg scan_pair_held;
  reg retire_pair_held;
  wire [63:0] bank_data [0:3];

  // Remember which pair each reader got
  always @(posedge clk) begin
    if (rst) begin
      scan_pair_held <= 1'b0;
      retire_pair_held <= 1'b0;
    end else begin
      if (rec_rd_valid)
        scan_pair_held <= rec_rd_pair;
      if (retire_rd_valid)
        retire_pair_held <= retire_rd_pair;
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      wire scan_here = rec_rd_valid & (rec_rd_pair == (bank >= 2));
      wire retire_here = retire_rd_valid & (retire_rd_pair == (bank >= 2));
      wire record_here = record_write_valid & (record_write_number[1:0] == bank);
      wire failed_here = failed_write_valid & (failed_write_number[1:0] == bank);

      // The space manager never gives one pair to both readers in a cycle
      wire [6:0] read_row = scan_here ? rec_rd_row : retire_rd_row;

      // A failed write only sets write_failed, through the bit mask
      wire [6:0] write_row = failed_here ? failed_write_number[8:2] : record_write_number[8:2];
      wire [63:0] write_data = failed_here ? {1'b1, 63'd0} : {1'b0, record_write_data};
      wire [63:0] write_mask = failed_here ? {1'b1, 63'd0} : {64{1'b1}};

      record_sram sram (
        .clk(clk),
        .read_enable(scan_here | retire_here),
        .read_address(read_row),
        .read_data(bank_data[bank]),
        .write_enable(record_here | failed_here),
        .write_address(write_row),
        .write_data(write_data),
        .write_mask(write_mask)
      );
    end
  endgenerate

  assign rec_rd_data0 = scan_pair_held ? bank_data[2] : bank_data[0];
  assign rec_rd_data1 = scan_pair_held ? bank_data[3] : bank_data[1];
  assign retire_rd_data0 = retire_pair_held ? bank_data[2] : bank_data[0];
  assign retire_rd_data1 = retire_pair_held ? bank_data[3] : bank_data[1];

endmodule
