// Register port bundle

interface mtf_reg_if (
  input logic clk
);

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

endinterface
