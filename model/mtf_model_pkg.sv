// Forwarder reference model

package mtf_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  // frame origins
  localparam int ORIGIN_ACCESS = 0;
  localparam int ORIGIN_MESH   = 1;
  localparam int ORIGIN_RECIRC = 2;

  typedef struct {
    byte_queue_t data;
    logic [31:0] tuser;
    bit          bad;
    int          origin;
  } expected_frame_t;

  // register addresses
  localparam logic [15:0] REG_ID                 = 16'h0000;
  localparam logic [15:0] REG_STATUS             = 16'h0004;
  localparam logic [15:0] REG_TABLE_DATA0        = 16'h0010;
  localparam logic [15:0] REG_TABLE_CMD          = 16'h0030;
  localparam logic [15:0] REG_LOCAL_MAC_HI       = 16'h0040;
  localparam logic [15:0] REG_LOCAL_MAC_LO       = 16'h0044;
  localparam logic [15:0] REG_ANCHOR_IPV4        = 16'h0048;
  localparam logic [15:0] REG_FOREIGN_IPV4       = 16'h004C;
  localparam logic [15:0] REG_AP_IPV4            = 16'h0050;
  localparam logic [15:0] REG_UDP_TTL            = 16'h0054;
  localparam logic [15:0] REG_RECIRC_THRESHOLD   = 16'h0058;
  localparam logic [15:0] REG_ANCHOR_IPV6        = 16'h0060;
  localparam logic [15:0] REG_FOREIGN_IPV6       = 16'h0070;
  localparam logic [15:0] REG_AP_IPV6            = 16'h0080;
  localparam logic [15:0] REG_HOST_FRAMES        = 16'h0100;
  localparam logic [15:0] REG_ACC_LENGTH_ERRORS  = 16'h0104;
  localparam logic [15:0] REG_MESH_LENGTH_ERRORS = 16'h0108;
  localparam logic [15:0] REG_FRAGMENTS          = 16'h010C;

  localparam logic [31:0] ID_VALUE               = 32'h4D544601;
  localparam logic [31:0] UDP_TTL_RESET          = 32'h0040147F;
  localparam logic [31:0] RECIRC_THRESHOLD_RESET = 32'd64;

  // table numbers in TABLE_CMD
  localparam int TABLE_CLIENT      = 0;
  localparam int TABLE_PEER        = 1;
  localparam int TABLE_AP          = 2;
  localparam int TABLE_TX_COUNTERS = 3;
  localparam int TABLE_RX_COUNTERS = 4;

  // client entry kinds
  localparam int KIND_FOREIGN = 0;
  localparam int KIND_ANCHOR  = 1;
  localparam int KIND_MOVED   = 2;
  localparam int KIND_UNUSED  = 3;

  // host reason codes
  localparam int REASON_NONE           = 0;
  localparam int REASON_MISS           = 1;
  localparam int REASON_WRONG_KIND     = 2;
  localparam int REASON_NOT_TUNNEL     = 3;
  localparam int REASON_OUTER_FRAGMENT = 4;
  localparam int REASON_MALFORMED      = 5;
  localparam int REASON_TOO_LONG       = 6;
  localparam int REASON_PEER_INVALID   = 7;
  localparam int REASON_AP_INVALID     = 8;
  localparam int REASON_MTU_EXCEEDED   = 9;
  localparam int REASON_PASS2_INVALID  = 10;

  localparam int MAX_STATED_LENGTH = 2048;

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [7:0] PROTOCOL_UDP         = 8'd17;
  localparam logic [7:0] PROTOCOL_ETHERIP     = 8'd97;
  localparam logic [7:0] NEXT_HEADER_FRAGMENT = 8'd44;

  // byte access, zero beyond the end
  function automatic logic [7:0] byte_at(const ref byte_queue_t data, input int offset);
    if (offset < 0 || offset >= data.size())
      return 8'h00;
    return data[offset];
  endfunction

  function automatic logic [15:0] word_at(const ref byte_queue_t data, input int offset);
    return {byte_at(data, offset), byte_at(data, offset + 1)};
  endfunction

  function automatic logic [31:0] long_at(const ref byte_queue_t data, input int offset);
    return {word_at(data, offset), word_at(data, offset + 2)};
  endfunction

  function automatic logic [47:0] mac_at(const ref byte_queue_t data, input int offset);
    return {word_at(data, offset), long_at(data, offset + 2)};
  endfunction

  function automatic logic [127:0] address6_at(const ref byte_queue_t data, input int offset);
    return {long_at(data, offset), long_at(data, offset + 4), long_at(data, offset + 8), long_at(data, offset + 12)};
  endfunction

  function automatic void push_word(ref byte_queue_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void push_long(ref byte_queue_t data, input logic [31:0] value);
    push_word(data, value[31:16]);
    push_word(data, value[15:0]);
  endfunction

  function automatic void push_mac(ref byte_queue_t data, input logic [47:0] value);
    push_word(data, value[47:32]);
    push_long(data, value[31:0]);
  endfunction

  function automatic void push_address6(ref byte_queue_t data, input logic [127:0] value);
    for (int word = 3; word >= 0; word--)
      push_long(data, value[32*word +: 32]);
  endfunction

  // bytes first to last - 1, zero beyond the end
  function automatic byte_queue_t slice(const ref byte_queue_t data, input int first, input int last);
    byte_queue_t result;
    for (int k = first; k < last; k++)
      result.push_back(byte_at(data, k));
    return result;
  endfunction

  function automatic logic [15:0] ipv4_header_checksum(const ref byte_queue_t data, input int offset);
    logic [31:0] sum = 0;
    for (int k = 0; k < 20; k += 2)
      if (k != 10)
        sum += {16'h0000, word_at(data, offset + k)};
    sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    return ~sum[15:0];
  endfunction

  class mtf_model;

    // predicted outputs, one queue per origin
    expected_frame_t acc_out_queue[3][$];
    expected_frame_t mesh_out_queue[3][$];

    // print every decision when set
    bit verbose;

    // tables
    logic [127:0] client_table [2048];
    logic [255:0] peer_table   [256];
    logic [255:0] ap_table     [512];
    logic [63:0]  tx_counters  [256];
    logic [63:0]  rx_counters  [256];

    // core registers
    logic [31:0]  table_data [8];
    logic [31:0]  table_cmd;
    logic [15:0]  local_mac_hi;
    logic [31:0]  local_mac_lo;
    logic [31:0]  anchor_ipv4;
    logic [31:0]  foreign_ipv4;
    logic [31:0]  ap_ipv4;
    logic [23:0]  udp_ttl;
    logic [6:0]   recirc_threshold;
    logic [127:0] anchor_ipv6;
    logic [127:0] foreign_ipv6;
    logic [127:0] ap_ipv6;
    logic [31:0]  host_frames;
    logic [31:0]  acc_length_errors;
    logic [31:0]  mesh_length_errors;
    logic [31:0]  fragments;

    function new();
      verbose = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (client_table[index])
        client_table[index] = '0;
      foreach (peer_table[index])
        peer_table[index] = '0;
      foreach (ap_table[index])
        ap_table[index] = '0;
      foreach (tx_counters[index])
        tx_counters[index] = '0;
      foreach (rx_counters[index])
        rx_counters[index] = '0;
      foreach (table_data[word])
        table_data[word] = '0;
      table_cmd          = '0;
      local_mac_hi       = '0;
      local_mac_lo       = '0;
      anchor_ipv4        = '0;
      foreign_ipv4       = '0;
      ap_ipv4            = '0;
      udp_ttl            = UDP_TTL_RESET[23:0];
      recirc_threshold   = RECIRC_THRESHOLD_RESET[6:0];
      anchor_ipv6        = '0;
      foreign_ipv6       = '0;
      ap_ipv6            = '0;
      host_frames        = '0;
      acc_length_errors  = '0;
      mesh_length_errors = '0;
      fragments          = '0;
    endfunction

    // Change these queues only through a constant index. With a variable index, push, pop and delete
    // on an element act on a copy in Verilator 5.046.

    // drop every predicted frame not yet matched
    function void clear_queues();
      acc_out_queue[ORIGIN_ACCESS].delete();
      acc_out_queue[ORIGIN_MESH].delete();
      acc_out_queue[ORIGIN_RECIRC].delete();
      mesh_out_queue[ORIGIN_ACCESS].delete();
      mesh_out_queue[ORIGIN_MESH].delete();
      mesh_out_queue[ORIGIN_RECIRC].delete();
    endfunction

    // take the oldest predicted frame of an origin
    function expected_frame_t pop_acc_out(int origin);
      case (origin)
        ORIGIN_ACCESS: return acc_out_queue[ORIGIN_ACCESS].pop_front();
        ORIGIN_MESH:   return acc_out_queue[ORIGIN_MESH].pop_front();
        default:       return acc_out_queue[ORIGIN_RECIRC].pop_front();
      endcase
    endfunction

    function expected_frame_t pop_mesh_out(int origin);
      case (origin)
        ORIGIN_ACCESS: return mesh_out_queue[ORIGIN_ACCESS].pop_front();
        ORIGIN_MESH:   return mesh_out_queue[ORIGIN_MESH].pop_front();
        default:       return mesh_out_queue[ORIGIN_RECIRC].pop_front();
      endcase
    endfunction

    // set of a client key
    static function logic [8:0] client_set(logic [11:0] vlan, logic [47:0] mac);
      logic [62:0] key = {3'b000, vlan, mac};
      logic [8:0]  set = '0;
      for (int part = 0; part < 7; part++)
        set ^= key[9*part +: 9];
      return set;
    endfunction

    // register port

    function void reg_write(logic [15:0] address, logic [31:0] data);
      logic [15:0] word_address = {address[15:2], 2'b00};
      if (word_address >= REG_TABLE_DATA0 && word_address < REG_TABLE_DATA0 + 32) begin
        table_data[3'((word_address - REG_TABLE_DATA0) >> 2)] = data;
        return;
      end
      if (word_address >= REG_ANCHOR_IPV6 && word_address < REG_ANCHOR_IPV6 + 16) begin
        anchor_ipv6[127 - 32*((word_address - REG_ANCHOR_IPV6) >> 2) -: 32] = data;
        return;
      end
      if (word_address >= REG_FOREIGN_IPV6 && word_address < REG_FOREIGN_IPV6 + 16) begin
        foreign_ipv6[127 - 32*((word_address - REG_FOREIGN_IPV6) >> 2) -: 32] = data;
        return;
      end
      if (word_address >= REG_AP_IPV6 && word_address < REG_AP_IPV6 + 16) begin
        ap_ipv6[127 - 32*((word_address - REG_AP_IPV6) >> 2) -: 32] = data;
        return;
      end
      case (word_address)
        REG_TABLE_CMD: begin
          table_cmd = data & 32'h8007FFFF;
          run_table_command();
        end
        REG_LOCAL_MAC_HI:     local_mac_hi     = data[15:0];
        REG_LOCAL_MAC_LO:     local_mac_lo     = data;
        REG_ANCHOR_IPV4:      anchor_ipv4      = data;
        REG_FOREIGN_IPV4:     foreign_ipv4     = data;
        REG_AP_IPV4:          ap_ipv4          = data;
        REG_UDP_TTL:          udp_ttl          = data[23:0];
        REG_RECIRC_THRESHOLD: recirc_threshold = data[6:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] reg_read(logic [15:0] address);
      logic [15:0] word_address = {address[15:2], 2'b00};
      if (word_address >= REG_TABLE_DATA0 && word_address < REG_TABLE_DATA0 + 32)
        return table_data[3'((word_address - REG_TABLE_DATA0) >> 2)];
      if (word_address >= REG_ANCHOR_IPV6 && word_address < REG_ANCHOR_IPV6 + 16)
        return anchor_ipv6[127 - 32*((word_address - REG_ANCHOR_IPV6) >> 2) -: 32];
      if (word_address >= REG_FOREIGN_IPV6 && word_address < REG_FOREIGN_IPV6 + 16)
        return foreign_ipv6[127 - 32*((word_address - REG_FOREIGN_IPV6) >> 2) -: 32];
      if (word_address >= REG_AP_IPV6 && word_address < REG_AP_IPV6 + 16)
        return ap_ipv6[127 - 32*((word_address - REG_AP_IPV6) >> 2) -: 32];
      case (word_address)
        REG_ID:                 return ID_VALUE;
        REG_STATUS:             return 32'd1;
        REG_TABLE_CMD:          return table_cmd;
        REG_LOCAL_MAC_HI:       return {16'h0000, local_mac_hi};
        REG_LOCAL_MAC_LO:       return local_mac_lo;
        REG_ANCHOR_IPV4:        return anchor_ipv4;
        REG_FOREIGN_IPV4:       return foreign_ipv4;
        REG_AP_IPV4:            return ap_ipv4;
        REG_UDP_TTL:            return {8'h00, udp_ttl};
        REG_RECIRC_THRESHOLD:   return {25'd0, recirc_threshold};
        REG_HOST_FRAMES:        return host_frames;
        REG_ACC_LENGTH_ERRORS:  return acc_length_errors;
        REG_MESH_LENGTH_ERRORS: return mesh_length_errors;
        REG_FRAGMENTS:          return fragments;
        default:                return 32'd0;
      endcase
    endfunction

    function void run_table_command();
      int          table_id = int'(table_cmd[18:16]);
      int unsigned index    = {16'h0000, table_cmd[15:0]};
      bit          write    = table_cmd[31];
      logic [255:0] entry   = '0;

      // gather the write data
      for (int word = 0; word < 8; word++)
        entry[32*word +: 32] = table_data[word];

      if (write) begin
        case (table_id)
          TABLE_CLIENT: client_table[index % 2048] = entry[127:0];
          TABLE_PEER:   peer_table[index % 256]    = entry;
          TABLE_AP:     ap_table[index % 512]      = entry;
          default: ;
        endcase
        return;
      end

      // read into TABLE_DATA, unused words 0
      if (table_id > TABLE_RX_COUNTERS)
        return;
      entry = '0;
      case (table_id)
        TABLE_CLIENT:      entry[127:0] = client_table[index % 2048];
        TABLE_PEER:        entry        = peer_table[index % 256];
        TABLE_AP:          entry        = ap_table[index % 512];
        TABLE_TX_COUNTERS: entry[63:0]  = tx_counters[index % 256];
        TABLE_RX_COUNTERS: entry[63:0]  = rx_counters[index % 256];
        default: ;
      endcase
      for (int word = 0; word < 8; word++)
        table_data[word] = entry[32*word +: 32];
    endfunction

    function logic [63:0] tx_counter(int peer);
      return tx_counters[peer % 256];
    endfunction

    function logic [63:0] rx_counter(int peer);
      return rx_counters[peer % 256];
    endfunction

    // counters

    function void count(ref logic [63:0] counter, input int length);
      counter[63:40] = counter[63:40] + 24'd1;
      counter[39:0]  = counter[39:0] + 40'(length);
    endfunction

    function void note(string text);
      if (verbose)
        $display("model: %s", text);
    endfunction

    // client lookup, lowest matching way
    function bit lookup(logic [11:0] vlan, logic [47:0] mac, output logic [127:0] entry);
      logic [8:0] set = client_set(vlan, mac);
      entry = '0;
      for (int way = 0; way < 4; way++) begin
        logic [127:0] candidate = client_table[4*set + way];
        if (candidate[60] && candidate[59:48] == vlan && candidate[47:0] == mac) begin
          entry = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // outputs

    function void push_access(byte_queue_t data, logic [31:0] tuser, bit bad, int origin);
      expected_frame_t frame;
      frame.data   = data;
      frame.tuser  = {1'b0, tuser[30:0]};
      frame.bad    = bad;
      frame.origin = origin;
      case (origin)
        ORIGIN_ACCESS: acc_out_queue[ORIGIN_ACCESS].push_back(frame);
        ORIGIN_MESH:   acc_out_queue[ORIGIN_MESH].push_back(frame);
        default:       acc_out_queue[ORIGIN_RECIRC].push_back(frame);
      endcase
    endfunction

    function void push_mesh(byte_queue_t data, bit bad, int origin);
      expected_frame_t frame;
      frame.data   = data;
      frame.tuser  = {20'd0, 12'(data.size())};
      frame.bad    = bad;
      frame.origin = origin;
      case (origin)
        ORIGIN_ACCESS: mesh_out_queue[ORIGIN_ACCESS].push_back(frame);
        ORIGIN_MESH:   mesh_out_queue[ORIGIN_MESH].push_back(frame);
        default:       mesh_out_queue[ORIGIN_RECIRC].push_back(frame);
      endcase
    endfunction

    function void count_bad(bit bad, int origin);
      if (!bad)
        return;
      if (origin == ORIGIN_ACCESS)
        acc_length_errors++;
      else
        mesh_length_errors++;
    endfunction

    // host frame on acc_out
    function void send_host(byte_queue_t data, int length, logic [11:0] vlan, int reason, bit bad, int origin);
      note($sformatf("host frame, origin %0d, reason %0d, %0d bytes", origin, reason, data.size()));
      push_access(data, {2'b00, 5'(reason), 1'b1, vlan, 12'(length)}, bad, origin);
      host_frames++;
      count_bad(bad, origin);
    endfunction

    // tunnel header through the UDP or EtherIP header
    function byte_queue_t tunnel_header(bit ipv6, bit capwap, int packet_length, logic [47:0] next_hop_mac,
                                        logic [11:0] vlan, logic [5:0] dscp, logic [127:0] source,
                                        logic [127:0] destination, logic [15:0] destination_port,
                                        logic [4:0] rid, logic [4:0] wbid);
      byte_queue_t header;
      int          ip_start;
      int          ip_length = ipv6 ? 40 : 20;
      logic [15:0] checksum;
      logic [23:0] capwap_bits;

      // Ethernet and outer tag
      push_mac(header, next_hop_mac);
      push_mac(header, {local_mac_hi, local_mac_lo});
      push_word(header, ETHERTYPE_VLAN);
      push_word(header, {4'h0, vlan});
      push_word(header, ipv6 ? ETHERTYPE_IPV6 : ETHERTYPE_IPV4);
      ip_start = header.size();

      // IP header
      if (ipv6) begin
        push_long(header, {4'h6, dscp, 2'b00, 20'h00000});
        push_word(header, 16'(packet_length - 40));
        header.push_back(capwap ? PROTOCOL_UDP : PROTOCOL_ETHERIP);
        header.push_back(udp_ttl[23:16]);
        push_address6(header, source);
        push_address6(header, destination);
      end
      else begin
        header.push_back(8'h45);
        header.push_back({dscp, 2'b00});
        push_word(header, 16'(packet_length));
        push_word(header, 16'h0000);
        push_word(header, 16'h4000);
        header.push_back(udp_ttl[23:16]);
        header.push_back(capwap ? PROTOCOL_UDP : PROTOCOL_ETHERIP);
        push_word(header, 16'h0000);
        push_long(header, source[31:0]);
        push_long(header, destination[31:0]);
        checksum = ipv4_header_checksum(header, ip_start);
        header[ip_start + 10] = checksum[15:8];
        header[ip_start + 11] = checksum[7:0];
      end

      // UDP and CAPWAP, or EtherIP
      if (capwap) begin
        push_word(header, udp_ttl[15:0]);
        push_word(header, destination_port);
        push_word(header, 16'(packet_length - ip_length));
        push_word(header, 16'h0000);
        capwap_bits = {5'd2, rid, wbid, 9'd0};
        header.push_back(8'h00);
        header.push_back(capwap_bits[23:16]);
        header.push_back(capwap_bits[15:8]);
        header.push_back(capwap_bits[7:0]);
        push_long(header, 32'h00000000);
      end
      else begin
        push_word(header, 16'h3000);
      end
      return header;
    endfunction

    // untagged frame with the client tag added after the MACs
    function byte_queue_t add_tag(const ref byte_queue_t frame, input logic [11:0] vlan);
      byte_queue_t result = slice(frame, 0, 12);
      push_word(result, ETHERTYPE_VLAN);
      push_word(result, {4'h0, vlan});
      for (int k = 12; k < frame.size(); k++)
        result.push_back(frame[k]);
      return result;
    endfunction

    // tagged frame with its tag removed
    function byte_queue_t remove_tag(const ref byte_queue_t frame);
      byte_queue_t untagged = slice(frame, 0, 12);
      for (int k = 16; k < frame.size(); k++)
        untagged.push_back(frame[k]);
      return untagged;
    endfunction

    // one frame into peer tunnel p
    function void send_peer_frame(int peer, const ref byte_queue_t tagged_inner, input bit bad, input int origin);
      logic [255:0] entry       = peer_table[peer];
      bit           ipv6        = entry[194];
      bit           capwap      = entry[195];
      logic [127:0] source;
      byte_queue_t  frame;
      int           packet_length = (ipv6 ? 40 : 20) + (capwap ? 16 : 2) + tagged_inner.size();

      // source by remote role
      if (ipv6)
        source = entry[196] ? foreign_ipv6 : anchor_ipv6;
      else
        source = entry[196] ? {96'd0, foreign_ipv4} : {96'd0, anchor_ipv4};

      frame = tunnel_header(ipv6, capwap, packet_length, entry[175:128], entry[187:176], entry[193:188],
                            source, entry[127:0], entry[215:200], 5'd0, 5'd1);
      foreach (tagged_inner[k])
        frame.push_back(tagged_inner[k]);

      push_mesh(frame, bad, origin);
      count(tx_counters[peer], frame.size());
      count_bad(bad, origin);
    endfunction

    // peer tunnel with the path MTU rule, REASON_MTU_EXCEEDED when it cannot be sent
    function int send_to_peer(int peer, const ref byte_queue_t inner, input logic [11:0] vlan, input bit bad,
                              input int origin);
      logic [255:0] entry          = peer_table[peer];
      int           header_length  = (entry[194] ? 40 : 20) + (entry[195] ? 16 : 2);
      int           mtu            = int'(entry[227:216]);
      int           total_length;
      int           slice_size;
      int           payload_length;
      int           pieces;
      logic [15:0]  flags_offset;
      logic [12:0]  first_offset;
      byte_queue_t  tagged_inner;

      tagged_inner = add_tag(inner, vlan);
      if (header_length + tagged_inner.size() <= mtu) begin
        note($sformatf("peer %0d, origin %0d, %0d inner bytes", peer, origin, tagged_inner.size()));
        send_peer_frame(peer, tagged_inner, bad, origin);
        return REASON_NONE;
      end

      // check that the inner packet can be split
      total_length = int'(word_at(inner, 16));
      if (word_at(inner, 12) != ETHERTYPE_IPV4 || byte_at(inner, 14) != 8'h45 || (byte_at(inner, 20) & 8'h40) != 0)
        return REASON_MTU_EXCEEDED;
      if (total_length < 20 || 14 + total_length > inner.size())
        return REASON_MTU_EXCEEDED;
      slice_size = 8 * ((mtu - header_length - 38) / 8);
      if (mtu - header_length - 38 < 8)
        return REASON_MTU_EXCEEDED;

      // cut the payload into slices
      // A packet with no payload still leaves as one piece, so that the frame is not lost.
      payload_length = total_length - 20;
      pieces         = payload_length == 0 ? 1 : (payload_length + slice_size - 1) / slice_size;
      flags_offset   = word_at(inner, 20);
      first_offset   = flags_offset[12:0];
      note($sformatf("peer %0d, origin %0d, %0d pieces of %0d bytes", peer, origin, pieces, slice_size));
      for (int piece = 0; piece < pieces; piece++) begin
        byte_queue_t piece_frame;
        int          start   = 34 + piece * slice_size;
        int          size    = (piece == pieces - 1) ? payload_length - piece * slice_size : slice_size;
        bit          more    = (piece == pieces - 1) ? flags_offset[13] : 1'b1;
        logic [12:0] offset  = first_offset + 13'(piece * slice_size / 8);
        logic [15:0] checksum;

        // inner MACs, tag and IPv4 header copy
        piece_frame = slice(inner, 0, 12);
        push_word(piece_frame, ETHERTYPE_VLAN);
        push_word(piece_frame, {4'h0, vlan});
        push_word(piece_frame, ETHERTYPE_IPV4);
        for (int k = 14; k < 34; k++)
          piece_frame.push_back(inner[k]);
        piece_frame[20] = 8'((20 + size) >> 8);
        piece_frame[21] = 8'(20 + size);
        piece_frame[24] = {flags_offset[15:14], more, offset[12:8]};
        piece_frame[25] = offset[7:0];
        checksum = ipv4_header_checksum(piece_frame, 18);
        piece_frame[28] = checksum[15:8];
        piece_frame[29] = checksum[7:0];

        // payload slice
        for (int k = start; k < start + size; k++)
          piece_frame.push_back(inner[k]);

        send_peer_frame(peer, piece_frame, bad && piece == pieces - 1, origin);
        fragments++;
      end
      return REASON_NONE;
    endfunction

    // access ingress

    function void access_frame(byte_queue_t data, logic [31:0] tuser);
      int           length       = int'(tuser[11:0]);
      logic [11:0]  vlan         = tuser[23:12];
      bit           length_error = data.size() != length;
      byte_queue_t  frame        = slice(data, 0, length);
      int           reason       = REASON_NONE;
      int           inner_start  = 0;
      logic [47:0]  key_mac;
      logic [127:0] client;
      byte_queue_t  inner;

      // host bypass
      if (tuser[24]) begin
        note($sformatf("bypass frame, %0d bytes", length));
        push_mesh(frame, length_error, ORIGIN_ACCESS);
        count_bad(length_error, ORIGIN_ACCESS);
        return;
      end

      // header checks
      if (length > MAX_STATED_LENGTH)
        reason = REASON_TOO_LONG;
      else if (tuser[25])
        reason = check_access_capwap(data, length, inner_start);
      else if (length < 14 || word_at(data, 12) == ETHERTYPE_VLAN)
        reason = REASON_MALFORMED;
      if (reason != REASON_NONE) begin
        send_host(frame, length, vlan, reason, length_error, ORIGIN_ACCESS);
        return;
      end

      // client lookup
      inner   = slice(frame, inner_start, length);
      key_mac = tuser[25] ? mac_at(inner, 6) : mac_at(inner, 0);
      if (!lookup(vlan, key_mac, client))
        reason = REASON_MISS;
      else if (int'(client[62:61]) != (tuser[25] ? KIND_FOREIGN : KIND_ANCHOR))
        reason = REASON_WRONG_KIND;
      else if (!peer_table[client[71:64]][197])
        reason = REASON_PEER_INVALID;
      else
        reason = send_to_peer(int'(client[71:64]), inner, vlan, length_error, ORIGIN_ACCESS);
      if (reason != REASON_NONE)
        send_host(frame, length, vlan, reason, length_error, ORIGIN_ACCESS);
    endfunction

    // CAPWAP frame from an AP, start of its inner frame in inner_start
    function int check_access_capwap(const ref byte_queue_t data, input int length, output int inner_start);
      int          ethernet_length = word_at(data, 12) == ETHERTYPE_VLAN ? 18 : 14;
      logic [15:0] ether_type      = word_at(data, ethernet_length - 2);
      bit          ipv6            = ether_type == ETHERTYPE_IPV6;
      int          ip_start        = ethernet_length;
      int          udp_start       = ip_start + (ipv6 ? 40 : 20);
      int          capwap_start    = udp_start + 8;
      logic [7:0]  protocol;
      int          hlen;

      inner_start = 0;
      if (ether_type != ETHERTYPE_IPV4 && ether_type != ETHERTYPE_IPV6)
        return REASON_MALFORMED;
      if (byte_at(data, ip_start) >> 4 != (ipv6 ? 6 : 4))
        return REASON_MALFORMED;
      if (!ipv6 && (word_at(data, ip_start + 6) & 16'h3FFF) != 0)
        return REASON_OUTER_FRAGMENT;
      if (ipv6 && byte_at(data, ip_start + 6) == NEXT_HEADER_FRAGMENT)
        return REASON_OUTER_FRAGMENT;
      protocol = ipv6 ? byte_at(data, ip_start + 6) : byte_at(data, ip_start + 9);
      if (!ipv6 && byte_at(data, ip_start) != 8'h45)
        return REASON_MALFORMED;
      if (protocol != PROTOCOL_UDP || word_at(data, udp_start + 2) != udp_ttl[15:0])
        return REASON_MALFORMED;
      hlen = int'(byte_at(data, capwap_start + 1)) >> 3;
      if (!capwap_valid(data, capwap_start))
        return REASON_MALFORMED;
      inner_start = capwap_start + 4 * hlen;
      if (length - inner_start < 14 || word_at(data, inner_start + 12) == ETHERTYPE_VLAN)
        return REASON_MALFORMED;
      return REASON_NONE;
    endfunction

    // version and type 0, HLEN 2 to 4, T and F clear
    function bit capwap_valid(const ref byte_queue_t data, input int start);
      logic [7:0] hlen = byte_at(data, start + 1) >> 3;
      return byte_at(data, start) == 8'h00 && hlen >= 2 && hlen <= 4
          && (byte_at(data, start + 2) & 8'h01) == 0 && (byte_at(data, start + 3) & 8'h80) == 0;
    endfunction

    // mesh ingress

    function void mesh_frame(byte_queue_t data);
      int           ethernet_length = word_at(data, 12) == ETHERTYPE_VLAN ? 18 : 14;
      logic [15:0]  ether_type      = word_at(data, ethernet_length - 2);
      bit           ipv6            = ether_type == ETHERTYPE_IPV6;
      int           ip_start        = ethernet_length;
      int           tunnel_start    = ip_start + (ipv6 ? 40 : 20);
      logic [127:0] destination;
      bit           to_anchor;
      bit           to_foreign;
      int           stated_length;
      logic [7:0]   protocol;
      int           inner_start;
      int           reason;
      bit           length_error;
      byte_queue_t  frame;
      byte_queue_t  stripped;
      logic [11:0]  vlan;
      logic [127:0] client;
      int           kind;

      // outer header checks
      reason = REASON_NONE;
      if (ether_type != ETHERTYPE_IPV4 && ether_type != ETHERTYPE_IPV6) begin
        send_host(data, 0, 12'd0, REASON_NOT_TUNNEL, 0, ORIGIN_MESH);
        return;
      end
      if (byte_at(data, ip_start) >> 4 != (ipv6 ? 6 : 4)) begin
        send_host(data, 0, 12'd0, REASON_MALFORMED, 0, ORIGIN_MESH);
        return;
      end
      if (ipv6) begin
        destination = address6_at(data, ip_start + 24);
        to_anchor   = destination == anchor_ipv6;
        to_foreign  = destination == foreign_ipv6;
        stated_length = ethernet_length + 40 + int'(word_at(data, ip_start + 4));
        protocol      = byte_at(data, ip_start + 6);
      end
      else begin
        destination = {96'd0, long_at(data, ip_start + 16)};
        to_anchor   = destination[31:0] == anchor_ipv4;
        to_foreign  = destination[31:0] == foreign_ipv4;
        stated_length = ethernet_length + int'(word_at(data, ip_start + 2));
        protocol      = byte_at(data, ip_start + 9);
      end
      if (!to_anchor && !to_foreign)
        reason = REASON_NOT_TUNNEL;
      else if (stated_length > MAX_STATED_LENGTH)
        reason = REASON_TOO_LONG;
      else if (ipv6 ? protocol == NEXT_HEADER_FRAGMENT : (word_at(data, ip_start + 6) & 16'h3FFF) != 0)
        reason = REASON_OUTER_FRAGMENT;
      else if (!ipv6 && byte_at(data, ip_start) != 8'h45)
        reason = REASON_MALFORMED;
      else if (protocol == PROTOCOL_UDP) begin
        if (word_at(data, tunnel_start + 2) != udp_ttl[15:0] || !capwap_valid(data, tunnel_start + 8))
          reason = REASON_MALFORMED;
        inner_start = tunnel_start + 8 + 4 * (int'(byte_at(data, tunnel_start + 9)) >> 3);
      end
      else if (protocol == PROTOCOL_ETHERIP) begin
        if (word_at(data, tunnel_start) != 16'h3000)
          reason = REASON_MALFORMED;
        inner_start = tunnel_start + 2;
      end
      else
        reason = REASON_MALFORMED;
      if (reason == REASON_NONE)
        if (stated_length - inner_start < 18 || word_at(data, inner_start + 12) != ETHERTYPE_VLAN)
          reason = REASON_MALFORMED;
      if (reason != REASON_NONE) begin
        send_host(data, 0, 12'd0, reason, 0, ORIGIN_MESH);
        return;
      end

      // inner frame by the stated length, extra bytes are padding
      length_error = data.size() < stated_length;
      frame        = slice(data, inner_start, stated_length);
      vlan         = 12'(word_at(frame, 14));
      stripped     = remove_tag(frame);

      // client lookup
      // Take the anchor role when the local anchor and foreign addresses are equal, as both are after reset.
      kind = -1;
      if (!lookup(vlan, to_anchor ? mac_at(frame, 6) : mac_at(frame, 0), client))
        reason = REASON_MISS;
      else begin
        kind = int'(client[62:61]);
        if (to_anchor ? kind != KIND_ANCHOR : kind != KIND_FOREIGN && kind != KIND_MOVED)
          reason = REASON_WRONG_KIND;
        else if (!to_anchor && kind == KIND_FOREIGN && !ap_table[client[80:72]][197])
          reason = REASON_AP_INVALID;
      end
      if (reason != REASON_NONE) begin
        send_host(data, 0, 12'd0, reason, 0, ORIGIN_MESH);
        return;
      end

      // deliver native, to an AP, or recirculate
      if (to_anchor) begin
        note($sformatf("native delivery, peer %0d, %0d bytes", client[71:64], stripped.size()));
        push_access(stripped, {8'd0, vlan, 12'(stripped.size())}, length_error, ORIGIN_MESH);
        count_bad(length_error, ORIGIN_MESH);
        count(rx_counters[client[71:64]], stated_length);
      end
      else if (kind == KIND_FOREIGN) begin
        send_ap(int'(client[80:72]), stripped, vlan, length_error);
        count(rx_counters[client[71:64]], stated_length);
      end
      else begin
        count(rx_counters[client[95:88]], stated_length);
        pass_two(int'(client[71:64]), stripped, vlan, length_error);
      end
    endfunction

    // CAPWAP to AP a on acc_out
    function void send_ap(int ap, const ref byte_queue_t inner, input logic [11:0] vlan, input bit bad);
      logic [255:0] entry  = ap_table[ap];
      bit           ipv6   = entry[194];
      byte_queue_t  frame;

      frame = tunnel_header(ipv6, 1'b1, (ipv6 ? 40 : 20) + 16 + inner.size(), entry[175:128], entry[187:176],
                            entry[193:188], ipv6 ? ap_ipv6 : {96'd0, ap_ipv4}, entry[127:0], entry[215:200],
                            entry[220:216], entry[225:221]);
      foreach (inner[k])
        frame.push_back(inner[k]);
      note($sformatf("AP %0d delivery, %0d bytes", ap, frame.size()));
      push_access(frame, {8'd0, vlan, 12'(frame.size())}, bad, ORIGIN_MESH);
      count_bad(bad, ORIGIN_MESH);
    endfunction

    // second pass through peer q
    function void pass_two(int peer, const ref byte_queue_t stripped, input logic [11:0] vlan, input bit bad);
      int reason = REASON_NONE;
      if (!peer_table[peer][197])
        reason = REASON_PASS2_INVALID;
      else
        reason = send_to_peer(peer, stripped, vlan, bad, ORIGIN_RECIRC);
      if (reason != REASON_NONE)
        send_host(stripped, stripped.size(), vlan, reason, bad, ORIGIN_RECIRC);
    endfunction

  endclass

endpackage
