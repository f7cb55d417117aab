// Primitive record store

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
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

  // Writes reach the banks from registers, a cycle after the space manager
  // decides them. A record is read only after it commits, at least two
  // cycles after its take, so only a write_failed write can meet a read of
  // its row, in the cycle after the commit; that bit is passed on below.
  reg [62:0] write_data_held;
  reg [3:0]  write_enable_held;
  reg [3:0]  failed_held;
  reg [6:0]  write_row_held [0:3];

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

  always @(posedge clk) begin
    write_data_held <= record_write_data;
  end

  reg [3:0] scan_bypass;
  reg [3:0] retire_bypass;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      wire scan_here = rec_rd_valid & (rec_rd_pair == (bank >= 2));
      wire retire_here = retire_rd_valid & (retire_rd_pair == (bank >= 2));
      wire record_here = record_write_valid & (record_write_number[1:0] == bank);
      wire failed_here = failed_write_valid & (failed_write_number[1:0] == bank);

      // The space manager never gives one pair to both readers in a cycle
      wire [6:0] read_row = scan_here ? rec_rd_row : retire_rd_row;

      // The head and commit records share a bank only when neither write
      // is made, so at most one of the two is held for each bank
      always @(posedge clk) begin
        if (rst) begin
          write_enable_held[bank] <= 1'b0;
          failed_held[bank] <= 1'b0;
        end else begin
          write_enable_held[bank] <= record_here | failed_here;
          failed_held[bank] <= failed_here;
        end
        write_row_held[bank] <= failed_here ? failed_write_number[8:2] : record_write_number[8:2];
      end

      // A failed write only sets write_failed, through the bit mask
      wire [63:0] write_data = {failed_held[bank], write_data_held};
      wire [63:0] write_mask = {1'b1, {63{!failed_held[bank]}}};

      // A read of the row that a held write_failed write fills in the same
      // cycle returns the old row: set the bit on the way out
      always @(posedge clk) begin
        scan_bypass[bank] <= scan_here & failed_held[bank] & (write_row_held[bank] == read_row);
        retire_bypass[bank] <= retire_here & failed_held[bank] & (write_row_held[bank] == read_row);
      end

      record_sram sram (
        .clk(clk),
        .read_enable(scan_here | retire_here),
        .read_address(read_row),
        .read_data(bank_data[bank]),
        .write_enable(write_enable_held[bank]),
        .write_address(write_row_held[bank]),
        .write_data(write_data),
        .write_mask(write_mask)
      );
    end
  endgenerate

  wire [63:0] scan_data0 = scan_pair_held ? bank_data[2] : bank_data[0];
  wire [63:0] scan_data1 = scan_pair_held ? bank_data[3] : bank_data[1];
  wire [63:0] retire_data0 = retire_pair_held ? bank_data[2] : bank_data[0];
  wire [63:0] retire_data1 = retire_pair_held ? bank_data[3] : bank_data[1];

  assign rec_rd_data0 = {scan_data0[63] | (scan_pair_held ? scan_bypass[2] : scan_bypass[0]), scan_data0[62:0]};
  assign rec_rd_data1 = {scan_data1[63] | (scan_pair_held ? scan_bypass[3] : scan_bypass[1]), scan_data1[62:0]};
  assign retire_rd_data0 = {retire_data0[63] | (retire_pair_held ? retire_bypass[2] : retire_bypass[0]), retire_data0[62:0]};
  assign retire_rd_data1 = {retire_data1[63] | (retire_pair_held ? retire_bypass[3] : retire_bypass[1]), retire_data1[62:0]};

endmodule
