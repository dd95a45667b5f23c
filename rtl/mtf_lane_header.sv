// Tunnel header template

module mtf_lane_header (
  input  logic         ipv4_capwap,
  input  logic         ipv4_etherip,
  input  logic         ipv6_capwap,
  input  logic         ipv6_etherip,
  input  logic         inner_only,
  input  logic         inner_tag,
  input  logic [47:0]  next_hop_mac,
  input  logic [47:0]  local_mac,
  input  logic [11:0]  outer_vlan,
  input  logic [5:0]   dscp,
  input  logic [7:0]   ttl,
  input  logic [15:0]  ip_length,
  input  logic [15:0]  udp_length,
  input  logic [15:0]  partial_checksum,
  input  logic [127:0] source_address,
  input  logic [127:0] destination_address,
  input  logic [15:0]  udp_source_port,
  input  logic [15:0]  udp_destination_port,
  input  logic [4:0]   rid,
  input  logic [4:0]   wbid,
  input  logic [47:0]  inner_destination,
  input  logic [47:0]  inner_source,
  input  logic [11:0]  vlan,
  output logic [mtf_pkg::TEMPLATE_BYTES*8-1:0] template_bytes
);

  import mtf_pkg::*;

  localparam int BITS = TEMPLATE_BYTES * 8;
  localparam int IPV4_CAPWAP_BYTES = 70;
  localparam int IPV4_ETHERIP_BYTES = 56;
  localparam int IPV6_CAPWAP_BYTES = 90;
  localparam int IPV6_ETHERIP_BYTES = 76;
  localparam int INNER_BYTES = 12;

  logic ipv6;
  logic capwap;
  logic [15:0] ethertype;
  logic [7:0] protocol;
  logic [16:0] checksum_sum;
  logic [15:0] checksum_sum_wrapped;
  logic [15:0] checksum;
  logic [143:0] ethernet;
  logic [159:0] ipv4_header;
  logic [319:0] ipv6_header;
  logic [127:0] udp_capwap;
  logic [127:0] inner;
  logic [BITS-1:0] header_ipv4_capwap;
  logic [BITS-1:0] header_ipv4_etherip;
  logic [BITS-1:0] header_ipv6_capwap;
  logic [BITS-1:0] header_ipv6_etherip;
  logic [BITS-1:0] header_inner;
  logic [BITS-1:0] header;

  assign ipv6 = ipv6_capwap | ipv6_etherip;
  assign capwap = ipv4_capwap | ipv6_capwap;
  assign ethertype = ipv6 ? 16'h86DD : 16'h0800;
  assign protocol = capwap ? 8'd17 : 8'd97;

  // fold the total length into the checksum
  // The partial sum and the length are added with an end-around carry by computing both carry-in
  // values at once and choosing by the carry out, which keeps the fold to one adder delay.
  assign checksum_sum = {1'b0, partial_checksum} + {1'b0, ip_length};
  assign checksum_sum_wrapped = partial_checksum + ip_length + 16'd1;
  assign checksum = ~(checksum_sum[16] ? checksum_sum_wrapped : checksum_sum[15:0]);

  // build the header fields in wire order
  assign ethernet = {next_hop_mac, local_mac, 16'h8100, 4'h0, outer_vlan, ethertype};
  assign ipv4_header = {8'h45, dscp, 2'b00, ip_length, 16'h0000, 16'h4000, ttl, protocol, checksum, source_address[31:0], destination_address[31:0]};
  assign ipv6_header = {4'h6, dscp, 2'b00, 20'h00000, ip_length, protocol, ttl, source_address, destination_address};
  assign udp_capwap = {udp_source_port, udp_destination_port, udp_length, 16'h0000, 8'h00, 5'd2, rid, wbid, 9'h000, 32'h0000_0000};
  assign inner = {inner_destination, inner_source, inner_tag ? {16'h8100, 4'h0, vlan} : 32'h0000_0000};

  // place each layout from the first byte down
  assign header_ipv4_capwap = {ethernet, ipv4_header, udp_capwap, inner, {(TEMPLATE_BYTES - IPV4_CAPWAP_BYTES) * 8{1'b0}}};
  assign header_ipv4_etherip = {ethernet, ipv4_header, 16'h3000, inner, {(TEMPLATE_BYTES - IPV4_ETHERIP_BYTES) * 8{1'b0}}};
  assign header_ipv6_capwap = {ethernet, ipv6_header, udp_capwap, inner, {(TEMPLATE_BYTES - IPV6_CAPWAP_BYTES) * 8{1'b0}}};
  assign header_ipv6_etherip = {ethernet, ipv6_header, 16'h3000, inner, {(TEMPLATE_BYTES - IPV6_ETHERIP_BYTES) * 8{1'b0}}};
  assign header_inner = {inner_destination, inner_source, {(TEMPLATE_BYTES - INNER_BYTES) * 8{1'b0}}};

  // select the layout
  assign header = ({BITS{ipv4_capwap}} & header_ipv4_capwap) | ({BITS{ipv4_etherip}} & header_ipv4_etherip) | ({BITS{ipv6_capwap}} & header_ipv6_capwap) | ({BITS{ipv6_etherip}} & header_ipv6_etherip) | ({BITS{inner_only}} & header_inner);

  // put byte k in bits 8k+7:8k as on the streams
  always_comb begin
    for (int k = 0; k < TEMPLATE_BYTES; k++) begin
      template_bytes[8*k +: 8] = header[BITS-1-8*k -: 8];
    end
  end

endmodule
