// Mobility tunnel forwarder

module mtf
  import mtf_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mgmt_clk,
  input  logic                 mgmt_rst_n,

  input  logic [DATA_BITS-1:0] acc_in_tdata,
  input  logic [KEEP_BITS-1:0] acc_in_tkeep,
  input  logic                 acc_in_tlast,
  input  logic [31:0]          acc_in_tuser,
  input  logic                 acc_in_tvalid,
  output logic                 acc_in_tready,

  output logic [DATA_BITS-1:0] acc_out_tdata,
  output logic [KEEP_BITS-1:0] acc_out_tkeep,
  output logic                 acc_out_tlast,
  output logic [31:0]          acc_out_tuser,
  output logic                 acc_out_tvalid,
  input  logic                 acc_out_tready,

  input  logic [DATA_BITS-1:0] mesh_in_tdata,
  input  logic [KEEP_BITS-1:0] mesh_in_tkeep,
  input  logic                 mesh_in_tlast,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          mesh_in_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 mesh_in_tvalid,
  output logic                 mesh_in_tready,

  output logic [DATA_BITS-1:0] mesh_out_tdata,
  output logic [KEEP_BITS-1:0] mesh_out_tkeep,
  output logic                 mesh_out_tlast,
  output logic [31:0]          mesh_out_tuser,
  output logic                 mesh_out_tvalid,
  input  logic                 mesh_out_tready,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  output logic                 reg_ack,

  input  logic                 test_mode,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]          scan_out
);

  // Resets and configuration
  logic                        rst;
  logic                        rst_early;
  logic                        mgmt_rst;
  logic                        core_ready;
  config_t                     cfg;

  // Frame buffers
  logic                        acc_wr_valid;
  logic [DATA_BITS-1:0]        acc_wr_data;
  logic                        acc_wr_last;
  logic [5:0]                  acc_wr_bytes;
  logic [BUFFER_POINTER_BITS-1:0] acc_wr_pointer;
  logic [7:0]                  acc_wr_free;
  logic                        acc_rd_enable;
  logic [BUFFER_ADDR_BITS-1:0] acc_rd_address;
  logic [DATA_BITS-1:0]        acc_rd_data;
  logic                        acc_rd_last;
  logic [5:0]                  acc_rd_bytes;
  logic [7:0]                  acc_rd_written;
  logic [7:0]                  acc_rd_tail;

  logic                        mesh_wr_valid;
  logic [DATA_BITS-1:0]        mesh_wr_data;
  logic                        mesh_wr_last;
  logic [5:0]                  mesh_wr_bytes;
  logic [BUFFER_POINTER_BITS-1:0] mesh_wr_pointer;
  logic [7:0]                  mesh_wr_free;
  logic                        mesh_rd_enable;
  logic [BUFFER_ADDR_BITS-1:0] mesh_rd_address;
  logic [DATA_BITS-1:0]        mesh_rd_data;
  logic                        mesh_rd_last;
  logic [5:0]                  mesh_rd_bytes;
  logic [7:0]                  mesh_rd_written;
  logic [7:0]                  mesh_rd_tail;

  logic                        recirc_wr_valid;
  logic [DATA_BITS-1:0]        recirc_wr_data;
  logic                        recirc_wr_last;
  logic [5:0]                  recirc_wr_bytes;
  logic [BUFFER_POINTER_BITS-1:0] recirc_wr_pointer;
  logic [7:0]                  recirc_wr_free;
  logic                        recirc_rd_enable;
  logic [BUFFER_ADDR_BITS-1:0] recirc_rd_address;
  logic [DATA_BITS-1:0]        recirc_rd_data;
  logic                        recirc_rd_last;
  logic [5:0]                  recirc_rd_bytes;
  logic [7:0]                  recirc_rd_written;
  logic [7:0]                  recirc_rd_tail;
  logic [7:0]                  recirc_occupancy;

  // Heads and lanes
  logic                        acc_head_valid;
  head_t                       acc_head;
  logic                        acc_head_ready;
  logic                        mesh_head_valid;
  head_t                       mesh_head;
  logic                        mesh_head_ready;
  logic                        recirc_head_valid;
  head_t                       recirc_head;
  logic                        recirc_head_ready;

  logic [NUM_LANES-1:0]        lane_head_valid;
  head_t [NUM_LANES-1:0]       lane_head;
  logic [NUM_LANES-1:0]        lane_table_valid;
  table_op_t [NUM_LANES-1:0]   lane_table_op;
  logic [NUM_LANES-1:0]        result_valid;
  result_t [NUM_LANES-1:0]     result;
  // Only lane 0 answers table reads, because both lanes hold the same entries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES-1:0]        table_read_valid;
  logic [255:0]                table_read_data [NUM_LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  // Result queues
  logic                        a2m_result_valid;
  result_t                     a2m_result;
  logic                        a2m_result_pop;
  logic                        m2a_result_valid;
  result_t                     m2a_result;
  logic                        m2a_result_pop;
  logic                        a2m_credit_return;
  logic                        m2a_credit_return;

  // Egress streams
  logic                        a2m_mesh_valid;
  logic                        a2m_mesh_ready;
  logic [DATA_BITS-1:0]        a2m_mesh_data;
  logic [KEEP_BITS-1:0]        a2m_mesh_keep;
  logic                        a2m_mesh_last;
  logic [31:0]                 a2m_mesh_user;
  logic                        a2m_host_valid;
  logic                        a2m_host_ready;
  logic [DATA_BITS-1:0]        a2m_host_data;
  logic [KEEP_BITS-1:0]        a2m_host_keep;
  logic                        a2m_host_last;
  logic [31:0]                 a2m_host_user;
  logic                        m2a_access_valid;
  logic                        m2a_access_ready;
  logic [DATA_BITS-1:0]        m2a_access_data;
  logic [KEEP_BITS-1:0]        m2a_access_keep;
  logic                        m2a_access_last;
  logic [31:0]                 m2a_access_user;

  // Counters and events
  logic                        tx_update_valid;
  logic [7:0]                  tx_update_peer;
  logic [11:0]                 tx_update_bytes;
  logic                        rx_update_valid;
  logic [7:0]                  rx_update_peer;
  logic [11:0]                 rx_update_bytes;
  logic                        host_frame_sent;
  logic                        acc_length_error;
  logic                        mesh_length_error;
  logic                        fragment_sent;

  // Register requests and table commands
  logic                        request;
  logic                        request_write;
  logic [15:2]                 request_address;
  logic [31:0]                 request_data;
  logic                        response;
  logic [31:0]                 response_data;
  logic                        command_valid;
  logic                        command_write;
  logic [2:0]                  command_table;
  logic [10:0]                 command_index;
  logic [255:0]                command_data;
  logic                        command_done;
  logic                        command_load;
  logic [255:0]                command_load_data;
  logic                        table_valid;
  table_op_t                   table_op;
  logic                        table_ready;
  logic                        counter_read_start;
  logic                        counter_read_receive;
  logic [7:0]                  counter_read_index;
  logic                        counter_read_done;
  logic [63:0]                 counter_read_data;
  logic                        counters_cleared;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  mtf_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (rst_n),
    .reset       (rst),
    .reset_early (rst_early)
  );

  mtf_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .test_mode (test_mode),
    .reset_n   (mgmt_rst_n),
    .reset       (mgmt_rst),
    .reset_early ()
  );

  mtf_acc_parser u_acc_parser (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .udp_port       (cfg.udp_port),
    .acc_in_tdata   (acc_in_tdata),
    .acc_in_tkeep   (acc_in_tkeep),
    .acc_in_tlast   (acc_in_tlast),
    .acc_in_tuser   (acc_in_tuser),
    .acc_in_tvalid  (acc_in_tvalid),
    .acc_in_tready  (acc_in_tready),
    .acc_wr_valid   (acc_wr_valid),
    .acc_wr_data    (acc_wr_data),
    .acc_wr_last    (acc_wr_last),
    .acc_wr_bytes   (acc_wr_bytes),
    .acc_wr_pointer (acc_wr_pointer),
    .acc_wr_free    (acc_wr_free),
    .acc_head_valid (acc_head_valid),
    .acc_head       (acc_head),
    .acc_head_ready (acc_head_ready)
  );

  mtf_mesh_parser u_mesh_parser (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .udp_port        (cfg.udp_port),
    .anchor_ipv4     (cfg.anchor_ipv4),
    .foreign_ipv4    (cfg.foreign_ipv4),
    .anchor_ipv6     (cfg.anchor_ipv6),
    .foreign_ipv6    (cfg.foreign_ipv6),
    .mesh_in_tdata   (mesh_in_tdata),
    .mesh_in_tkeep   (mesh_in_tkeep),
    .mesh_in_tlast   (mesh_in_tlast),
    .mesh_in_tvalid  (mesh_in_tvalid),
    .mesh_in_tready  (mesh_in_tready),
    .mesh_wr_valid   (mesh_wr_valid),
    .mesh_wr_data    (mesh_wr_data),
    .mesh_wr_last    (mesh_wr_last),
    .mesh_wr_bytes   (mesh_wr_bytes),
    .mesh_wr_pointer (mesh_wr_pointer),
    .mesh_wr_free    (mesh_wr_free),
    .mesh_head_valid (mesh_head_valid),
    .mesh_head       (mesh_head),
    .mesh_head_ready (mesh_head_ready)
  );

  mtf_arbiter #(
    .NUM_LANES (NUM_LANES)
  ) u_arbiter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .acc_head_valid    (acc_head_valid),
    .acc_head          (acc_head),
    .acc_head_ready    (acc_head_ready),
    .mesh_head_valid   (mesh_head_valid),
    .mesh_head         (mesh_head),
    .mesh_head_ready   (mesh_head_ready),
    .recirc_head_valid (recirc_head_valid),
    .recirc_head       (recirc_head),
    .recirc_head_ready (recirc_head_ready),
    .recirc_occupancy  (recirc_occupancy),
    .recirc_threshold  (cfg.recirc_threshold),
    .table_valid       (table_valid),
    .table_op          (table_op),
    .table_ready       (table_ready),
    .a2m_credit_return (a2m_credit_return),
    .m2a_credit_return (m2a_credit_return),
    .lane_head_valid   (lane_head_valid),
    .lane_head         (lane_head),
    .lane_table_valid  (lane_table_valid),
    .lane_table_op     (lane_table_op)
  );

  for (genvar L = 0; L < NUM_LANES; L++) begin : g_lane
    mtf_header_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .cfg              (cfg),
      .head_valid       (lane_head_valid[L]),
      .head             (lane_head[L]),
      .table_valid      (lane_table_valid[L]),
      .table_op         (lane_table_op[L]),
      .result_valid     (result_valid[L]),
      .result           (result[L]),
      .table_read_valid (table_read_valid[L]),
      .table_read_data  (table_read_data[L])
    );
  end

  mtf_result_merge #(
    .NUM_LANES (NUM_LANES)
  ) u_result_merge (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_head_valid   (lane_head_valid),
    .result_valid      (result_valid),
    .result            (result),
    .a2m_result_valid  (a2m_result_valid),
    .a2m_result        (a2m_result),
    .a2m_result_pop    (a2m_result_pop),
    .m2a_result_valid  (m2a_result_valid),
    .m2a_result        (m2a_result),
    .m2a_result_pop    (m2a_result_pop),
    .a2m_credit_return (a2m_credit_return),
    .m2a_credit_return (m2a_credit_return)
  );

  mtf_payload_a2m u_payload_a2m (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .a2m_result_valid  (a2m_result_valid),
    .a2m_result        (a2m_result),
    .a2m_result_pop    (a2m_result_pop),
    .acc_rd_enable     (acc_rd_enable),
    .acc_rd_address    (acc_rd_address),
    .acc_rd_data       (acc_rd_data),
    .acc_rd_last       (acc_rd_last),
    .acc_rd_bytes      (acc_rd_bytes),
    .acc_rd_written    (acc_rd_written),
    .acc_rd_tail       (acc_rd_tail),
    .recirc_rd_enable  (recirc_rd_enable),
    .recirc_rd_address (recirc_rd_address),
    .recirc_rd_data    (recirc_rd_data),
    .recirc_rd_last    (recirc_rd_last),
    .recirc_rd_bytes   (recirc_rd_bytes),
    .recirc_rd_written (recirc_rd_written),
    .recirc_rd_tail    (recirc_rd_tail),
    .a2m_mesh_valid    (a2m_mesh_valid),
    .a2m_mesh_ready    (a2m_mesh_ready),
    .a2m_mesh_data     (a2m_mesh_data),
    .a2m_mesh_keep     (a2m_mesh_keep),
    .a2m_mesh_last     (a2m_mesh_last),
    .a2m_mesh_user     (a2m_mesh_user),
    .a2m_host_valid    (a2m_host_valid),
    .a2m_host_ready    (a2m_host_ready),
    .a2m_host_data     (a2m_host_data),
    .a2m_host_keep     (a2m_host_keep),
    .a2m_host_last     (a2m_host_last),
    .a2m_host_user     (a2m_host_user),
    .tx_update_valid   (tx_update_valid),
    .tx_update_peer    (tx_update_peer),
    .tx_update_bytes   (tx_update_bytes),
    .fragment_sent     (fragment_sent),
    .acc_length_error  (acc_length_error)
  );

  mtf_payload_m2a u_payload_m2a (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .m2a_result_valid  (m2a_result_valid),
    .m2a_result        (m2a_result),
    .m2a_result_pop    (m2a_result_pop),
    .mesh_rd_enable    (mesh_rd_enable),
    .mesh_rd_address   (mesh_rd_address),
    .mesh_rd_data      (mesh_rd_data),
    .mesh_rd_last      (mesh_rd_last),
    .mesh_rd_bytes     (mesh_rd_bytes),
    .mesh_rd_written   (mesh_rd_written),
    .mesh_rd_tail      (mesh_rd_tail),
    .recirc_wr_valid   (recirc_wr_valid),
    .recirc_wr_data    (recirc_wr_data),
    .recirc_wr_last    (recirc_wr_last),
    .recirc_wr_bytes   (recirc_wr_bytes),
    .recirc_wr_pointer (recirc_wr_pointer),
    .recirc_wr_free    (recirc_wr_free),
    .recirc_head_valid (recirc_head_valid),
    .recirc_head       (recirc_head),
    .recirc_head_ready (recirc_head_ready),
    .m2a_access_valid  (m2a_access_valid),
    .m2a_access_ready  (m2a_access_ready),
    .m2a_access_data   (m2a_access_data),
    .m2a_access_keep   (m2a_access_keep),
    .m2a_access_last   (m2a_access_last),
    .m2a_access_user   (m2a_access_user),
    .rx_update_valid   (rx_update_valid),
    .rx_update_peer    (rx_update_peer),
    .rx_update_bytes   (rx_update_bytes),
    .mesh_length_error (mesh_length_error)
  );

  mtf_egress u_egress (
    .clk              (clk),
    .rst              (rst),
    .core_ready       (core_ready),
    .a2m_mesh_valid   (a2m_mesh_valid),
    .a2m_mesh_ready   (a2m_mesh_ready),
    .a2m_mesh_data    (a2m_mesh_data),
    .a2m_mesh_keep    (a2m_mesh_keep),
    .a2m_mesh_last    (a2m_mesh_last),
    .a2m_mesh_user    (a2m_mesh_user),
    .a2m_host_valid   (a2m_host_valid),
    .a2m_host_ready   (a2m_host_ready),
    .a2m_host_data    (a2m_host_data),
    .a2m_host_keep    (a2m_host_keep),
    .a2m_host_last    (a2m_host_last),
    .a2m_host_user    (a2m_host_user),
    .m2a_access_valid (m2a_access_valid),
    .m2a_access_ready (m2a_access_ready),
    .m2a_access_data  (m2a_access_data),
    .m2a_access_keep  (m2a_access_keep),
    .m2a_access_last  (m2a_access_last),
    .m2a_access_user  (m2a_access_user),
    .acc_out_tdata    (acc_out_tdata),
    .acc_out_tkeep    (acc_out_tkeep),
    .acc_out_tlast    (acc_out_tlast),
    .acc_out_tuser    (acc_out_tuser),
    .acc_out_tvalid   (acc_out_tvalid),
    .acc_out_tready   (acc_out_tready),
    .mesh_out_tdata   (mesh_out_tdata),
    .mesh_out_tkeep   (mesh_out_tkeep),
    .mesh_out_tlast   (mesh_out_tlast),
    .mesh_out_tuser   (mesh_out_tuser),
    .mesh_out_tvalid  (mesh_out_tvalid),
    .mesh_out_tready  (mesh_out_tready),
    .host_frame_sent  (host_frame_sent)
  );

  mtf_buffers u_buffers (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .acc_wr_valid      (acc_wr_valid),
    .acc_wr_data       (acc_wr_data),
    .acc_wr_last       (acc_wr_last),
    .acc_wr_bytes      (acc_wr_bytes),
    .acc_wr_pointer    (acc_wr_pointer),
    .acc_wr_free       (acc_wr_free),
    .acc_rd_enable     (acc_rd_enable),
    .acc_rd_address    (acc_rd_address),
    .acc_rd_data       (acc_rd_data),
    .acc_rd_last       (acc_rd_last),
    .acc_rd_bytes      (acc_rd_bytes),
    .acc_rd_written    (acc_rd_written),
    .acc_rd_tail       (acc_rd_tail),
    .mesh_wr_valid     (mesh_wr_valid),
    .mesh_wr_data      (mesh_wr_data),
    .mesh_wr_last      (mesh_wr_last),
    .mesh_wr_bytes     (mesh_wr_bytes),
    .mesh_wr_pointer   (mesh_wr_pointer),
    .mesh_wr_free      (mesh_wr_free),
    .mesh_rd_enable    (mesh_rd_enable),
    .mesh_rd_address   (mesh_rd_address),
    .mesh_rd_data      (mesh_rd_data),
    .mesh_rd_last      (mesh_rd_last),
    .mesh_rd_bytes     (mesh_rd_bytes),
    .mesh_rd_written   (mesh_rd_written),
    .mesh_rd_tail      (mesh_rd_tail),
    .recirc_wr_valid   (recirc_wr_valid),
    .recirc_wr_data    (recirc_wr_data),
    .recirc_wr_last    (recirc_wr_last),
    .recirc_wr_bytes   (recirc_wr_bytes),
    .recirc_wr_pointer (recirc_wr_pointer),
    .recirc_wr_free    (recirc_wr_free),
    .recirc_rd_enable  (recirc_rd_enable),
    .recirc_rd_address (recirc_rd_address),
    .recirc_rd_data    (recirc_rd_data),
    .recirc_rd_last    (recirc_rd_last),
    .recirc_rd_bytes   (recirc_rd_bytes),
    .recirc_rd_written (recirc_rd_written),
    .recirc_rd_tail    (recirc_rd_tail),
    .recirc_occupancy  (recirc_occupancy)
  );

  mtf_counters u_counters (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tx_update_valid (tx_update_valid),
    .tx_update_peer  (tx_update_peer),
    .tx_update_bytes (tx_update_bytes),
    .rx_update_valid (rx_update_valid),
    .rx_update_peer  (rx_update_peer),
    .rx_update_bytes (rx_update_bytes),
    .read_start      (counter_read_start),
    .read_receive    (counter_read_receive),
    .read_index      (counter_read_index),
    .read_done       (counter_read_done),
    .read_data       (counter_read_data),
    .cleared         (counters_cleared)
  );

  mtf_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .response          (response),
    .response_data     (response_data),
    .cfg               (cfg),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_table     (command_table),
    .command_index     (command_index),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_load      (command_load),
    .command_load_data (command_load_data),
    .host_frame_sent   (host_frame_sent),
    .acc_length_error  (acc_length_error),
    .mesh_length_error (mesh_length_error),
    .fragment_sent     (fragment_sent)
  );

  mtf_reg_cdc u_reg_cdc (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst        (mgmt_rst),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .clk             (clk),
    .rst             (rst),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_data   (response_data)
  );

  mtf_table_ctrl u_table_ctrl (
    .clk                  (clk),
    .rst                  (rst),
    .table_valid          (table_valid),
    .table_op             (table_op),
    .table_ready          (table_ready),
    .table_read_valid     (table_read_valid[0]),
    .table_read_data      (table_read_data[0]),
    .counter_read_start   (counter_read_start),
    .counter_read_receive (counter_read_receive),
    .counter_read_index   (counter_read_index),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data),
    .counters_cleared     (counters_cleared),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_table        (command_table),
    .command_index        (command_index),
    .command_data         (command_data),
    .command_done         (command_done),
    .command_load         (command_load),
    .command_load_data    (command_load_data),
    .core_ready           (core_ready)
  );

endmodule
