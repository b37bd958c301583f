// Coefficient bank macro with registered inputs and captured read data

module jd_sram_1p_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic        read_q;
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;
  logic [47:0] macro_dout;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      req_q <= req;
      we_q <= we;
      read_q <= req & ~we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // The macro holds its read data between reads, so the capture flops load
  // every cycle. They stay in the scan chains, and nothing sits between the
  // macro output and their D pins.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q),
    .A_WEN       (we_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
