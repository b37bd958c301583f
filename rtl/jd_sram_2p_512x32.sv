// Response buffer macro with registered inputs and captured read data

module jd_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_req,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic        a_req_q;
  logic        a_we_q;
  logic        a_read_q;
  logic [8:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        b_req_q;
  logic [8:0]  b_addr_q;
  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_req_q <= 1'b0;
      a_we_q <= 1'b0;
      a_read_q <= 1'b0;
      b_req_q <= 1'b0;
    end else begin
      a_req_q <= a_req;
      a_we_q <= a_we;
      a_read_q <= a_req & ~a_we;
      b_req_q <= b_req;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= a_addr;
    a_wdata_q <= a_wdata;
    b_addr_q <= b_addr;
  end

  // The macro holds its read data between reads, so the capture flops load
  // every cycle. They stay in the scan chains, and nothing sits between the
  // macro output and their D pins.
  always_ff @(posedge clk) begin
    a_rdata <= a_macro_dout;
  end

  always_ff @(posedge clk) begin
    b_rdata <= b_macro_dout;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_req_q),
    .A_WEN       (a_we_q),
    .A_REN       (a_read_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_req_q),
    .B_WEN       (1'b0),
    .B_REN       (b_req_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
