// Stream port bundle

interface mtf_stream_if (
  input logic clk
);

  logic [255:0] tdata;
  logic [31:0]  tkeep;
  logic         tlast;
  logic [31:0]  tuser;
  logic         tvalid;
  logic         tready;

endinterface
