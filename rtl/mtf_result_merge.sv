// Result merge

module mtf_result_merge
  import mtf_pkg::*;
#(
  parameter int NUM_LANES = 2,
  parameter int QUEUE_DEPTH = RESULT_QUEUE_DEPTH,
  parameter int RESULT_LATENCY = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [NUM_LANES-1:0]        lane_head_valid,
  input  logic [NUM_LANES-1:0]        result_valid,
  input  result_t [NUM_LANES-1:0]     result,

  output logic                        a2m_result_valid,
  output result_t                     a2m_result,
  input  logic                        a2m_result_pop,
  output logic                        m2a_result_valid,
  output result_t                     m2a_result,
  input  logic                        m2a_result_pop,

  output logic                        a2m_credit_return,
  output logic                        m2a_credit_return
);

  // arm the checks at the first reset
  // The state before any reset is unknown or random, so the assertions wait for one.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Each queue keeps only the fields that its direction uses. Access-to-mesh frames update no
  // receive counter and are never recirculated. Mesh-to-access frames come from the mesh buffer,
  // go into no peer tunnel and are never fragmented.
  typedef struct packed {
    logic [1:0]                  source;
    logic [1:0]                  dest;
    logic                        host;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [11:0]                 frame_end;
    logic                        use_received_length;
    logic                        mark_excess;
    logic [6:0]                  skip;
    logic [6:0]                  template_length;
    logic [TEMPLATE_BYTES*8-1:0] template_bytes;
    logic [30:0]                 tuser;
    logic                        tx_count;
    logic [7:0]                  tx_peer;
    logic                        fragment;
    logic [11:0]                 slice_bytes;
    logic                        outer_ipv6;
    logic                        outer_capwap;
    logic [16:0]                 outer_partial_checksum;
    inner_ip_t                   inner_ip;
  } a2m_entry_t;

  typedef struct packed {
    logic [1:0]                  dest;
    logic                        host;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [11:0]                 frame_end;
    logic                        use_received_length;
    logic                        mark_excess;
    logic [6:0]                  skip;
    logic [6:0]                  template_length;
    logic [TEMPLATE_BYTES*8-1:0] template_bytes;
    logic [30:0]                 tuser;
    logic                        rx_count;
    logic [7:0]                  rx_peer;
    logic [11:0]                 rx_bytes;
    inner_ip_t                   inner_ip;
    logic [7:0]                  recirc_peer;
    logic [11:0]                 recirc_vlan;
  } m2a_entry_t;

  logic [NUM_LANES-1:0]              a2m_write_valid;
  logic [NUM_LANES-1:0]              m2a_write_valid;
  a2m_entry_t [NUM_LANES-1:0]        a2m_write_data;
  m2a_entry_t [NUM_LANES-1:0]        m2a_write_data;
  a2m_entry_t                        a2m_head;
  m2a_entry_t                        m2a_head;

  // sort results by direction
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign a2m_write_valid[lane] = result_valid[lane] & (result[lane].source != SOURCE_MESH);
    assign m2a_write_valid[lane] = result_valid[lane] & (result[lane].source == SOURCE_MESH);

    always_comb begin
      a2m_write_data[lane].source = result[lane].source;
      a2m_write_data[lane].dest = result[lane].dest;
      a2m_write_data[lane].host = result[lane].host;
      a2m_write_data[lane].buffer_start = result[lane].buffer_start;
      a2m_write_data[lane].frame_end = result[lane].frame_end;
      a2m_write_data[lane].use_received_length = result[lane].use_received_length;
      a2m_write_data[lane].mark_excess = result[lane].mark_excess;
      a2m_write_data[lane].skip = result[lane].skip;
      a2m_write_data[lane].template_length = result[lane].template_length;
      a2m_write_data[lane].template_bytes = result[lane].template_bytes;
      a2m_write_data[lane].tuser = result[lane].tuser;
      a2m_write_data[lane].tx_count = result[lane].tx_count;
      a2m_write_data[lane].tx_peer = result[lane].tx_peer;
      a2m_write_data[lane].fragment = result[lane].fragment;
      a2m_write_data[lane].slice_bytes = result[lane].slice_bytes;
      a2m_write_data[lane].outer_ipv6 = result[lane].outer_ipv6;
      a2m_write_data[lane].outer_capwap = result[lane].outer_capwap;
      a2m_write_data[lane].outer_partial_checksum = result[lane].outer_partial_checksum;
      a2m_write_data[lane].inner_ip = result[lane].inner_ip;

      m2a_write_data[lane].dest = result[lane].dest;
      m2a_write_data[lane].host = result[lane].host;
      m2a_write_data[lane].buffer_start = result[lane].buffer_start;
      m2a_write_data[lane].frame_end = result[lane].frame_end;
      m2a_write_data[lane].use_received_length = result[lane].use_received_length;
      m2a_write_data[lane].mark_excess = result[lane].mark_excess;
      m2a_write_data[lane].skip = result[lane].skip;
      m2a_write_data[lane].template_length = result[lane].template_length;
      m2a_write_data[lane].template_bytes = result[lane].template_bytes;
      m2a_write_data[lane].tuser = result[lane].tuser;
      m2a_write_data[lane].rx_count = result[lane].rx_count;
      m2a_write_data[lane].rx_peer = result[lane].rx_peer;
      m2a_write_data[lane].rx_bytes = result[lane].rx_bytes;
      m2a_write_data[lane].inner_ip = result[lane].inner_ip;
      m2a_write_data[lane].recirc_peer = result[lane].recirc_peer;
      m2a_write_data[lane].recirc_vlan = result[lane].recirc_vlan;
    end

    // check the lane latency
    // A head in the lane's first register must give its result RESULT_LATENCY cycles later, so
    // that the queue entry loads on the sixth edge after the grant.
    assert property (@(posedge clk) disable iff (rst || !checks_armed)
                     result_valid[lane] == $past(lane_head_valid[lane], RESULT_LATENCY));
  end

  // foresee each lane's result a cycle ahead
  // The queues register their gate enables from this, so the lanes' heads are delayed to one cycle
  // short of the lane latency.
  logic [NUM_LANES-1:0] head_delay [RESULT_LATENCY-1];
  logic [NUM_LANES-1:0] result_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < RESULT_LATENCY - 1; stage++) begin
        head_delay[stage] <= '0;
      end
    end else begin
      head_delay[0] <= lane_head_valid;
      for (int stage = 1; stage < RESULT_LATENCY - 1; stage++) begin
        head_delay[stage] <= head_delay[stage-1];
      end
    end
  end

  assign result_expected = head_delay[RESULT_LATENCY-2];

  // queue each direction in grant order
  mtf_result_queue #(
    .WIDTH       ($bits(a2m_entry_t)),
    .DEPTH       (QUEUE_DEPTH),
    .WRITE_PORTS (NUM_LANES)
  ) u_a2m_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (a2m_write_valid),
    .write_expected (result_expected),
    .write_data     (a2m_write_data),
    .read_valid     (a2m_result_valid),
    .read_data      (a2m_head),
    .read_pop       (a2m_result_pop)
  );

  mtf_result_queue #(
    .WIDTH       ($bits(m2a_entry_t)),
    .DEPTH       (QUEUE_DEPTH),
    .WRITE_PORTS (NUM_LANES)
  ) u_m2a_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (m2a_write_valid),
    .write_expected (result_expected),
    .write_data     (m2a_write_data),
    .read_valid     (m2a_result_valid),
    .read_data      (m2a_head),
    .read_pop       (m2a_result_pop)
  );

  // expand the queue heads
  always_comb begin
    a2m_result = '0;
    a2m_result.source = a2m_head.source;
    a2m_result.dest = a2m_head.dest;
    a2m_result.host = a2m_head.host;
    a2m_result.buffer_start = a2m_head.buffer_start;
    a2m_result.frame_end = a2m_head.frame_end;
    a2m_result.use_received_length = a2m_head.use_received_length;
    a2m_result.mark_excess = a2m_head.mark_excess;
    a2m_result.skip = a2m_head.skip;
    a2m_result.template_length = a2m_head.template_length;
    a2m_result.template_bytes = a2m_head.template_bytes;
    a2m_result.tuser = a2m_head.tuser;
    a2m_result.tx_count = a2m_head.tx_count;
    a2m_result.tx_peer = a2m_head.tx_peer;
    a2m_result.fragment = a2m_head.fragment;
    a2m_result.slice_bytes = a2m_head.slice_bytes;
    a2m_result.outer_ipv6 = a2m_head.outer_ipv6;
    a2m_result.outer_capwap = a2m_head.outer_capwap;
    a2m_result.outer_partial_checksum = a2m_head.outer_partial_checksum;
    a2m_result.inner_ip = a2m_head.inner_ip;
  end

  always_comb begin
    m2a_result = '0;
    m2a_result.source = SOURCE_MESH;
    m2a_result.dest = m2a_head.dest;
    m2a_result.host = m2a_head.host;
    m2a_result.buffer_start = m2a_head.buffer_start;
    m2a_result.frame_end = m2a_head.frame_end;
    m2a_result.use_received_length = m2a_head.use_received_length;
    m2a_result.mark_excess = m2a_head.mark_excess;
    m2a_result.skip = m2a_head.skip;
    m2a_result.template_length = m2a_head.template_length;
    m2a_result.template_bytes = m2a_head.template_bytes;
    m2a_result.tuser = m2a_head.tuser;
    m2a_result.rx_count = m2a_head.rx_count;
    m2a_result.rx_peer = m2a_head.rx_peer;
    m2a_result.rx_bytes = m2a_head.rx_bytes;
    m2a_result.inner_ip = m2a_head.inner_ip;
    m2a_result.recirc_peer = m2a_head.recirc_peer;
    m2a_result.recirc_vlan = m2a_head.recirc_vlan;
  end

  // return credits to the arbiter
  // Pops pass straight through so that the arbiter's registered count frees the entry for the next
  // cycle's grant. Six entries carry a result every two cycles in each direction, with slack for
  // the payload path taking a result a cycle or two after it arrives.
  assign a2m_credit_return = a2m_result_pop;
  assign m2a_credit_return = m2a_result_pop;

endmodule
