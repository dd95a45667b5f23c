// Test frame builders

package mtf_frames_pkg;

  import mtf_model_pkg::*;

  typedef byte_queue_t frame_list_t[$];

  // outer header of a tunnel frame
  typedef struct {
    logic [47:0]  destination_mac;
    logic [47:0]  source_mac;
    bit           outer_tag;
    logic [11:0]  vlan;
    bit           ipv6;
    logic [127:0] source_address;
    logic [127:0] destination_address;
    logic [5:0]   dscp;
    logic [7:0]   ttl;
    logic [15:0]  identification;
    bit           dont_fragment;
    bit           more_fragments;
    logic [12:0]  fragment_offset;
    bit           capwap;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    int           hlen;
    logic [4:0]   rid;
    logic [4:0]   wbid;
  } tunnel_header_t;

  localparam logic [47:0] BROADCAST_MAC = 48'hFFFF_FFFF_FFFF;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [15:0] CAPWAP_PORT   = 16'd5247;

  function automatic void append(ref byte_queue_t data, input byte_queue_t tail);
    foreach (tail[k])
      data.push_back(tail[k]);
  endfunction

  // deterministic filler bytes
  function automatic byte_queue_t payload_bytes(int length, int seed = 0);
    byte_queue_t data;
    int unsigned state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    for (int k = 0; k < length; k++) begin
      state = state * 32'd1103515245 + 32'd12345;
      data.push_back(state[23:16]);
    end
    return data;
  endfunction

  function automatic byte_queue_t ethernet_frame(logic [47:0] destination, logic [47:0] source,
                                                 logic [15:0] ether_type, byte_queue_t payload,
                                                 bit with_tag = 0, logic [11:0] vlan = 12'd0,
                                                 logic [2:0] user_priority = 3'd0);
    byte_queue_t frame;
    push_mac(frame, destination);
    push_mac(frame, source);
    if (with_tag) begin
      push_word(frame, ETHERTYPE_VLAN);
      push_word(frame, {user_priority, 1'b0, vlan});
    end
    push_word(frame, ether_type);
    append(frame, payload);
    return frame;
  endfunction

  // IPv4 packet of total_length bytes with a valid checksum
  function automatic byte_queue_t ipv4_packet(int total_length, bit dont_fragment = 0, bit more_fragments = 0,
                                              int fragment_offset = 0, logic [15:0] identification = 16'h1C46,
                                              logic [31:0] source = 32'hC0A8_0A01,
                                              logic [31:0] destination = 32'hC0A8_0A02,
                                              logic [7:0] protocol = 8'd17, int seed = 0);
    byte_queue_t packet;
    logic [15:0] checksum;
    packet.push_back(8'h45);
    packet.push_back(8'h00);
    push_word(packet, 16'(total_length));
    push_word(packet, identification);
    push_word(packet, {1'b0, dont_fragment, more_fragments, 13'(fragment_offset)});
    packet.push_back(8'd64);
    packet.push_back(protocol);
    push_word(packet, 16'h0000);
    push_long(packet, source);
    push_long(packet, destination);
    checksum = ipv4_header_checksum(packet, 0);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    append(packet, payload_bytes(total_length > 20 ? total_length - 20 : 0, seed));
    return packet;
  endfunction

  // inner Ethernet frame holding an IPv4 packet, then padding bytes
  function automatic byte_queue_t inner_ipv4_frame(logic [47:0] destination, logic [47:0] source,
                                                   int total_length, bit with_tag = 0, logic [11:0] vlan = 12'd0,
                                                   bit dont_fragment = 0, bit more_fragments = 0,
                                                   int fragment_offset = 0, int seed = 0, int padding = 0);
    byte_queue_t packet = ipv4_packet(total_length, dont_fragment, more_fragments, fragment_offset,
                                      16'(16'h1C46 + seed), 32'hC0A8_0A01, 32'hC0A8_0A02, 8'd17, seed);
    byte_queue_t frame  = ethernet_frame(destination, source, ETHERTYPE_IPV4, packet, with_tag, vlan);
    for (int k = 0; k < padding; k++)
      frame.push_back(8'h00);
    return frame;
  endfunction

  // inner Ethernet frame of any EtherType with payload_length filler bytes
  function automatic byte_queue_t inner_frame(logic [47:0] destination, logic [47:0] source,
                                              logic [15:0] ether_type, int payload_length, bit with_tag = 0,
                                              logic [11:0] vlan = 12'd0, int seed = 0);
    return ethernet_frame(destination, source, ether_type, payload_bytes(payload_length, seed), with_tag, vlan);
  endfunction

  function automatic byte_queue_t arp_frame(logic [47:0] sender_mac, logic [31:0] sender_address,
                                            logic [31:0] target_address, bit reply = 0,
                                            logic [47:0] target_mac = 48'd0, bit with_tag = 0,
                                            logic [11:0] vlan = 12'd0);
    byte_queue_t body;
    push_word(body, 16'd1);
    push_word(body, ETHERTYPE_IPV4);
    body.push_back(8'd6);
    body.push_back(8'd4);
    push_word(body, reply ? 16'd2 : 16'd1);
    push_mac(body, sender_mac);
    push_long(body, sender_address);
    push_mac(body, reply ? target_mac : 48'd0);
    push_long(body, target_address);
    return ethernet_frame(reply ? target_mac : BROADCAST_MAC, sender_mac, ETHERTYPE_ARP, body, with_tag, vlan);
  endfunction

  // outer headers

  function automatic tunnel_header_t default_tunnel();
    tunnel_header_t header;
    header.destination_mac     = 48'h02_00_00_00_00_01;
    header.source_mac          = 48'h02_00_00_00_00_02;
    header.outer_tag           = 0;
    header.vlan                = 12'd0;
    header.ipv6                = 0;
    header.source_address      = '0;
    header.destination_address = '0;
    header.dscp                = 6'd0;
    header.ttl                 = 8'd64;
    header.identification      = 16'h0000;
    header.dont_fragment       = 1;
    header.more_fragments      = 0;
    header.fragment_offset     = 13'd0;
    header.capwap              = 1;
    header.source_port         = CAPWAP_PORT;
    header.destination_port    = CAPWAP_PORT;
    header.hlen                = 2;
    header.rid                 = 5'd0;
    header.wbid                = 5'd1;
    return header;
  endfunction

  // inner frame behind the given outer header, lengths and checksum filled in
  function automatic byte_queue_t encapsulate(tunnel_header_t header, byte_queue_t inner);
    byte_queue_t frame;
    int          ip_start;
    int          ip_length     = header.ipv6 ? 40 : 20;
    int          tunnel_length = header.capwap ? 8 + 4 * header.hlen : 2;
    int          packet_length = ip_length + tunnel_length + inner.size();
    logic [15:0] checksum;
    logic [23:0] capwap_bits;

    push_mac(frame, header.destination_mac);
    push_mac(frame, header.source_mac);
    if (header.outer_tag) begin
      push_word(frame, ETHERTYPE_VLAN);
      push_word(frame, {4'h0, header.vlan});
    end
    push_word(frame, header.ipv6 ? ETHERTYPE_IPV6 : ETHERTYPE_IPV4);
    ip_start = frame.size();

    // IP header
    if (header.ipv6) begin
      push_long(frame, {4'h6, header.dscp, 2'b00, 20'h00000});
      push_word(frame, 16'(packet_length - 40));
      frame.push_back(header.capwap ? PROTOCOL_UDP : PROTOCOL_ETHERIP);
      frame.push_back(header.ttl);
      push_address6(frame, header.source_address);
      push_address6(frame, header.destination_address);
    end
    else begin
      frame.push_back(8'h45);
      frame.push_back({header.dscp, 2'b00});
      push_word(frame, 16'(packet_length));
      push_word(frame, header.identification);
      push_word(frame, {1'b0, header.dont_fragment, header.more_fragments, header.fragment_offset});
      frame.push_back(header.ttl);
      frame.push_back(header.capwap ? PROTOCOL_UDP : PROTOCOL_ETHERIP);
      push_word(frame, 16'h0000);
      push_long(frame, header.source_address[31:0]);
      push_long(frame, header.destination_address[31:0]);
      checksum = ipv4_header_checksum(frame, ip_start);
      frame[ip_start + 10] = checksum[15:8];
      frame[ip_start + 11] = checksum[7:0];
    end

    // UDP and CAPWAP, or EtherIP
    if (header.capwap) begin
      push_word(frame, header.source_port);
      push_word(frame, header.destination_port);
      push_word(frame, 16'(packet_length - ip_length));
      push_word(frame, 16'h0000);
      capwap_bits = {5'(header.hlen), header.rid, header.wbid, 9'd0};
      frame.push_back(8'h00);
      frame.push_back(capwap_bits[23:16]);
      frame.push_back(capwap_bits[15:8]);
      frame.push_back(capwap_bits[7:0]);
      for (int k = 4; k < 4 * header.hlen; k++)
        frame.push_back(8'h00);
    end
    else begin
      push_word(frame, 16'h3000);
    end

    append(frame, inner);
    return frame;
  endfunction

  // CAPWAP data frame from an AP toward this controller
  function automatic byte_queue_t capwap_from_ap(byte_queue_t inner, bit ipv6, logic [127:0] ap_address,
                                                 logic [127:0] controller_address, int hlen = 2,
                                                 bit outer_tag = 0, logic [11:0] outer_vlan = 12'd0,
                                                 logic [15:0] udp_port = CAPWAP_PORT);
    tunnel_header_t header = default_tunnel();
    header.ipv6                = ipv6;
    header.source_address      = ap_address;
    header.destination_address = controller_address;
    header.hlen                = hlen;
    header.outer_tag           = outer_tag;
    header.vlan                = outer_vlan;
    header.destination_port    = udp_port;
    return encapsulate(header, inner);
  endfunction

  // frame from a peer controller, inner frame tagged by the caller
  function automatic byte_queue_t peer_tunnel_frame(byte_queue_t inner, bit ipv6, bit capwap,
                                                    logic [127:0] destination, logic [127:0] source = '0,
                                                    logic [15:0] udp_port = CAPWAP_PORT, bit outer_tag = 0,
                                                    logic [11:0] outer_vlan = 12'd0);
    tunnel_header_t header = default_tunnel();
    header.ipv6                = ipv6;
    header.capwap              = capwap;
    header.source_address      = source;
    header.destination_address = destination;
    header.destination_port    = udp_port;
    header.outer_tag           = outer_tag;
    header.vlan                = outer_vlan;
    return encapsulate(header, inner);
  endfunction

  // inner frame of a well-formed tunnel frame, up to the end its IP header states
  function automatic byte_queue_t tunnel_inner(byte_queue_t frame);
    int          ethernet_length = word_at(frame, 12) == ETHERTYPE_VLAN ? 18 : 14;
    bit          ipv6            = word_at(frame, ethernet_length - 2) == ETHERTYPE_IPV6;
    int          tunnel_start    = ethernet_length + (ipv6 ? 40 : 20);
    logic [7:0]  protocol        = ipv6 ? byte_at(frame, ethernet_length + 6) : byte_at(frame, ethernet_length + 9);
    int          stated_length;
    int          inner_start;
    if (ipv6)
      stated_length = tunnel_start + int'(word_at(frame, ethernet_length + 4));
    else
      stated_length = ethernet_length + int'(word_at(frame, ethernet_length + 2));
    if (protocol == PROTOCOL_UDP)
      inner_start = tunnel_start + 8 + 4 * (int'(byte_at(frame, tunnel_start + 9)) >> 3);
    else
      inner_start = tunnel_start + 2;
    return slice(frame, inner_start, stated_length);
  endfunction

  // table entries

  function automatic logic [127:0] client_entry(logic [11:0] vlan, logic [47:0] mac, int kind, int peer = 0,
                                                int ap = 0, int receive_peer = 0, bit valid = 1);
    logic [127:0] entry = '0;
    entry[47:0]  = mac;
    entry[59:48] = vlan;
    entry[60]    = valid;
    entry[62:61] = 2'(kind);
    entry[71:64] = 8'(peer);
    entry[80:72] = 9'(ap);
    entry[95:88] = 8'(receive_peer);
    return entry;
  endfunction

  function automatic logic [255:0] peer_entry(bit ipv6, bit capwap, logic [127:0] remote_address,
                                              logic [47:0] next_hop_mac, logic [11:0] vlan, logic [5:0] dscp,
                                              bit remote_is_anchor, logic [15:0] udp_port, int mtu,
                                              bit valid = 1);
    logic [255:0] entry = '0;
    entry[127:0]   = remote_address;
    entry[175:128] = next_hop_mac;
    entry[187:176] = vlan;
    entry[193:188] = dscp;
    entry[194]     = ipv6;
    entry[195]     = capwap;
    entry[196]     = remote_is_anchor;
    entry[197]     = valid;
    entry[215:200] = udp_port;
    entry[227:216] = 12'(mtu);
    return entry;
  endfunction

  function automatic logic [255:0] ap_entry(bit ipv6, logic [127:0] address, logic [47:0] next_hop_mac,
                                            logic [11:0] vlan, logic [5:0] dscp, logic [15:0] udp_port,
                                            logic [4:0] rid = 5'd0, logic [4:0] wbid = 5'd1, bit valid = 1);
    logic [255:0] entry = '0;
    entry[127:0]   = address;
    entry[175:128] = next_hop_mac;
    entry[187:176] = vlan;
    entry[193:188] = dscp;
    entry[194]     = ipv6;
    entry[197]     = valid;
    entry[215:200] = udp_port;
    entry[220:216] = rid;
    entry[225:221] = wbid;
    return entry;
  endfunction

  // TABLE_DATA word of an entry
  function automatic logic [31:0] entry_word(logic [255:0] entry, int word);
    return entry[32*word +: 32];
  endfunction

  function automatic logic [31:0] table_command(int table_id, int index, bit write);
    return {write, 12'd0, 3'(table_id), 16'(index)};
  endfunction

  function automatic logic [31:0] access_tuser(int length, logic [11:0] vlan, bit bypass = 0, bit capwap = 0);
    return {6'd0, capwap, bypass, vlan, 12'(length)};
  endfunction

  // checks

  function automatic bit ipv4_checksum_ok(byte_queue_t frame, int offset);
    logic [31:0] sum = 0;
    for (int k = 0; k < 20; k += 2)
      sum += {16'h0000, word_at(frame, offset + k)};
    sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    return sum[15:0] == 16'hFFFF;
  endfunction

  // first byte where two frames differ, -1 when equal
  function automatic int first_difference(byte_queue_t actual, byte_queue_t expected);
    int common = actual.size() < expected.size() ? actual.size() : expected.size();
    for (int k = 0; k < common; k++)
      if (actual[k] != expected[k])
        return k;
    return actual.size() == expected.size() ? -1 : common;
  endfunction

  function automatic string frame_text(byte_queue_t frame);
    string text = "";
    foreach (frame[k])
      text = {text, $sformatf("%02x%s", frame[k], (k % 32 == 31) ? "\n" : " ")};
    return text;
  endfunction

  // Join inner IPv4 fragments, given as Ethernet frames in any order, into one frame with the first
  // piece's Ethernet header. Returns 0 when the pieces do not form one contiguous packet.
  function automatic bit reassemble_ipv4(frame_list_t pieces, output byte_queue_t frame);
    int          count = pieces.size();
    int          order [$];
    int          ip_start [$];
    int          offset [$];
    int          length [$];
    logic [15:0] flags [$];
    logic [79:0] identity [$];
    byte_queue_t piece;
    int          next_offset;
    int          first;
    int          last;
    int          total;
    logic [15:0] checksum;
    logic [15:0] joined_flags;

    frame.delete();
    if (count == 0)
      return 0;

    // read each IPv4 header
    for (int k = 0; k < count; k++) begin
      int start;
      piece = pieces[k];
      start = word_at(piece, 12) == ETHERTYPE_VLAN ? 18 : 14;
      if (word_at(piece, start - 2) != ETHERTYPE_IPV4 || byte_at(piece, start) != 8'h45)
        return 0;
      if (!ipv4_checksum_ok(piece, start))
        return 0;
      ip_start.push_back(start);
      flags.push_back(word_at(piece, start + 6));
      offset.push_back(8 * int'(flags[k][12:0]));
      length.push_back(int'(word_at(piece, start + 2)) - 20);
      identity.push_back({word_at(piece, start + 4), long_at(piece, start + 12), long_at(piece, start + 16)});
      if (length[k] < 0 || start + 20 + length[k] > piece.size())
        return 0;
      order.push_back(k);
    end

    // sort by offset
    for (int i = 1; i < count; i++)
      for (int j = i; j > 0 && offset[order[j]] < offset[order[j - 1]]; j--) begin
        int swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end

    // check that the pieces belong together and leave no gap
    first       = order[0];
    last        = order[count - 1];
    next_offset = offset[first];
    for (int i = 0; i < count; i++) begin
      int k = order[i];
      if (offset[k] != next_offset || identity[k] != identity[first])
        return 0;
      if (i < count - 1 && !flags[k][13])
        return 0;
      next_offset += length[k];
    end

    // build the joined frame
    total        = next_offset - offset[first] + 20;
    piece        = pieces[first];
    frame        = slice(piece, 0, ip_start[first] + 20);
    joined_flags = {flags[first][15:14], flags[last][13], flags[first][12:0]};
    frame[ip_start[first] + 2] = 8'(total >> 8);
    frame[ip_start[first] + 3] = 8'(total);
    frame[ip_start[first] + 6] = joined_flags[15:8];
    frame[ip_start[first] + 7] = joined_flags[7:0];
    checksum = ipv4_header_checksum(frame, ip_start[first]);
    frame[ip_start[first] + 10] = checksum[15:8];
    frame[ip_start[first] + 11] = checksum[7:0];
    for (int i = 0; i < count; i++) begin
      int k = order[i];
      for (int b = 0; b < length[k]; b++)
        frame.push_back(pieces[k][ip_start[k] + 20 + b]);
    end
    return 1;
  endfunction

endpackage
