// Replay buffer banks

module rsv_replay_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // beat write into one group of four banks
  input  logic          write_valid,
  input  logic          write_group,
  input  logic [7:0]    write_row,
  input  logic [511:0]  write_data,

  // granted reads, one per bank
  input  logic [7:0]    read_valid,
  input  logic [8*8-1:0] read_row,
  output logic [8*128-1:0] read_data
);

  logic [7:0]   bank_enable_q;
  logic [7:0]   bank_write_q;
  logic [7:0]   bank_row_q [8];
  logic [7:0]   read_done_q;
  logic [511:0]  slice_q;
  logic [127:0]  macro_data [8];
  logic [1023:0] read_data_q;
  logic [7:0]   bank_written;

  // Let the write win its group of banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_written[b] = write_valid && write_group == b[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
      read_done_q <= '0;
    end else begin
      bank_enable_q <= bank_written | read_valid;
      bank_write_q <= bank_written;
      read_done_q <= bank_enable_q & ~bank_write_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_row_q[b] <= bank_written[b] ? write_row : read_row[b*8 +: 8];
    end
  end

  // Register the write slices, shared by banks j and j + 4
  for (genvar j = 0; j < 8; j++) begin : g_slice
    logic        gated_clk;
    logic [63:0] data_q;

    rsv_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= write_data[j*64 +: 64];
    end

    assign slice_q[j*64 +: 64] = data_q;
  end

  // Instantiate the banks
  rsv_sram_256x128 u_bank_0 (
    .clk         (clk),
    .chip_enable (bank_enable_q[0]),
    .write_enable(bank_write_q[0]),
    .address     (bank_row_q[0]),
    .write_data  (slice_q[127:0]),
    .read_data   (macro_data[0])
  );

  rsv_sram_256x128 u_bank_1 (
    .clk         (clk),
    .chip_enable (bank_enable_q[1]),
    .write_enable(bank_write_q[1]),
    .address     (bank_row_q[1]),
    .write_data  (slice_q[255:128]),
    .read_data   (macro_data[1])
  );

  rsv_sram_256x128 u_bank_2 (
    .clk         (clk),
    .chip_enable (bank_enable_q[2]),
    .write_enable(bank_write_q[2]),
    .address     (bank_row_q[2]),
    .write_data  (slice_q[383:256]),
    .read_data   (macro_data[2])
  );

  rsv_sram_256x128 u_bank_3 (
    .clk         (clk),
    .chip_enable (bank_enable_q[3]),
    .write_enable(bank_write_q[3]),
    .address     (bank_row_q[3]),
    .write_data  (slice_q[511:384]),
    .read_data   (macro_data[3])
  );

  rsv_sram_256x128 u_bank_4 (
    .clk         (clk),
    .chip_enable (bank_enable_q[4]),
    .write_enable(bank_write_q[4]),
    .address     (bank_row_q[4]),
    .write_data  (slice_q[127:0]),
    .read_data   (macro_data[4])
  );

  rsv_sram_256x128 u_bank_5 (
    .clk         (clk),
    .chip_enable (bank_enable_q[5]),
    .write_enable(bank_write_q[5]),
    .address     (bank_row_q[5]),
    .write_data  (slice_q[255:128]),
    .read_data   (macro_data[5])
  );

  rsv_sram_256x128 u_bank_6 (
    .clk         (clk),
    .chip_enable (bank_enable_q[6]),
    .write_enable(bank_write_q[6]),
    .address     (bank_row_q[6]),
    .write_data  (slice_q[383:256]),
    .read_data   (macro_data[6])
  );

  rsv_sram_256x128 u_bank_7 (
    .clk         (clk),
    .chip_enable (bank_enable_q[7]),
    .write_enable(bank_write_q[7]),
    .address     (bank_row_q[7]),
    .write_data  (slice_q[511:384]),
    .read_data   (macro_data[7])
  );

  // Register the read data of each bank
  for (genvar h = 0; h < 16; h++) begin : g_read
    logic        gated_clk;
    logic [63:0] data_q;

    rsv_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_done_q[h / 2]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= macro_data[h / 2][(h % 2) * 64 +: 64];
    end

    assign read_data_q[h*64 +: 64] = data_q;
  end

  assign read_data = read_data_q;

endmodule
