// ------------------------------------------------------------------
// timestamp_ram.sv            Timestamp buffer, 256 x 32 two port
// ------------------------------------------------------------------

module timestamp_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        macro_write;
  logic [7:0]  macro_write_address;
  logic [31:0] macro_write_data;
  logic        macro_read;
  logic [7:0]  macro_read_address;
  logic [31:0] macro_read_data;
  logic [31:0] unused_a_data;

  logic        bypass_pending;
  logic [31:0] bypass_pending_data;
  logic        bypass;
  logic [31:0] bypass_data;
  logic [31:0] stored_data;

  // Input stage beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_write <= 1'b0;
      macro_read  <= 1'b0;
    end else begin
      macro_write <= write_enable;
      macro_read  <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_write_address <= write_address;
    macro_write_data    <= write_data;
    macro_read_address  <= read_address;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_write),
    .A_WEN       (macro_write),
    .A_REN       (1'b0),
    .A_ADDR      (macro_write_address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (macro_read),
    .B_WEN       (1'b0),
    .B_REN       (macro_read),
    .B_ADDR      (macro_read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Same-entry bypass
  // A read of the entry written at the same edge returns the old word from
  // the macro, so the written word is carried alongside and replaces it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_pending <= 1'b0;
      bypass         <= 1'b0;
    end else begin
      bypass_pending <= macro_read & macro_write & (macro_read_address == macro_write_address);
      bypass         <= bypass_pending;
    end
  end

  always_ff @(posedge clk) begin
    bypass_pending_data <= macro_write_data;
    bypass_data         <= bypass_pending_data;
  end

  // Output register at the macro pins
  // Loaded every cycle with no enable, so the read path is bare. Port B
  // never writes, so its outputs change only on a read.
  always_ff @(posedge clk) begin
    stored_data <= macro_read_data;
  end

  assign read_data = bypass ? bypass_data : stored_data;

endmodule
