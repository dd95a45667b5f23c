// Mesh ingress parser

module mtf_mesh_parser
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
  input  logic [31:0]                 anchor_ipv4,
  input  logic [31:0]                 foreign_ipv4,
  input  logic [127:0]                anchor_ipv6,
  input  logic [127:0]                foreign_ipv6,

  input  logic [DATA_BITS-1:0]        mesh_in_tdata,
  input  logic [KEEP_BITS-1:0]        mesh_in_tkeep,
  input  logic                        mesh_in_tlast,
  input  logic                        mesh_in_tvalid,
  output logic                        mesh_in_tready,

  output logic                        mesh_wr_valid,
  output logic [DATA_BITS-1:0]        mesh_wr_data,
  output logic                        mesh_wr_last,
  output logic [5:0]                  mesh_wr_bytes,
  input  logic [BUFFER_POINTER_BITS-1:0] mesh_wr_pointer,
  input  logic [7:0]                  mesh_wr_free,

  output logic                        mesh_head_valid,
  output head_t                       mesh_head,
  input  logic                        mesh_head_ready
);

  localparam int WINDOW_BYTES = 120;
  localparam int INNER_BYTES = 38;
  localparam int TUNNEL_BYTES = 12;
  localparam int POSITIONS = 12;

  typedef struct packed {
    logic [2:0]                  head_class;
    logic [4:0]                  reason;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [11:0]                 stated_length;
    logic [11:0]                 vlan;
    logic [6:0]                  rest_offset;
    logic [11:0]                 inner_length;
    logic [47:0]                 inner_destination;
    logic [47:0]                 inner_source;
    inner_ip_t                   inner_ip;
  } entry_t;

  // byte offsets of the UDP or EtherIP header, indexed by {outer tag, IPv6}: 34 bytes of Ethernet and
  // IPv4 header, 4 more for the outer tag, 20 more for IPv6. Constant tables, not functions, so that
  // every front end reads the byte selects below as constant part-selects.
  localparam int TUNNEL_OFFSETS [4] = '{34, 54, 38, 58};

  // byte offsets where the inner frame can start
  localparam int INNER_OFFSETS [12] = '{36, 40, 50, 54, 56, 58, 60, 62, 70, 74, 78, 82};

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
  logic [BUFFER_POINTER_BITS-1:0] window_start;
  logic                        head_taken;

  logic                        first_tagged;
  logic                        first_ipv4;
  logic                        first_ipv6;
  logic [7:0]                  first_ip_byte;
  logic [15:0]                 first_total_length;
  logic [15:0]                 first_payload_length;
  logic [7:0]                  first_flags;
  logic [7:0]                  first_offset_low;
  logic [7:0]                  first_protocol;
  logic [7:0]                  first_next;

  logic                        outer_tagged;
  logic                        outer_ip;
  logic                        outer_ipv6;
  logic                        outer_version_ok;
  logic                        outer_ihl_bad;
  logic                        outer_fragment;
  logic                        outer_udp;
  logic                        outer_etherip;
  logic [15:0]                 outer_ip_length;

  logic [31:0]                 destination_ipv4;
  logic [127:0]                destination_ipv6;
  logic                        anchor_hit;
  logic                        foreign_hit;
  logic [16:0]                 stated;
  logic [3:0]                  tunnel_select;
  logic [TUNNEL_BYTES*8-1:0]   tunnel;
  logic [4:0]                  hlen;
  logic [4:2]                  hlen_is;
  logic                        capwap_ok;
  logic                        port_ok;
  logic                        etherip_ok;
  logic [3:0]                  udp_select;
  logic [3:0]                  etherip_select;
  logic [POSITIONS-1:0]        inner_select;
  logic [INNER_BYTES*8-1:0]    inner;
  logic [6:0]                  strip;
  logic [6:0]                  limit;
  logic [6:0]                  rest_offset;

  logic                        stage_clk;
  logic                        stage_valid;
  logic                        stage_not_ip;
  logic                        stage_version_bad;
  logic                        stage_not_local;
  logic                        stage_anchor;
  logic                        stage_outer_fragment;
  logic                        stage_outer_bad;
  logic [16:0]                 stage_stated;
  logic [INNER_BYTES*8-1:0]    stage_inner;
  logic [BUFFER_POINTER_BITS-1:0] stage_start;
  logic [6:0]                  stage_strip;
  logic [6:0]                  stage_limit;
  logic [6:0]                  stage_rest_offset;

  logic [15:0]                 inner_type;
  logic [15:0]                 total_length;
  logic                        inner_tagged;
  logic                        inner_ipv4;
  logic                        too_long;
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
    .in_tdata       (mesh_in_tdata),
    .in_tkeep       (mesh_in_tkeep),
    .in_tlast       (mesh_in_tlast),
    .in_tvalid      (mesh_in_tvalid),
    .in_tready      (mesh_in_tready),
    .wr_valid       (mesh_wr_valid),
    .wr_data        (mesh_wr_data),
    .wr_last        (mesh_wr_last),
    .wr_bytes       (mesh_wr_bytes),
    .wr_pointer     (mesh_wr_pointer),
    .wr_free        (mesh_wr_free),
    .head_taken     (head_taken),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .window_valid   (window_valid),
    .window         (window),
    .window_present (window_present),
    .window_start   (window_start)
  );

  // decode the outer IP header from the first beat
  always_comb begin
    first_tagged = {byte_at(beat_data, 12), byte_at(beat_data, 13)} == 16'h8100;
    if (first_tagged) begin
      first_ipv4 = {byte_at(beat_data, 16), byte_at(beat_data, 17)} == 16'h0800;
      first_ipv6 = {byte_at(beat_data, 16), byte_at(beat_data, 17)} == 16'h86DD;
      first_ip_byte = byte_at(beat_data, 18);
      first_total_length = {byte_at(beat_data, 20), byte_at(beat_data, 21)};
      first_payload_length = {byte_at(beat_data, 22), byte_at(beat_data, 23)};
      first_flags = byte_at(beat_data, 24);
      first_offset_low = byte_at(beat_data, 25);
      first_protocol = byte_at(beat_data, 27);
    end else begin
      first_ipv4 = {byte_at(beat_data, 12), byte_at(beat_data, 13)} == 16'h0800;
      first_ipv6 = {byte_at(beat_data, 12), byte_at(beat_data, 13)} == 16'h86DD;
      first_ip_byte = byte_at(beat_data, 14);
      first_total_length = {byte_at(beat_data, 16), byte_at(beat_data, 17)};
      first_payload_length = {byte_at(beat_data, 18), byte_at(beat_data, 19)};
      first_flags = byte_at(beat_data, 20);
      first_offset_low = byte_at(beat_data, 21);
      first_protocol = byte_at(beat_data, 23);
    end
  end

  // The IPv6 next header sits where the IPv4 flags are.
  assign first_next = first_ipv6 ? first_flags : first_protocol;

  // hold the outer header facts
  always_ff @(posedge clk) begin
    if (beat_first) begin
      outer_tagged <= first_tagged;
      outer_ip <= first_ipv4 | first_ipv6;
      outer_ipv6 <= first_ipv6;
      outer_version_ok <= first_ip_byte[7:4] == (first_ipv6 ? 4'd6 : 4'd4);
      outer_ihl_bad <= first_ipv4 & (first_ip_byte[3:0] != 4'd5);
      if (first_ipv6) begin
        outer_fragment <= first_flags == 8'd44;
        outer_ip_length <= first_payload_length;
      end else begin
        outer_fragment <= first_flags[5] | ({first_flags[4:0], first_offset_low} != 13'd0);
        outer_ip_length <= first_total_length;
      end
      outer_udp <= first_next == 8'd17;
      outer_etherip <= first_next == 8'd97;
    end
  end

  // compare the outer destination with the local addresses
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (outer_tagged) begin
        destination_ipv4[31-8*i -: 8] = window_present[1] ? window[8*(34+i) +: 8] : 8'h00;
      end else begin
        destination_ipv4[31-8*i -: 8] = window_present[(30 + i) / 32] ? window[8*(30+i) +: 8] : 8'h00;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (outer_tagged) begin
        destination_ipv6[127-8*i -: 8] = window_present[1] ? window[8*(42+i) +: 8] : 8'h00;
      end else begin
        destination_ipv6[127-8*i -: 8] = window_present[1] ? window[8*(38+i) +: 8] : 8'h00;
      end
    end
  end

  always_comb begin
    if (outer_ipv6) begin
      anchor_hit = destination_ipv6 == anchor_ipv6;
      foreign_hit = destination_ipv6 == foreign_ipv6;
    end else begin
      anchor_hit = destination_ipv4 == anchor_ipv4;
      foreign_hit = destination_ipv4 == foreign_ipv4;
    end
  end

  // add the outer Ethernet header to the IP length
  always_comb begin
    case ({outer_tagged, outer_ipv6})
      2'b00: stated = 17'(outer_ip_length) + 17'd14;
      2'b01: stated = 17'(outer_ip_length) + 17'd54;
      2'b10: stated = 17'(outer_ip_length) + 17'd18;
      default: stated = 17'(outer_ip_length) + 17'd58;
    endcase
  end

  // pick the tunnel header
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      tunnel_select[index] = {outer_tagged, outer_ipv6} == 2'(index);
    end
    tunnel = '0;
    for (int index = 0; index < 4; index++) begin
      for (int i = 0; i < TUNNEL_BYTES; i++) begin
        if (tunnel_select[index] && window_present[(TUNNEL_OFFSETS[index] + i) / 32]) begin
          tunnel[8*i +: 8] = tunnel[8*i +: 8] | window[8*(TUNNEL_OFFSETS[index] + i) +: 8];
        end
      end
    end
  end

  // check CAPWAP or EtherIP
  assign hlen = tunnel[8*9+3 +: 5];
  assign hlen_is[2] = hlen == 5'd2;
  assign hlen_is[3] = hlen == 5'd3;
  assign hlen_is[4] = hlen == 5'd4;
  assign port_ok = {tunnel[8*2 +: 8], tunnel[8*3 +: 8]} == udp_port;
  assign capwap_ok = port_ok & (tunnel[8*8 +: 8] == 8'h00) & (|hlen_is) & ~tunnel[8*10] & ~tunnel[8*11+7];
  assign etherip_ok = {tunnel[8*0 +: 8], tunnel[8*1 +: 8]} == 16'h3000;

  // locate the inner frame
  assign udp_select = outer_udp ? tunnel_select : 4'd0;
  assign etherip_select = outer_etherip ? tunnel_select : 4'd0;

  always_comb begin
    inner_select = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      for (int index = 0; index < 4; index++) begin
        if (TUNNEL_OFFSETS[index] + 2 == INNER_OFFSETS[position]) begin
          inner_select[position] = inner_select[position] | etherip_select[index];
        end
        for (int words = 2; words <= 4; words++) begin
          if (TUNNEL_OFFSETS[index] + 8 + 4 * words == INNER_OFFSETS[position]) begin
            inner_select[position] = inner_select[position] | (udp_select[index] & hlen_is[words]);
          end
        end
      end
    end
  end

  // extract the inner frame
  // The inner frame must hold 18 bytes, and a fragmentable IPv4 packet must fit in it after its
  // tag is removed, so both checks compare the stated length against the inner start plus 18
  // (the limit).
  always_comb begin
    inner = '0;
    strip = '0;
    limit = '0;
    rest_offset = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (inner_select[position]) begin
        strip = strip | 7'(INNER_OFFSETS[position] + 4);
        limit = limit | 7'(INNER_OFFSETS[position] + 18);
        rest_offset = rest_offset | 7'(INNER_OFFSETS[position] + 16);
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
    stage_not_ip <= ~outer_ip;
    stage_version_bad <= ~outer_version_ok;
    stage_not_local <= ~anchor_hit & ~foreign_hit;
    stage_anchor <= anchor_hit;
    stage_outer_fragment <= outer_fragment;
    stage_outer_bad <= outer_ihl_bad | (outer_udp ? ~capwap_ok : (outer_etherip ? ~etherip_ok : 1'b1));
    stage_stated <= stated;
    stage_inner <= inner;
    stage_start <= window_start;
    stage_strip <= strip;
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
  assign too_long = stage_stated > 17'(MAX_FRAME_BYTES);
  assign too_short = stage_stated < 17'(stage_limit);
  assign inner_type = {stage_inner[8*16 +: 8], stage_inner[8*17 +: 8]};
  assign total_length = {stage_inner[8*20 +: 8], stage_inner[8*21 +: 8]};
  assign inner_tagged = {stage_inner[8*12 +: 8], stage_inner[8*13 +: 8]} == 16'h8100;
  assign inner_ipv4 = (inner_type == 16'h0800) & (stage_inner[8*18 +: 8] == 8'h45) & ~stage_inner[8*24+6];

  always_comb begin
    entry.buffer_start = stage_start;
    entry.stated_length = stage_stated[11:0];
    entry.rest_offset = stage_rest_offset;
    entry.inner_length = stage_stated[11:0] - 12'(stage_strip);
    entry.inner_destination = mac_at(stage_inner, 0);
    entry.inner_source = mac_at(stage_inner, 6);
    entry.inner_ip.fragmentable = inner_ipv4 & (total_length >= 16'd20)
                                  & (18'(total_length) + 18'(stage_limit) <= 18'(stage_stated));
    entry.inner_ip.total_length = total_length;
    for (int i = 0; i < 20; i++) begin
      entry.inner_ip.header[159-8*i -: 8] = stage_inner[8*(18+i) +: 8];
    end

    entry.head_class = CLASS_HOST;
    entry.vlan = 12'd0;
    if (stage_not_ip) begin
      entry.reason = REASON_NOT_TUNNEL;
    end else if (stage_version_bad) begin
      entry.reason = REASON_MALFORMED;
    end else if (stage_not_local) begin
      entry.reason = REASON_NOT_TUNNEL;
    end else if (too_long) begin
      entry.reason = REASON_TOO_LONG;
    end else if (stage_outer_fragment) begin
      entry.reason = REASON_OUTER_FRAGMENT;
    end else if (stage_outer_bad || too_short || !inner_tagged) begin
      entry.reason = REASON_MALFORMED;
    end else begin
      entry.reason = REASON_NONE;
      entry.head_class = stage_anchor ? CLASS_MESH_ANCHOR : CLASS_MESH_FOREIGN;
      entry.vlan = {stage_inner[8*14 +: 4], stage_inner[8*15 +: 8]};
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
    .valid     (mesh_head_valid),
    .data      (head_entry),
    .pop       (head_taken)
  );

  assign head_taken = mesh_head_valid & mesh_head_ready;

  // expand the stored head
  always_comb begin
    mesh_head.source = SOURCE_MESH;
    mesh_head.head_class = head_entry.head_class;
    mesh_head.buffer_start = head_entry.buffer_start;
    mesh_head.stated_length = head_entry.stated_length;
    mesh_head.use_received_length = head_entry.head_class == CLASS_HOST;
    mesh_head.reason = head_entry.reason;
    mesh_head.vlan = head_entry.vlan;
    if (head_entry.head_class == CLASS_MESH_ANCHOR) begin
      mesh_head.key = {head_entry.vlan, head_entry.inner_source};
    end else begin
      mesh_head.key = {head_entry.vlan, head_entry.inner_destination};
    end
    mesh_head.rest_offset = head_entry.rest_offset;
    mesh_head.inner_length = head_entry.inner_length;
    mesh_head.inner_destination = head_entry.inner_destination;
    mesh_head.inner_source = head_entry.inner_source;
    mesh_head.inner_ip = head_entry.inner_ip;
    mesh_head.peer_q = 8'd0;
    mesh_head.tuser = 32'd0;
  end

endmodule
