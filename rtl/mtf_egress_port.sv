// Egress port register

module mtf_egress_port
  import mtf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_ready,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [KEEP_BITS-1:0] in_keep,
  input  logic                 in_last,
  input  logic [31:0]          in_user,

  output logic [DATA_BITS-1:0] tdata,
  output logic [KEEP_BITS-1:0] tkeep,
  output logic                 tlast,
  output logic [31:0]          tuser,
  output logic                 tvalid,
  input  logic                 tready
);

  localparam logic [31:0] ABORT_USER = 32'hC000_0000;

  logic                 abort_pending;
  logic                 skid_valid;
  logic [DATA_BITS-1:0] skid_data;
  logic [KEEP_BITS-1:0] skid_keep;
  logic                 skid_last;
  logic [31:0]          skid_user;
  logic                 stage_valid;
  logic [DATA_BITS-1:0] stage_data;
  logic [KEEP_BITS-1:0] stage_keep;
  logic                 stage_last;
  logic [31:0]          stage_user;
  logic                 accept;
  logic                 take;

  // The upstream ready comes from flops only, so the pin ready reaches no further than this stage.
  assign in_ready = core_ready && !abort_pending && !skid_valid;
  assign take = !tvalid || tready;

  // send one abort beat ahead of the first frame after reset
  always_comb begin
    if (abort_pending) begin
      stage_valid = core_ready && !skid_valid;
      stage_data = '0;
      stage_keep = '0;
      stage_last = 1'b1;
      stage_user = ABORT_USER;
    end else begin
      stage_valid = in_valid && in_ready;
      stage_data = in_data;
      stage_keep = in_keep;
      stage_last = in_last;
      stage_user = in_user;
    end
    accept = stage_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b1;
      skid_valid <= 1'b0;
      tvalid <= 1'b0;
      tkeep <= '0;
      tlast <= 1'b0;
      tuser <= '0;
    end else begin
      if (accept && abort_pending) begin
        abort_pending <= 1'b0;
      end
      if (take) begin
        if (skid_valid) begin
          tvalid <= 1'b1;
          tkeep <= skid_keep;
          tlast <= skid_last;
          tuser <= skid_user;
          skid_valid <= 1'b0;
        end else begin
          tvalid <= accept;
          tkeep <= stage_keep;
          tlast <= stage_last;
          tuser <= stage_user;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // move the beat into the port register, or park it while the pin is stalled
  always_ff @(posedge clk) begin
    if (take) begin
      tdata <= skid_valid ? skid_data : stage_data;
    end
    if (!take && accept) begin
      skid_data <= stage_data;
      skid_keep <= stage_keep;
      skid_last <= stage_last;
      skid_user <= stage_user;
    end
  end

endmodule
