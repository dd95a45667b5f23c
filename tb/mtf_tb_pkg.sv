// Testbench frames, entries and registers

package mtf_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_TABLE_DATA0 = 16'h0010;
  localparam logic [15:0] REG_TABLE_DATA2 = 16'h0018;
  localparam logic [15:0] REG_TABLE_DATA3 = 16'h001C;
  localparam logic [15:0] REG_TABLE_DATA4 = 16'h0020;
  localparam logic [15:0] REG_TABLE_DATA5 = 16'h0024;
  localparam logic [15:0] REG_TABLE_DATA6 = 16'h0028;
  localparam logic [15:0] REG_TABLE_CMD = 16'h0030;
  localparam logic [15:0] REG_LOCAL_MAC_HI = 16'h0040;
  localparam logic [15:0] REG_LOCAL_MAC_LO = 16'h0044;
  localparam logic [15:0] REG_ANCHOR_IPV4 = 16'h0048;
  localparam logic [15:0] REG_FOREIGN_IPV4 = 16'h004C;
  localparam logic [15:0] REG_AP_IPV4 = 16'h0050;
  localparam logic [15:0] REG_UDP_TTL = 16'h0054;
  localparam logic [15:0] REG_RECIRC_THRESHOLD = 16'h0058;
  localparam logic [15:0] REG_ANCHOR_IPV6 = 16'h0060;
  localparam logic [15:0] REG_FOREIGN_IPV6 = 16'h0070;
  localparam logic [15:0] REG_AP_IPV6 = 16'h0080;
  localparam logic [15:0] REG_HOST_FRAMES = 16'h0100;
  localparam logic [15:0] REG_ACC_LENGTH_ERRORS = 16'h0104;
  localparam logic [15:0] REG_MESH_LENGTH_ERRORS = 16'h0108;
  localparam logic [15:0] REG_FRAGMENTS = 16'h010C;

  // A reset acts at this rising edge of its own clock after its pin falls, and the ingress
  // tready falls one edge earlier.
  localparam int RESET_EDGE = 5;

  localparam logic [31:0] ID_VALUE = 32'h4D54_4601;
  localparam logic [31:0] UDP_TTL_RESET = 32'h0040_147F;

  // table numbers and entry kinds
  localparam int TABLE_CLIENT = 0;
  localparam int TABLE_PEER = 1;
  localparam int TABLE_AP = 2;
  localparam int TABLE_TX = 3;
  localparam int TABLE_RX = 4;

  localparam int KIND_FOREIGN = 0;
  localparam int KIND_ANCHOR = 1;
  localparam int KIND_MOVED = 2;
  localparam int KIND_UNUSED = 3;

  // reason codes
  localparam int REASON_NONE = 0;
  localparam int REASON_MISS = 1;
  localparam int REASON_WRONG_KIND = 2;
  localparam int REASON_NOT_TUNNEL = 3;
  localparam int REASON_OUTER_FRAGMENT = 4;
  localparam int REASON_MALFORMED = 5;
  localparam int REASON_TOO_LONG = 6;
  localparam int REASON_PEER_INVALID = 7;
  localparam int REASON_AP_INVALID = 8;
  localparam int REASON_MTU_EXCEEDED = 9;
  localparam int REASON_PASS2_INVALID = 10;

  // failures of the run
  int failures = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    $error("%s", reason);
  endfunction

  // random numbers that repeat across simulators
  class mtf_tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h1234_5678;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // byte functions
  function automatic void put8(ref bytes_t frame, input logic [7:0] value);
    /*verilator no_inline_task*/
    frame.push_back(value);
  endfunction

  function automatic void put16(ref bytes_t frame, input logic [15:0] value);
    /*verilator no_inline_task*/
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t frame, input logic [31:0] value);
    /*verilator no_inline_task*/
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t frame, input logic [47:0] value);
    /*verilator no_inline_task*/
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic void put128(ref bytes_t frame, input logic [127:0] value);
    /*verilator no_inline_task*/
    put32(frame, value[127:96]);
    put32(frame, value[95:64]);
    put32(frame, value[63:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic void append(ref bytes_t frame, input bytes_t tail);
    /*verilator no_inline_task*/
    foreach (tail[i]) begin
      frame.push_back(tail[i]);
    end
  endfunction

  function automatic logic [15:0] get16(bytes_t frame, int offset);
    /*verilator no_inline_task*/
    return {frame[offset], frame[offset + 1]};
  endfunction

  function automatic logic [31:0] get32(bytes_t frame, int offset);
    /*verilator no_inline_task*/
    return {get16(frame, offset), get16(frame, offset + 2)};
  endfunction

  function automatic logic [47:0] get48(bytes_t frame, int offset);
    /*verilator no_inline_task*/
    return {get16(frame, offset), get32(frame, offset + 2)};
  endfunction

  function automatic logic [127:0] get128(bytes_t frame, int offset);
    /*verilator no_inline_task*/
    return {get32(frame, offset), get32(frame, offset + 4), get32(frame, offset + 8), get32(frame, offset + 12)};
  endfunction

  function automatic bytes_t slice(bytes_t frame, int first, int count);
    /*verilator no_inline_task*/
    bytes_t result;
    for (int i = first; i < first + count && i < frame.size(); i++) begin
      result.push_back(frame[i]);
    end
    return result;
  endfunction

  function automatic bytes_t random_bytes(mtf_tb_random random, int count);
    bytes_t result;
    for (int i = 0; i < count; i++) begin
      result.push_back(8'(random.next()));
    end
    return result;
  endfunction

  function automatic string hex(bytes_t frame);
    /*verilator no_inline_task*/
    string text;
    text = "";
    foreach (frame[i]) begin
      text = {text, $sformatf("%02x", frame[i])};
      if (i % 32 == 31) begin
        text = {text, "\n    "};
      end else if (i % 4 == 3) begin
        text = {text, " "};
      end
    end
    return text;
  endfunction

  // ones' complement checksum of a header
  function automatic logic [15:0] checksum(bytes_t frame, int offset, int count);
    /*verilator no_inline_task*/
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2) begin
      sum += {frame[offset + i], (i + 1 < count) ? frame[offset + i + 1] : 8'h00};
    end
    while (sum[31:16] != 0) begin
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return ~sum[15:0];
  endfunction

  function automatic bit ipv4_checksum_ok(bytes_t frame, int offset);
    /*verilator no_inline_task*/
    return checksum(frame, offset, 20) == 16'h0000;
  endfunction

  // Ethernet header, with an optional 802.1Q tag
  function automatic bytes_t ethernet(logic [47:0] destination, logic [47:0] source, bit with_tag,
                                      logic [11:0] vlan, logic [15:0] ethertype, bytes_t payload);
    /*verilator no_inline_task*/
    bytes_t frame;
    put48(frame, destination);
    put48(frame, source);
    if (with_tag) begin
      put16(frame, 16'h8100);
      put16(frame, {4'h0, vlan});
    end
    put16(frame, ethertype);
    append(frame, payload);
    return frame;
  endfunction

  function automatic bytes_t ipv4(logic [31:0] source, logic [31:0] destination, logic [7:0] protocol,
                                  bytes_t payload, bit dont_fragment = 0, bit more_fragments = 0,
                                  logic [12:0] offset = 0, logic [15:0] identification = 16'h1234,
                                  logic [7:0] ttl = 8'd64, logic [7:0] tos = 8'h00);
    /*verilator no_inline_task*/
    bytes_t packet;
    logic [15:0] sum;
    put8(packet, 8'h45);
    put8(packet, tos);
    put16(packet, 16'(20 + payload.size()));
    put16(packet, identification);
    put16(packet, {1'b0, dont_fragment, more_fragments, offset});
    put8(packet, ttl);
    put8(packet, protocol);
    put16(packet, 16'h0000);
    put32(packet, source);
    put32(packet, destination);
    sum = checksum(packet, 0, 20);
    packet[10] = sum[15:8];
    packet[11] = sum[7:0];
    append(packet, payload);
    return packet;
  endfunction

  function automatic bytes_t ipv6(logic [127:0] source, logic [127:0] destination, logic [7:0] next_header,
                                  bytes_t payload, logic [7:0] hop_limit = 8'd64, logic [7:0] traffic_class = 8'h00);
    /*verilator no_inline_task*/
    bytes_t packet;
    put32(packet, {4'h6, traffic_class, 20'h0});
    put16(packet, 16'(payload.size()));
    put8(packet, next_header);
    put8(packet, hop_limit);
    put128(packet, source);
    put128(packet, destination);
    append(packet, payload);
    return packet;
  endfunction

  function automatic bytes_t udp(logic [15:0] source_port, logic [15:0] destination_port, bytes_t payload);
    /*verilator no_inline_task*/
    bytes_t datagram;
    put16(datagram, source_port);
    put16(datagram, destination_port);
    put16(datagram, 16'(8 + payload.size()));
    put16(datagram, 16'h0000);
    append(datagram, payload);
    return datagram;
  endfunction

  // CAPWAP data header of 4 * hlen bytes
  function automatic bytes_t capwap(int hlen, logic [4:0] rid, logic [4:0] wbid, bytes_t payload,
                                    bit t_flag = 0, bit f_flag = 0, logic [7:0] preamble = 8'h00);
    /*verilator no_inline_task*/
    bytes_t header;
    put8(header, preamble);
    put8(header, {hlen[4:0], rid[4:2]});
    put8(header, {rid[1:0], wbid, t_flag});
    put8(header, {f_flag, 7'h00});
    put32(header, 32'h0000_0000);
    for (int i = 8; i < 4 * hlen; i++) begin
      put8(header, 8'(8'hA0 + i));
    end
    append(header, payload);
    return header;
  endfunction

  function automatic bytes_t etherip(bytes_t payload, logic [15:0] header = 16'h3000);
    /*verilator no_inline_task*/
    bytes_t result;
    put16(result, header);
    append(result, payload);
    return result;
  endfunction

  // inner IPv4 packet with a random payload and an identification of its own
  logic [15:0] next_identification = 16'h1000;

  function automatic bytes_t inner_ipv4(mtf_tb_random random, int total_length, bit dont_fragment = 0,
                                        bit more_fragments = 0, logic [12:0] offset = 0);
    logic [15:0] identification;
    identification = next_identification;
    next_identification = next_identification + 16'd1;
    return ipv4(32'hC0A8_0000 | 32'(random.range(1, 250)), 32'hC0A8_0100 | 32'(random.range(1, 250)), 8'd17,
                random_bytes(random, total_length - 20), dont_fragment, more_fragments, offset, identification);
  endfunction

  // client frame of a given length, IPv4 inside when there is room
  function automatic bytes_t client_frame(mtf_tb_random random, logic [47:0] destination, logic [47:0] source,
                                          int length, bit with_tag = 0, logic [11:0] vlan = 0, bit dont_fragment = 0);
    int header;
    header = with_tag ? 18 : 14;
    if (length >= header + 20) begin
      return ethernet(destination, source, with_tag, vlan, 16'h0800,
                      inner_ipv4(random, length - header, dont_fragment));
    end
    return ethernet(destination, source, with_tag, vlan, 16'h88B5, random_bytes(random, length - header));
  endfunction

  // outer tunnel around an inner frame
  typedef struct {
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    bit          with_tag;
    logic [11:0] vlan;
    bit          ipv6;
    bit          capwap;
    logic [127:0] source_address;
    logic [127:0] destination_address;
    logic [15:0] udp_port;
    int          hlen;
    logic [4:0]  rid;
    logic [4:0]  wbid;
  } tunnel_t;

  function automatic bytes_t tunnel(tunnel_t outer, bytes_t inner);
    /*verilator no_inline_task*/
    bytes_t payload;
    logic [7:0] protocol;
    if (outer.capwap) begin
      payload = udp(16'd5247, outer.udp_port, capwap(outer.hlen, outer.rid, outer.wbid, inner));
      protocol = 8'd17;
    end else begin
      payload = etherip(inner);
      protocol = 8'd97;
    end
    if (outer.ipv6) begin
      return ethernet(outer.destination_mac, outer.source_mac, outer.with_tag, outer.vlan, 16'h86DD,
                      ipv6(outer.source_address, outer.destination_address, protocol, payload));
    end
    return ethernet(outer.destination_mac, outer.source_mac, outer.with_tag, outer.vlan, 16'h0800,
                    ipv4(outer.source_address[31:0], outer.destination_address[31:0], protocol, payload));
  endfunction

  function automatic bytes_t arp(logic [47:0] source, logic [31:0] sender, logic [31:0] target);
    /*verilator no_inline_task*/
    bytes_t body;
    put16(body, 16'h0001);
    put16(body, 16'h0800);
    put8(body, 8'd6);
    put8(body, 8'd4);
    put16(body, 16'h0001);
    put48(body, source);
    put32(body, sender);
    put48(body, 48'h0);
    put32(body, target);
    while (body.size() < 46) begin
      put8(body, 8'h00);
    end
    return ethernet(48'hFFFF_FFFF_FFFF, source, 0, 0, 16'h0806, body);
  endfunction

  // access ingress side band
  function automatic logic [31:0] access_tuser(int length, logic [11:0] vlan, bit bypass = 0, bit from_ap = 0);
    /*verilator no_inline_task*/
    return {6'h00, from_ap, bypass, vlan, 12'(length)};
  endfunction

  // table entries
  function automatic logic [127:0] client_entry(logic [11:0] vlan, logic [47:0] mac, int kind, int peer,
                                                int ap = 0, int receive_peer = 0, bit valid = 1);
    /*verilator no_inline_task*/
    logic [127:0] entry;
    entry = '0;
    entry[47:0] = mac;
    entry[59:48] = vlan;
    entry[60] = valid;
    entry[62:61] = 2'(kind);
    entry[71:64] = 8'(peer);
    entry[80:72] = 9'(ap);
    entry[95:88] = 8'(receive_peer);
    return entry;
  endfunction

  typedef struct {
    logic [127:0] address;
    logic [47:0]  mac;
    logic [11:0]  vlan;
    logic [5:0]   dscp;
    bit           ipv6;
    bit           capwap;
    bit           remote_anchor;
    bit           valid;
    logic [15:0]  port;
    int           mtu;
    logic [4:0]   rid;
    logic [4:0]   wbid;
  } endpoint_t;

  function automatic logic [255:0] peer_entry(endpoint_t peer);
    /*verilator no_inline_task*/
    logic [255:0] entry;
    entry = '0;
    entry[127:0] = peer.address;
    entry[175:128] = peer.mac;
    entry[187:176] = peer.vlan;
    entry[193:188] = peer.dscp;
    entry[194] = peer.ipv6;
    entry[195] = peer.capwap;
    entry[196] = peer.remote_anchor;
    entry[197] = peer.valid;
    entry[215:200] = peer.port;
    entry[227:216] = 12'(peer.mtu);
    return entry;
  endfunction

  function automatic logic [255:0] ap_entry(endpoint_t ap);
    /*verilator no_inline_task*/
    logic [255:0] entry;
    entry = '0;
    entry[127:0] = ap.address;
    entry[175:128] = ap.mac;
    entry[187:176] = ap.vlan;
    entry[193:188] = ap.dscp;
    entry[194] = ap.ipv6;
    entry[197] = ap.valid;
    entry[215:200] = ap.port;
    entry[220:216] = ap.rid;
    entry[225:221] = ap.wbid;
    return entry;
  endfunction

  // client set: XOR of the key's seven 9-bit slices
  function automatic int client_set(logic [11:0] vlan, logic [47:0] mac);
    /*verilator no_inline_task*/
    logic [59:0] key;
    logic [8:0] set;
    key = {vlan, mac};
    set = 0;
    for (int i = 0; i < 7; i++) begin
      set ^= 9'(key >> (9 * i));
    end
    return int'(set);
  endfunction

  // join inner IPv4 fragments back into one packet
  function automatic bit reassemble(bytes_t pieces[$], output bytes_t packet, output string error);
    /*verilator no_inline_task*/
    bytes_t header;
    byte unsigned data[int];
    int last_end;
    bit last_seen;
    error = "";
    packet = {};
    last_end = -1;
    last_seen = 0;
    if (pieces.size() == 0) begin
      error = "no pieces";
      return 0;
    end
    foreach (pieces[k]) begin
      bytes_t piece;
      int total;
      int offset;
      piece = pieces[k];
      if (piece.size() < 20 || piece[0] != 8'h45) begin
        error = $sformatf("piece %0d is not IPv4 with IHL 5", k);
        return 0;
      end
      if (!ipv4_checksum_ok(piece, 0)) begin
        error = $sformatf("piece %0d has a bad header checksum", k);
        return 0;
      end
      total = int'(get16(piece, 2));
      offset = 8 * int'(get16(piece, 6) & 16'h1FFF);
      if (total > piece.size()) begin
        error = $sformatf("piece %0d states %0d bytes and holds %0d", k, total, piece.size());
        return 0;
      end
      if (k == 0) begin
        header = slice(piece, 0, 20);
      end else begin
        for (int i = 0; i < 20; i++) begin
          if (i == 2 || i == 3 || i == 6 || i == 7 || i == 10 || i == 11) begin
            continue;
          end
          if (piece[i] != header[i]) begin
            error = $sformatf("piece %0d header byte %0d differs", k, i);
            return 0;
          end
        end
      end
      for (int i = 20; i < total; i++) begin
        data[offset + i - 20] = piece[i];
      end
      if (!piece[6][5]) begin
        last_seen = 1;
        last_end = offset + total - 20;
      end else if ((total - 20) % 8 != 0) begin
        error = $sformatf("piece %0d with MF set carries %0d bytes", k, total - 20);
        return 0;
      end
    end
    if (!last_seen) begin
      error = "no last piece";
      return 0;
    end
    for (int i = 0; i < last_end; i++) begin
      if (!data.exists(i)) begin
        error = $sformatf("payload byte %0d missing", i);
        return 0;
      end
    end
    if (data.num() != last_end) begin
      error = "payload beyond the last piece";
      return 0;
    end
    packet = header;
    packet[2] = 8'((last_end + 20) >> 8);
    packet[3] = 8'(last_end + 20);
    packet[6] = packet[6] & 8'hC0;
    packet[7] = 8'h00;
    packet[10] = 8'h00;
    packet[11] = 8'h00;
    begin
      logic [15:0] sum;
      sum = checksum(packet, 0, 20);
      packet[10] = sum[15:8];
      packet[11] = sum[7:0];
    end
    for (int i = 0; i < last_end; i++) begin
      packet.push_back(data[i]);
    end
    return 1;
  endfunction

endpackage
