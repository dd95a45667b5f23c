// Egress merge and ports

module mtf_egress
  import mtf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_ready,

  input  logic                 a2m_mesh_valid,
  output logic                 a2m_mesh_ready,
  input  logic [DATA_BITS-1:0] a2m_mesh_data,
  input  logic [KEEP_BITS-1:0] a2m_mesh_keep,
  input  logic                 a2m_mesh_last,
  input  logic [31:0]          a2m_mesh_user,

  input  logic                 a2m_host_valid,
  output logic                 a2m_host_ready,
  input  logic [DATA_BITS-1:0] a2m_host_data,
  input  logic [KEEP_BITS-1:0] a2m_host_keep,
  input  logic                 a2m_host_last,
  input  logic [31:0]          a2m_host_user,

  input  logic                 m2a_access_valid,
  output logic                 m2a_access_ready,
  input  logic [DATA_BITS-1:0] m2a_access_data,
  input  logic [KEEP_BITS-1:0] m2a_access_keep,
  input  logic                 m2a_access_last,
  input  logic [31:0]          m2a_access_user,

  output logic [DATA_BITS-1:0] acc_out_tdata,
  output logic [KEEP_BITS-1:0] acc_out_tkeep,
  output logic                 acc_out_tlast,
  output logic [31:0]          acc_out_tuser,
  output logic                 acc_out_tvalid,
  input  logic                 acc_out_tready,

  output logic [DATA_BITS-1:0] mesh_out_tdata,
  output logic [KEEP_BITS-1:0] mesh_out_tkeep,
  output logic                 mesh_out_tlast,
  output logic [31:0]          mesh_out_tuser,
  output logic                 mesh_out_tvalid,
  input  logic                 mesh_out_tready,

  output logic                 host_frame_sent
);

  // send the mesh-bound stream
  mtf_egress_port u_mesh_port (
    .clk        (clk),
    .rst        (rst),
    .core_ready (core_ready),
    .in_valid   (a2m_mesh_valid),
    .in_ready   (a2m_mesh_ready),
    .in_data    (a2m_mesh_data),
    .in_keep    (a2m_mesh_keep),
    .in_last    (a2m_mesh_last),
    .in_user    (a2m_mesh_user),
    .tdata      (mesh_out_tdata),
    .tkeep      (mesh_out_tkeep),
    .tlast      (mesh_out_tlast),
    .tuser      (mesh_out_tuser),
    .tvalid     (mesh_out_tvalid),
    .tready     (mesh_out_tready)
  );

  // Host frames from the access side cross the die, so they take one register on the way. They are
  // rare, and that register passes a beat every other cycle.
  logic                 host_valid;
  logic [DATA_BITS-1:0] host_data;
  logic [KEEP_BITS-1:0] host_keep;
  logic                 host_last;
  logic [31:0]          host_user;
  logic                 host_take;

  assign a2m_host_ready = !host_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
    end else if (a2m_host_valid && a2m_host_ready) begin
      host_valid <= 1'b1;
    end else if (host_take) begin
      host_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a2m_host_valid && a2m_host_ready) begin
      host_data <= a2m_host_data;
      host_keep <= a2m_host_keep;
      host_last <= a2m_host_last;
      host_user <= a2m_host_user;
    end
  end

  // merge whole frames from the two access-bound sources
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_MESH = 2'd1;
  localparam logic [1:0] OWNER_HOST = 2'd2;

  logic [1:0]           owner;
  logic                 prefer_host;
  logic                 select_mesh;
  logic                 select_host;
  logic                 merge_valid;
  logic                 merge_ready;
  logic [DATA_BITS-1:0] merge_data;
  logic [KEEP_BITS-1:0] merge_keep;
  logic                 merge_last;
  logic [31:0]          merge_user;
  logic                 merge_take;

  always_comb begin
    select_mesh = owner == OWNER_MESH;
    select_host = owner == OWNER_HOST;
    if (owner == OWNER_NONE) begin
      select_mesh = m2a_access_valid && !(host_valid && prefer_host);
      select_host = host_valid && !select_mesh;
    end
    merge_valid = select_mesh ? m2a_access_valid : (select_host && host_valid);
    merge_data = select_mesh ? m2a_access_data : host_data;
    merge_keep = select_mesh ? m2a_access_keep : host_keep;
    merge_last = select_mesh ? m2a_access_last : host_last;
    merge_user = select_mesh ? m2a_access_user : host_user;
  end

  assign merge_take = merge_valid && merge_ready;
  assign m2a_access_ready = merge_ready && select_mesh;
  assign host_take = merge_ready && select_host && host_valid;

  // hold the source until its frame has passed, and alternate on a tie
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_NONE;
      prefer_host <= 1'b0;
    end else if (merge_take) begin
      if (merge_last) begin
        owner <= OWNER_NONE;
      end else begin
        owner <= select_mesh ? OWNER_MESH : OWNER_HOST;
      end
      if (owner == OWNER_NONE) begin
        prefer_host <= select_mesh;
      end
    end
  end

  // send the access-bound stream
  mtf_egress_port u_access_port (
    .clk        (clk),
    .rst        (rst),
    .core_ready (core_ready),
    .in_valid   (merge_valid),
    .in_ready   (merge_ready),
    .in_data    (merge_data),
    .in_keep    (merge_keep),
    .in_last    (merge_last),
    .in_user    (merge_user),
    .tdata      (acc_out_tdata),
    .tkeep      (acc_out_tkeep),
    .tlast      (acc_out_tlast),
    .tuser      (acc_out_tuser),
    .tvalid     (acc_out_tvalid),
    .tready     (acc_out_tready)
  );

  // count frames that leave with the host mark
  logic access_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_first <= 1'b1;
      host_frame_sent <= 1'b0;
    end else begin
      host_frame_sent <= acc_out_tvalid && acc_out_tready && access_first && acc_out_tuser[24];
      if (acc_out_tvalid && acc_out_tready) begin
        access_first <= acc_out_tlast;
      end
    end
  end

endmodule
