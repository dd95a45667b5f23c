// Head arbiter

module mtf_arbiter
  import mtf_pkg::*;
#(
  parameter int NUM_LANES = 2,
  parameter int QUEUE_DEPTH = RESULT_QUEUE_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        acc_head_valid,
  input  head_t                       acc_head,
  output logic                        acc_head_ready,
  input  logic                        mesh_head_valid,
  input  head_t                       mesh_head,
  output logic                        mesh_head_ready,
  input  logic                        recirc_head_valid,
  input  head_t                       recirc_head,
  output logic                        recirc_head_ready,

  input  logic [7:0]                  recirc_occupancy,
  input  logic [6:0]                  recirc_threshold,

  input  logic                        table_valid,
  input  table_op_t                   table_op,
  output logic                        table_ready,

  input  logic                        a2m_credit_return,
  input  logic                        m2a_credit_return,

  output logic [NUM_LANES-1:0]        lane_head_valid,
  output head_t [NUM_LANES-1:0]       lane_head,
  output logic [NUM_LANES-1:0]        lane_table_valid,
  output table_op_t [NUM_LANES-1:0]   lane_table_op
);

  localparam int SOURCES = 3;
  localparam int ACCESS = 0;
  localparam int MESH = 1;
  localparam int RECIRC = 2;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  head_t                 heads [SOURCES];
  logic [SOURCES-1:0]    request;
  logic [SOURCES-1:0]    grant [NUM_LANES];
  logic [1:0]            turn;
  logic [1:0]            turn_next;
  logic                  access_withheld;

  logic [COUNT_BITS-1:0] a2m_credits;
  logic [COUNT_BITS-1:0] m2a_credits;
  logic [COUNT_BITS-1:0] a2m_credits_next;
  logic [COUNT_BITS-1:0] m2a_credits_next;
  logic [1:0]            a2m_grants;
  logic                  m2a_grant;
  logic                  a2m_one;
  logic                  a2m_two;
  logic                  m2a_one;

  assign heads[ACCESS] = acc_head;
  assign heads[MESH] = mesh_head;
  assign heads[RECIRC] = recirc_head;

  // withhold access heads above the recirculation threshold
  // The compare is registered to keep it off the grant path; one cycle of lag is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_withheld <= 1'b0;
    end else begin
      access_withheld <= recirc_occupancy > {1'b0, recirc_threshold};
    end
  end

  // request against free result entries
  assign request[ACCESS] = ~rst & acc_head_valid & ~access_withheld & a2m_one;
  assign request[MESH] = ~rst & mesh_head_valid & m2a_one;
  assign request[RECIRC] = ~rst & recirc_head_valid & a2m_one;

  // grant in round-robin order
  // Sources are taken in turn order, one per lane, and the first taken goes to lane 0 so that it
  // is queued first. A second access-to-mesh head needs a second free entry, else the next source
  // in turn gets the lane. A table command takes the whole slot.
  always_comb begin
    int picks;
    int source;
    logic a2m_taken;

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant[lane] = '0;
    end
    picks = 0;
    source = 0;
    a2m_taken = 1'b0;
    turn_next = turn;
    if (!table_valid) begin
      for (int step = 0; step < SOURCES; step++) begin
        source = int'(turn) + step;
        if (source >= SOURCES) begin
          source = source - SOURCES;
        end
        if (request[source] && picks < NUM_LANES && !(source != MESH && a2m_taken && !a2m_two)) begin
          grant[picks][source] = 1'b1;
          picks = picks + 1;
          if (source != MESH) begin
            a2m_taken = 1'b1;
          end
          turn_next = (source == SOURCES - 1) ? 2'd0 : 2'(source + 1);
        end
      end
    end
  end

  always_comb begin
    acc_head_ready = 1'b0;
    mesh_head_ready = 1'b0;
    recirc_head_ready = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      acc_head_ready = acc_head_ready | grant[lane][ACCESS];
      mesh_head_ready = mesh_head_ready | grant[lane][MESH];
      recirc_head_ready = recirc_head_ready | grant[lane][RECIRC];
    end
  end

  assign table_ready = ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
    end else begin
      turn <= turn_next;
    end
  end

  // count free result entries
  // Each grant reserves an entry in its direction's queue, and each pop returns one.
  assign a2m_grants = 2'(acc_head_ready) + 2'(recirc_head_ready);
  assign m2a_grant = mesh_head_ready;
  assign a2m_credits_next = a2m_credits - COUNT_BITS'(a2m_grants) + COUNT_BITS'(a2m_credit_return);
  assign m2a_credits_next = m2a_credits - COUNT_BITS'(m2a_grant) + COUNT_BITS'(m2a_credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      a2m_credits <= COUNT_BITS'(QUEUE_DEPTH);
      m2a_credits <= COUNT_BITS'(QUEUE_DEPTH);
      a2m_one <= 1'b1;
      a2m_two <= QUEUE_DEPTH >= 2;
      m2a_one <= 1'b1;
    end else begin
      a2m_credits <= a2m_credits_next;
      m2a_credits <= m2a_credits_next;
      a2m_one <= a2m_credits_next != '0;
      a2m_two <= a2m_credits_next >= COUNT_BITS'(2);
      m2a_one <= m2a_credits_next != '0;
    end
  end

  // load the lanes' first registers
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic      head_clk;
    logic      table_clk;
    head_t     head_next;
    head_t     head_stored;
    table_op_t table_stored;

    always_comb begin
      head_next = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[lane][source]) begin
          head_next = head_next | heads[source];
        end
      end
    end

    mtf_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((|grant[lane]) | rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_stored <= head_next;
    end

    mtf_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      table_stored <= table_op;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_head_valid[lane] <= 1'b0;
        lane_table_valid[lane] <= 1'b0;
      end else begin
        lane_head_valid[lane] <= |grant[lane];
        lane_table_valid[lane] <= table_valid;
      end
    end

    assign lane_head[lane] = head_stored;
    assign lane_table_op[lane] = table_stored;
  end

endmodule
