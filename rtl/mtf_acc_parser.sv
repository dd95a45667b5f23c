// Access ingress parser

module mtf_acc_parser
  import mtf_pkg::*;
#(
  parameter int HEAD_FIFO_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        scan_en,
  input  logic                        core_ready,
  input  logic [15:0]                 udp_port,

  input  logic [DATA_BITS-1:0]        acc_in_tdata,
  input  logic [KEEP_BITS-1:0]        acc_in_tkeep,
  input  logic                        acc_in_tlast,
  input  logic [31:0]                 acc_in_tuser,
  input  logic                        acc_in_tvalid,
  output logic                        acc_in_tready,

  output logic                        acc_wr_valid,
  output logic [DATA_BITS-1:0]        acc_wr_data,
  output logic                        acc_wr_last,
  output logic [5:0]                  acc_wr_bytes,
  input  logic [BUFFER_POINTER_BITS-1:0] acc_wr_pointer,
  input  logic [7:0]                  acc_wr_free,

  output logic                        acc_head_valid,
  output head_t                       acc_head,
  input  logic                        acc_head_ready
);

  localparam int WINDOW_BYTES = 120;
  localparam int INNER_BYTES = 34;
  localparam int TUNNEL_BYTES = 12;
  localparam int POSITIONS = 9;

  typedef struct packed {
    logic [2:0]                  head_class;
    logic [4:0]                  reason;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [6:0]                  rest_offset;
    logic [11:0]                 inner_length;
    logic [47:0]                 inner_destination;
    logic [47:0]                 inner_source;
    inner_ip_t                   inner_ip;
    logic [31:0]                 tuser;
  } entry_t;

  // byte offsets of the UDP header, indexed by {outer tag, IPv6}: 34 bytes of Ethernet and IPv4
  // header, 4 more for the outer tag, 20 more for IPv6. Constant tables, not functions, so that every
  // front end reads the byte selects below as constant part-selects.
  localparam int UDP_OFFSETS [4] = '{34, 54, 38, 58};

  // byte offsets where the inner frame can start
  localparam int INNER_OFFSETS [9] = '{0, 50, 54, 58, 62, 70, 74, 78, 82};

  function automatic logic [7:0] byte_at(input logic [DATA_BITS-1:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic [47:0] mac_at(input logic [INNER_BYTES*8-1:0] bytes, input int index);
    logic [47:0] mac;
    for (int i = 0; i < 6; i++) begin
      mac[47-8*i -: 8] = bytes[8*(index+i) +: 8];
    end
    return mac;
  endfunction

  logic                        beat_first;
  logic [DATA_BITS-1:0]        beat_data;
  logic                        window_valid;
  logic [WINDOW_BYTES*8-1:0]   window;
  logic [3:0]                  window_present;
  logic [31:0]                 in_user;
  logic [31:0]                 window_tuser;
  logic [BUFFER_POINTER_BITS-1:0] window_start;
  logic                        head_taken;

  logic                        first_tagged;
  logic                        first_ipv4;
  logic                        first_ipv6;
  logic [7:0]                  first_ip_byte;
  logic [7:0]                  first_flags;
  logic [7:0]                  first_offset_low;
  logic [7:0]                  first_protocol;

  logic                        outer_tagged;
  logic                        outer_ip;
  logic                        outer_ipv6;
  logic                        outer_version_ok;
  logic                        outer_ihl_bad;
  logic                        outer_fragment;
  logic                        outer_udp;

  logic [3:0]                  udp_select;
  logic [TUNNEL_BYTES*8-1:0]   tunnel;
  logic [4:0]                  hlen;
  logic [4:2]                  hlen_is;
  logic                        capwap_ok;
  logic                        port_ok;
  logic                        from_ap;
  logic [3:0]                  ap_select;
  logic [POSITIONS-1:0]        inner_select;
  logic [INNER_BYTES*8-1:0]    inner;
  logic [6:0]                  offset;
  logic [6:0]                  limit;
  logic [6:0]                  rest_offset;

  logic                        stage_clk;
  logic                        stage_valid;
  logic                        stage_bypass;
  logic                        stage_too_long;
  logic                        stage_from_ap;
  logic                        stage_outer_malformed;
  logic                        stage_outer_fragment;
  logic                        stage_outer_bad;
  logic                        stage_tagged;
  logic [INNER_BYTES*8-1:0]    stage_inner;
  logic [31:0]                 stage_tuser;
  logic [BUFFER_POINTER_BITS-1:0] stage_start;
  logic [6:0]                  stage_offset;
  logic [6:0]                  stage_limit;
  logic [6:0]                  stage_rest_offset;

  logic [11:0]                 stated;
  logic [15:0]                 inner_type;
  logic [15:0]                 total_length;
  logic                        inner_ipv4;
  logic                        inner_tagged;
  logic                        too_short;
  entry_t                      entry;
  entry_t                      head_entry;

  // take beats into the buffer and the window
  mtf_ingress #(
    .HEAD_CREDITS (HEAD_FIFO_DEPTH),
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_ingress (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .in_tdata       (acc_in_tdata),
    .in_tkeep       (acc_in_tkeep),
    .in_tlast       (acc_in_tlast),
    .in_tvalid      (acc_in_tvalid),
    .in_tready      (acc_in_tready),
    .wr_valid       (acc_wr_valid),
    .wr_data        (acc_wr_data),
    .wr_last        (acc_wr_last),
    .wr_bytes       (acc_wr_bytes),
    .wr_pointer     (acc_wr_pointer),
    .wr_free        (acc_wr_free),
    .head_taken     (head_taken),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .window_valid   (window_valid),
    .window         (window),
    .window_present (window_present),
    .window_start   (window_start)
  );

  // register the side band and hold it for the frame
  always_ff @(posedge clk) begin
    in_user <= acc_in_tuser;
  end

  always_ff @(posedge clk) begin
    if (beat_first) begin
      window_tuser <= in_user;
    end
  end

  // decode the outer IP header from the first beat
  always_comb begin
    first_tagged = {byte_at(beat_data, 12), byte_at(beat_data, 13)} == 16'h8100;
    if (first_tagged) begin
      first_ipv4 = {byte_at(beat_data, 16), byte_at(beat_data, 17)} == 16'h0800;
      first_ipv6 = {byte_at(beat_data, 16), byte_at(beat_data, 17)} == 16'h86DD;
      first_ip_byte = byte_at(beat_data, 18);
      first_flags = byte_at(beat_data, 24);
      first_offset_low = byte_at(beat_data, 25);
      first_protocol = byte_at(beat_data, 27);
    end else begin
      first_ipv4 = {byte_at(beat_data, 12), byte_at(beat_data, 13)} == 16'h0800;
      first_ipv6 = {byte_at(beat_data, 12), byte_at(beat_data, 13)} == 16'h86DD;
      first_ip_byte = byte_at(beat_data, 14);
      first_flags = byte_at(beat_data, 20);
      first_offset_low = byte_at(beat_data, 21);
      first_protocol = byte_at(beat_data, 23);
    end
  end

  // hold the outer header facts
  // The IPv6 next header sits where the IPv4 flags are.
  always_ff @(posedge clk) begin
    if (beat_first) begin
      outer_tagged <= first_tagged;
      outer_ip <= first_ipv4 | first_ipv6;
      outer_ipv6 <= first_ipv6;
      outer_version_ok <= first_ip_byte[7:4] == (first_ipv6 ? 4'd6 : 4'd4);
      outer_ihl_bad <= first_ipv4 & (first_ip_byte[3:0] != 4'd5);
      if (first_ipv6) begin
        outer_fragment <= first_flags == 8'd44;
        outer_udp <= first_flags == 8'd17;
      end else begin
        outer_fragment <= first_flags[5] | ({first_flags[4:0], first_offset_low} != 13'd0);
        outer_udp <= first_protocol == 8'd17;
      end
    end
  end

  // pick the UDP and CAPWAP header
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      udp_select[index] = {outer_tagged, outer_ipv6} == 2'(index);
    end
    tunnel = '0;
    for (int index = 0; index < 4; index++) begin
      for (int i = 0; i < TUNNEL_BYTES; i++) begin
        if (udp_select[index] && window_present[(UDP_OFFSETS[index] + i) / 32]) begin
          tunnel[8*i +: 8] = tunnel[8*i +: 8] | window[8*(UDP_OFFSETS[index] + i) +: 8];
        end
      end
    end
  end

  // check CAPWAP
  assign hlen = tunnel[8*9+3 +: 5];
  assign hlen_is[2] = hlen == 5'd2;
  assign hlen_is[3] = hlen == 5'd3;
  assign hlen_is[4] = hlen == 5'd4;
  assign capwap_ok = (tunnel[8*8 +: 8] == 8'h00) & (|hlen_is) & ~tunnel[8*10] & ~tunnel[8*11+7];
  assign port_ok = {tunnel[8*2 +: 8], tunnel[8*3 +: 8]} == udp_port;

  // locate the inner frame
  assign from_ap = window_tuser[25];
  assign ap_select = from_ap ? udp_select : 4'd0;

  always_comb begin
    inner_select = '0;
    inner_select[0] = ~from_ap;
    for (int position = 1; position < POSITIONS; position++) begin
      for (int index = 0; index < 4; index++) begin
        for (int words = 2; words <= 4; words++) begin
          if (UDP_OFFSETS[index] + 8 + 4 * words == INNER_OFFSETS[position]) begin
            inner_select[position] = inner_select[position] | (ap_select[index] & hlen_is[words]);
          end
        end
      end
    end
  end

  // extract the inner frame
  // The inner frame must hold 14 bytes, and a fragmentable IPv4 packet must fit in it, so both
  // checks compare the stated length against the inner start plus 14 (the limit).
  always_comb begin
    inner = '0;
    offset = '0;
    limit = '0;
    rest_offset = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (inner_select[position]) begin
        offset = offset | 7'(INNER_OFFSETS[position]);
        limit = limit | 7'(INNER_OFFSETS[position] + 14);
        rest_offset = rest_offset | 7'(INNER_OFFSETS[position] + 12);
      end
      for (int i = 0; i < INNER_BYTES; i++) begin
        if (inner_select[position] && window_present[(INNER_OFFSETS[position] + i) / 32]) begin
          inner[8*i +: 8] = inner[8*i +: 8] | window[8*(INNER_OFFSETS[position] + i) +: 8];
        end
      end
    end
  end

  // register the first stage
  mtf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (window_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bypass <= window_tuser[24];
    stage_too_long <= window_tuser[11:0] > 12'(MAX_FRAME_BYTES);
    stage_from_ap <= from_ap;
    stage_outer_malformed <= ~outer_ip | ~outer_version_ok;
    stage_outer_fragment <= outer_fragment;
    stage_outer_bad <= outer_ihl_bad | ~outer_udp | ~port_ok | ~capwap_ok;
    stage_tagged <= outer_tagged;
    stage_inner <= inner;
    stage_tuser <= window_tuser;
    stage_start <= window_start;
    stage_offset <= offset;
    stage_limit <= limit;
    stage_rest_offset <= rest_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= window_valid;
    end
  end

  // check the inner frame
  assign stated = stage_tuser[11:0];
  assign inner_type = {stage_inner[8*12 +: 8], stage_inner[8*13 +: 8]};
  assign total_length = {stage_inner[8*16 +: 8], stage_inner[8*17 +: 8]};
  assign inner_tagged = inner_type == 16'h8100;
  assign inner_ipv4 = (inner_type == 16'h0800) & (stage_inner[8*14 +: 8] == 8'h45) & ~stage_inner[8*20+6];
  assign too_short = stated < 12'(stage_limit);

  always_comb begin
    entry.buffer_start = stage_start;
    entry.rest_offset = stage_rest_offset;
    entry.inner_length = stated - 12'(stage_offset);
    entry.inner_destination = mac_at(stage_inner, 0);
    entry.inner_source = mac_at(stage_inner, 6);
    entry.inner_ip.fragmentable = inner_ipv4 & (total_length >= 16'd20)
                                  & (17'(total_length) + 17'(stage_limit) <= 17'(stated));
    entry.inner_ip.total_length = total_length;
    for (int i = 0; i < 20; i++) begin
      entry.inner_ip.header[159-8*i -: 8] = stage_inner[8*(14+i) +: 8];
    end
    entry.tuser = stage_tuser;

    entry.head_class = CLASS_HOST;
    entry.reason = REASON_MALFORMED;
    if (stage_bypass) begin
      entry.head_class = CLASS_BYPASS;
      entry.reason = REASON_NONE;
    end else if (stage_too_long) begin
      entry.reason = REASON_TOO_LONG;
    end else if (stage_from_ap) begin
      if (stage_outer_malformed) begin
        entry.reason = REASON_MALFORMED;
      end else if (stage_outer_fragment) begin
        entry.reason = REASON_OUTER_FRAGMENT;
      end else if (!stage_outer_bad && !too_short && !inner_tagged) begin
        entry.head_class = CLASS_ACCESS_AP;
        entry.reason = REASON_NONE;
      end
    end else if (!too_short && !stage_tagged) begin
      entry.head_class = CLASS_ACCESS_NATIVE;
      entry.reason = REASON_NONE;
    end
  end

  // queue heads for the arbiter
  mtf_head_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (HEAD_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (stage_valid),
    .push_data (entry),
    .valid     (acc_head_valid),
    .data      (head_entry),
    .pop       (head_taken)
  );

  assign head_taken = acc_head_valid & acc_head_ready;

  // expand the stored head
  always_comb begin
    acc_head.source = SOURCE_ACCESS;
    acc_head.head_class = head_entry.head_class;
    acc_head.buffer_start = head_entry.buffer_start;
    acc_head.stated_length = head_entry.tuser[11:0];
    acc_head.use_received_length = 1'b0;
    acc_head.reason = head_entry.reason;
    acc_head.vlan = head_entry.tuser[23:12];
    if (head_entry.head_class == CLASS_ACCESS_AP) begin
      acc_head.key = {head_entry.tuser[23:12], head_entry.inner_source};
    end else begin
      acc_head.key = {head_entry.tuser[23:12], head_entry.inner_destination};
    end
    acc_head.rest_offset = head_entry.rest_offset;
    acc_head.inner_length = head_entry.inner_length;
    acc_head.inner_destination = head_entry.inner_destination;
    acc_head.inner_source = head_entry.inner_source;
    acc_head.inner_ip = head_entry.inner_ip;
    acc_head.peer_q = 8'd0;
    acc_head.tuser = head_entry.tuser;
  end

endmodule
