// Reset bundle

interface mtf_tb_control_if (
  input logic clk,
  input logic mgmt_clk
);

  logic rst_n;
  logic mgmt_rst_n;

endinterface
