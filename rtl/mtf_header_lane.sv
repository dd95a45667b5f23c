// Header lane

module mtf_header_lane (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  mtf_pkg::config_t    cfg,
  input  logic                head_valid,
  input  mtf_pkg::head_t      head,
  input  logic                table_valid,
  input  mtf_pkg::table_op_t  table_op,
  output logic                result_valid,
  output mtf_pkg::result_t    result,
  output logic                table_read_valid,
  output logic [255:0]        table_read_data
);

  // arm the checks at the first reset
  // The state before any reset is unknown or random, so the assertions wait for one.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  import mtf_pkg::*;

  // head fields that ride down to the result
  typedef struct packed {
    logic [1:0] source;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [11:0] stated_length;
    logic use_received_length;
    logic [6:0] rest_offset;
    logic [11:0] inner_length;
    logic [11:0] vlan;
    logic [47:0] inner_destination;
    logic [47:0] inner_source;
    inner_ip_t inner_ip;
  } carry_t;

  // outcome of the client lookup
  typedef struct packed {
    logic to_peer;
    logic to_ap;
    logic deliver;
    logic moved;
    logic bypass;
    logic host;
    logic recirc;
    logic [4:0] reason;
    logic [7:0] peer_index;
    logic [7:0] receive_peer;
  } route_t;

  // add the halves of an IPv4 address and a constant, one carry short of a ones' complement sum
  // Bit 16 is the carry out of bit 15, which is worth 1 and joins the sum in cycle 4. The constant
  // is never 0, so the sum is not 0 either, and 0xFFFF stays the only form of zero after the fold.
  function automatic logic [16:0] ones_sum(input logic [31:0] address, input logic [15:0] constant);
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] bits;
    logic [15:0] carries;
    high = address[31:16];
    low = address[15:0];
    bits = high ^ low ^ constant;
    carries = (high & low) | (high & constant) | (low & constant);
    return {1'b0, bits} + {1'b0, carries[14:0], carries[15]};
  endfunction

  // Registers named stageN_ are read in cycle N of a slot. Stage data loads through a clock gate
  // only behind a valid slot, so every use of it is qualified by that stage's valid bit.

  // ------------------------------------------------------------------
  // Cycle 0, hash and client macros
  // ------------------------------------------------------------------

  logic head_parsed;
  logic head_bypass;
  logic head_access_ap;
  logic head_access_native;
  logic head_mesh_anchor;
  logic head_mesh_foreign;
  logic head_recirc;
  logic head_lookup;
  logic head_host;
  logic [8:0] set_index;
  logic table_clear;
  logic table_client;
  logic table_peer;
  logic table_ap;
  logic table_data_load;
  logic [2:0] table_client_macro;
  logic [7:0] client_enable;
  logic [7:0] client_write;
  logic [7:0] client_address;
  logic [127:0] client_write_data;
  logic [7:0][127:0] client_read_data;

  // decode the head class
  assign head_parsed = head.reason == REASON_NONE;
  assign head_bypass = head_valid & (head.head_class == CLASS_BYPASS);
  assign head_access_ap = head_valid & head_parsed & (head.head_class == CLASS_ACCESS_AP);
  assign head_access_native = head_valid & head_parsed & (head.head_class == CLASS_ACCESS_NATIVE);
  assign head_mesh_anchor = head_valid & head_parsed & (head.head_class == CLASS_MESH_ANCHOR);
  assign head_mesh_foreign = head_valid & head_parsed & (head.head_class == CLASS_MESH_FOREIGN);
  assign head_recirc = head_valid & head_parsed & (head.head_class == CLASS_RECIRC);
  assign head_lookup = head_access_ap | head_access_native | head_mesh_anchor | head_mesh_foreign;
  assign head_host = head_valid & ~head_bypass & ~head_lookup & ~head_recirc;

  // hash the key to its set
  assign set_index = head.key[8:0] ^ head.key[17:9] ^ head.key[26:18] ^ head.key[35:27] ^ head.key[44:36] ^ head.key[53:45] ^ {3'b000, head.key[59:54]};

  // decode the table op
  assign table_clear = table_valid & table_op.clear;
  assign table_client = table_valid & ~table_op.clear & (table_op.table_id == TABLE_CLIENT);
  assign table_peer = table_valid & ~table_op.clear & (table_op.table_id == TABLE_PEER);
  assign table_ap = table_valid & ~table_op.clear & (table_op.table_id == TABLE_AP);
  assign table_data_load = ((table_peer | table_ap) & table_op.write) | table_clear;
  assign table_client_macro = {table_op.index[1:0], table_op.index[10]};

  // drive the client macros
  assign client_address = table_valid ? (table_op.clear ? table_op.index[7:0] : table_op.index[9:2]) : set_index[7:0];
  assign client_write_data = table_op.data[127:0];

  for (genvar k = 0; k < 8; k++) begin : g_client
    assign client_enable[k] = (head_lookup & (set_index[8] == 1'(k % 2))) | table_clear | (table_client & (table_client_macro == 3'(k)));
    assign client_write[k] = table_clear | (table_client & table_op.write & (table_client_macro == 3'(k)));

    mtf_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (client_enable[k]),
      .write      (client_write[k]),
      .address    (client_address),
      .write_data (client_write_data),
      .read_data  (client_read_data[k])
    );
  end

  // ------------------------------------------------------------------
  // Stage 1 registers
  // ------------------------------------------------------------------

  logic stage1_valid;
  logic stage1_bypass;
  logic stage1_access_ap;
  logic stage1_access_native;
  logic stage1_mesh_anchor;
  logic stage1_mesh_foreign;
  logic stage1_recirc;
  logic stage1_lookup;
  logic stage1_host;
  logic stage1_table_peer;
  logic stage1_table_ap;
  logic stage1_table_clear;
  logic stage1_table_write;
  logic stage1_table_read;
  logic stage1_client_read;
  logic [2:0] stage1_client_macro;
  logic [8:0] stage1_table_index;
  logic stage1_clk;
  logic [59:0] stage1_key;
  logic [3:0] stage1_set_high;
  logic [7:0] stage1_peer_q;
  logic [4:0] stage1_reason;
  carry_t stage1_carry;
  logic table_data_clk;
  logic [255:0] table_data;

  // register the slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_bypass <= 1'b0;
      stage1_access_ap <= 1'b0;
      stage1_access_native <= 1'b0;
      stage1_mesh_anchor <= 1'b0;
      stage1_mesh_foreign <= 1'b0;
      stage1_recirc <= 1'b0;
      stage1_lookup <= 1'b0;
      stage1_host <= 1'b0;
      stage1_table_peer <= 1'b0;
      stage1_table_ap <= 1'b0;
      stage1_table_clear <= 1'b0;
      stage1_table_write <= 1'b0;
      stage1_table_read <= 1'b0;
      stage1_client_read <= 1'b0;
    end else begin
      stage1_valid <= head_valid;
      stage1_bypass <= head_bypass;
      stage1_access_ap <= head_access_ap;
      stage1_access_native <= head_access_native;
      stage1_mesh_anchor <= head_mesh_anchor;
      stage1_mesh_foreign <= head_mesh_foreign;
      stage1_recirc <= head_recirc;
      stage1_lookup <= head_lookup;
      stage1_host <= head_host;
      stage1_table_peer <= table_peer;
      stage1_table_ap <= table_ap;
      stage1_table_clear <= table_clear;
      stage1_table_write <= table_valid & table_op.write;
      stage1_table_read <= (table_client | table_peer | table_ap) & ~table_op.write;
      stage1_client_read <= table_client & ~table_op.write;
    end
  end

  // register the table index
  always_ff @(posedge clk) begin
    stage1_client_macro <= table_client_macro;
    stage1_table_index <= table_op.index[8:0];
  end

  // register the head
  mtf_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (head_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_key <= head.key;
    stage1_set_high <= {4{set_index[8]}};
    stage1_peer_q <= head.peer_q;
    stage1_reason <= head.reason;
    stage1_carry.source <= head.source;
    stage1_carry.buffer_start <= head.buffer_start;
    stage1_carry.stated_length <= head.stated_length;
    stage1_carry.use_received_length <= head.use_received_length;
    stage1_carry.rest_offset <= head.rest_offset;
    stage1_carry.inner_length <= head.inner_length;
    stage1_carry.vlan <= head.vlan;
    stage1_carry.inner_destination <= head.inner_destination;
    stage1_carry.inner_source <= head.inner_source;
    stage1_carry.inner_ip <= head.inner_ip;
  end

  // hold peer and AP write data for cycle 2
  // A clear loads the zero data of its op too, so the macros' write data come straight from these
  // registers and the clear flag drives no gate on each of their 768 bits.
  mtf_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_data_load | rst),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_data <= table_op.data;
  end

  // ------------------------------------------------------------------
  // Cycle 1, client compare
  // ------------------------------------------------------------------

  logic [3:0][127:0] way_entry;
  logic [3:0] first;

  // pick each way's macro by the set's top bit
  // Each way has its own copy of that bit, because one flop driving all four ways' selects put a
  // buffer tree ahead of the compare.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_entry[w] = stage1_set_high[w] ? client_read_data[2*w+1] : client_read_data[2*w];
    end
  end

  mtf_lane_match u_match (
    .way_entry (way_entry),
    .key       (stage1_key),
    .first     (first)
  );

  // ------------------------------------------------------------------
  // Stage 2 registers
  // ------------------------------------------------------------------

  logic stage2_valid;
  logic stage2_table_peer;
  logic stage2_table_ap;
  logic stage2_table_clear;
  logic stage2_table_write;
  logic stage2_table_read;
  logic stage2_client_read;
  logic [8:0] stage2_table_index;
  logic stage2_clk;
  logic [3:0] stage2_first;
  logic [3:0][1:0] stage2_way_kind;
  logic [3:0][7:0] stage2_way_peer_index;
  logic [3:0][8:0] stage2_way_ap_index;
  logic [3:0][7:0] stage2_way_receive_peer;
  logic stage2_bypass;
  logic stage2_access_ap;
  logic stage2_access_native;
  logic stage2_mesh_anchor;
  logic stage2_mesh_foreign;
  logic stage2_recirc;
  logic stage2_lookup;
  logic stage2_host;
  logic [7:0] stage2_peer_q;
  logic [4:0] stage2_reason;
  carry_t stage2_carry;
  logic client_entry_clk;
  logic [127:0] client_entry;

  // register the slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_table_peer <= 1'b0;
      stage2_table_ap <= 1'b0;
      stage2_table_clear <= 1'b0;
      stage2_table_write <= 1'b0;
      stage2_table_read <= 1'b0;
      stage2_client_read <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_table_peer <= stage1_table_peer;
      stage2_table_ap <= stage1_table_ap;
      stage2_table_clear <= stage1_table_clear;
      stage2_table_write <= stage1_table_write;
      stage2_table_read <= stage1_table_read;
      stage2_client_read <= stage1_client_read;
    end
  end

  always_ff @(posedge clk) begin
    stage2_table_index <= stage1_table_index;
  end

  // register the compare and every way's fields
  // The kind check and the field select wait for cycle 2, so that only the compare follows the
  // macro read. These flops take no reset for the same reason.
  mtf_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_first <= first;
    for (int w = 0; w < 4; w++) begin
      stage2_way_kind[w] <= way_entry[w][62:61];
      stage2_way_peer_index[w] <= way_entry[w][71:64];
      stage2_way_ap_index[w] <= way_entry[w][80:72];
      stage2_way_receive_peer[w] <= way_entry[w][95:88];
    end
    stage2_bypass <= stage1_bypass;
    stage2_access_ap <= stage1_access_ap;
    stage2_access_native <= stage1_access_native;
    stage2_mesh_anchor <= stage1_mesh_anchor;
    stage2_mesh_foreign <= stage1_mesh_foreign;
    stage2_recirc <= stage1_recirc;
    stage2_lookup <= stage1_lookup;
    stage2_host <= stage1_host;
    stage2_peer_q <= stage1_peer_q;
    stage2_reason <= stage1_reason;
    stage2_carry <= stage1_carry;
  end

  // capture a client table read before the next slot's read replaces it
  mtf_clock_gate u_client_entry_gate (
    .clk         (clk),
    .enable      (stage1_client_read | rst),
    .test_enable (scan_en),
    .gated_clk   (client_entry_clk)
  );

  always_ff @(posedge client_entry_clk) begin
    client_entry <= client_read_data[stage1_client_macro];
  end

  // ------------------------------------------------------------------
  // Cycle 2, kind check and peer and AP macros
  // ------------------------------------------------------------------

  logic hit;
  logic wrong_kind;
  logic to_peer;
  logic to_ap;
  logic deliver;
  logic moved;
  logic [7:0] way_peer_index;
  logic [8:0] ap_index;
  logic [7:0] receive_peer;
  route_t route;
  logic [12:0] length_base;
  logic [3:0][12:0] length_choice;
  logic peer_lookup;
  logic ap_lookup;
  logic table_slot;
  logic peer_enable;
  logic peer_write;
  logic [7:0] peer_address;
  logic ap_pair;
  logic [7:0] ap_address;
  logic [3:0] ap_enable;
  logic [3:0] ap_write;
  logic [1:0][127:0] peer_read_data;
  logic [3:0][127:0] ap_read_data;

  mtf_lane_select u_select (
    .first            (stage2_first),
    .way_kind         (stage2_way_kind),
    .way_peer_index   (stage2_way_peer_index),
    .way_ap_index     (stage2_way_ap_index),
    .way_receive_peer (stage2_way_receive_peer),
    .access_ap        (stage2_access_ap),
    .access_native    (stage2_access_native),
    .mesh_anchor      (stage2_mesh_anchor),
    .mesh_foreign     (stage2_mesh_foreign),
    .hit              (hit),
    .wrong_kind       (wrong_kind),
    .to_peer          (to_peer),
    .to_ap            (to_ap),
    .deliver          (deliver),
    .moved            (moved),
    .peer_index       (way_peer_index),
    .ap_index         (ap_index),
    .receive_peer     (receive_peer)
  );

  // route the slot
  assign route.to_peer = to_peer | stage2_recirc;
  assign route.to_ap = to_ap;
  assign route.deliver = deliver;
  assign route.moved = moved;
  assign route.bypass = stage2_bypass;
  assign route.host = stage2_host | (stage2_lookup & (~hit | wrong_kind));
  assign route.recirc = stage2_recirc;
  assign route.reason = stage2_lookup ? (hit ? REASON_WRONG_KIND : REASON_MISS) : stage2_reason;
  assign route.peer_index = stage2_recirc ? stage2_peer_q : way_peer_index;
  assign route.receive_peer = receive_peer;

  // size the outer packet for every layout
  // The entry's flags come late in cycle 3 from macros far from the lane logic, so the four lengths
  // are summed here and registered, and the flags only pick one. Only a peer tunnel carries the
  // inner tag.
  assign length_base = {1'b0, stage2_carry.inner_length} + (route.to_peer ? 13'd4 : 13'd0);
  assign length_choice[0] = length_base + 13'd22;
  assign length_choice[1] = length_base + 13'd36;
  assign length_choice[2] = length_base + 13'd42;
  assign length_choice[3] = length_base + 13'd56;

  assign peer_lookup = stage2_valid & route.to_peer;
  assign ap_lookup = stage2_valid & route.to_ap;
  assign table_slot = stage2_table_peer | stage2_table_ap | stage2_table_clear;

  // drive the peer macros
  assign peer_enable = peer_lookup | stage2_table_peer | stage2_table_clear;
  assign peer_write = (stage2_table_peer & stage2_table_write) | stage2_table_clear;
  assign peer_address = table_slot ? stage2_table_index[7:0] : route.peer_index;

  for (genvar k = 0; k < 2; k++) begin : g_peer
    mtf_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (peer_enable),
      .write      (peer_write),
      .address    (peer_address),
      .write_data (table_data[128*k +: 128]),
      .read_data  (peer_read_data[k])
    );
  end

  // drive the AP macros
  assign ap_pair = table_slot ? stage2_table_index[8] : ap_index[8];
  assign ap_address = table_slot ? stage2_table_index[7:0] : ap_index[7:0];

  for (genvar k = 0; k < 4; k++) begin : g_ap
    assign ap_enable[k] = ((ap_lookup | stage2_table_ap) & (ap_pair == 1'(k / 2))) | stage2_table_clear;
    assign ap_write[k] = (stage2_table_ap & stage2_table_write & (ap_pair == 1'(k / 2))) | stage2_table_clear;

    mtf_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (ap_enable[k]),
      .write      (ap_write[k]),
      .address    (ap_address),
      .write_data (table_data[128*(k % 2) +: 128]),
      .read_data  (ap_read_data[k])
    );
  end

  // ------------------------------------------------------------------
  // Stage 3 registers
  // ------------------------------------------------------------------

  logic stage3_valid;
  logic stage3_read_peer;
  logic stage3_read_ap_low;
  logic stage3_read_ap_high;
  logic stage3_read_client;
  logic stage3_table_read;
  logic stage3_clk;
  route_t stage3_route;
  carry_t stage3_carry;
  logic [3:0][12:0] stage3_length_choice;

  // register which entry comes back
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_read_peer <= 1'b0;
      stage3_read_ap_low <= 1'b0;
      stage3_read_ap_high <= 1'b0;
      stage3_read_client <= 1'b0;
      stage3_table_read <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_read_peer <= peer_lookup | (stage2_table_peer & ~stage2_table_write);
      stage3_read_ap_low <= (ap_lookup | (stage2_table_ap & ~stage2_table_write)) & ~ap_pair;
      stage3_read_ap_high <= (ap_lookup | (stage2_table_ap & ~stage2_table_write)) & ap_pair;
      stage3_read_client <= stage2_client_read;
      stage3_table_read <= stage2_table_read;
    end
  end

  // register the route
  mtf_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_route <= route;
    stage3_carry <= stage2_carry;
    stage3_length_choice <= length_choice;
  end

  // ------------------------------------------------------------------
  // Cycle 3, entry read and outer length
  // ------------------------------------------------------------------

  logic entry_load;
  logic [255:0] entry_next;
  logic next_ipv6;
  logic next_capwap;
  logic held_capwap;
  logic [12:0] packet_length;
  logic [31:0] source_ipv4;
  logic [4:0][16:0] header_sum_choice;
  logic [16:0] header_sum;
  logic [255:0] stage4_entry;

  assign entry_load = stage3_read_peer | stage3_read_ap_low | stage3_read_ap_high | stage3_read_client;

  // select the entry that was read
  assign entry_next = ({256{stage3_read_peer}} & {peer_read_data[1], peer_read_data[0]}) | ({256{stage3_read_ap_low}} & {ap_read_data[1], ap_read_data[0]}) | ({256{stage3_read_ap_high}} & {ap_read_data[3], ap_read_data[2]}) | ({256{stage3_read_client}} & {128'd0, client_entry});

  // pick the outer packet length
  // An AP tunnel is always CAPWAP.
  assign next_ipv6 = entry_next[194];
  assign next_capwap = stage3_route.to_ap | entry_next[195];
  assign packet_length = stage3_length_choice[{next_ipv6, next_capwap}];

  // select the local IPv4 address
  // A remote anchor address is reached from the local foreign address, and a remote foreign
  // address from the local anchor address.
  always_comb begin
    if (stage3_route.to_ap) begin
      source_ipv4 = cfg.ap_ipv4;
    end else if (entry_next[196]) begin
      source_ipv4 = cfg.foreign_ipv4;
    end else begin
      source_ipv4 = cfg.anchor_ipv4;
    end
  end

  // sum the checksum words that come from the registers
  // Each sum holds the source address, version, IHL, flags and protocol (0x4500, 0x4000 and 17 or
  // 97) for one outer layout, so that the late flags only pick one. Cycle 4 takes the protocol from
  // the entry register, which holds its old value when no entry is read, so the pick does too.
  assign header_sum_choice[0] = ones_sum(cfg.anchor_ipv4, 16'h8561);
  assign header_sum_choice[1] = ones_sum(cfg.anchor_ipv4, 16'h8511);
  assign header_sum_choice[2] = ones_sum(cfg.foreign_ipv4, 16'h8561);
  assign header_sum_choice[3] = ones_sum(cfg.foreign_ipv4, 16'h8511);
  assign header_sum_choice[4] = ones_sum(cfg.ap_ipv4, 16'h8511);
  assign held_capwap = entry_load ? entry_next[195] : stage4_entry[195];

  always_comb begin
    if (stage3_route.to_ap) begin
      header_sum = header_sum_choice[4];
    end else begin
      header_sum = header_sum_choice[{entry_next[196], held_capwap}];
    end
  end

  // ------------------------------------------------------------------
  // Stage 4 registers
  // ------------------------------------------------------------------

  logic stage4_valid;
  logic stage4_table_read;
  logic entry_clk;
  logic stage4_clk;
  route_t stage4_route;
  carry_t stage4_carry;
  logic [12:0] stage4_packet_length;
  logic [31:0] stage4_source_ipv4;
  logic [16:0] stage4_header_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_table_read <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_table_read <= stage3_table_read;
    end
  end

  // register the entry
  mtf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load | rst),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    stage4_entry <= entry_next;
  end

  // register the head fields and the early results
  mtf_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_route <= stage3_route;
    stage4_carry <= stage3_carry;
    stage4_packet_length <= packet_length;
    stage4_source_ipv4 <= source_ipv4;
    stage4_header_sum <= header_sum;
  end

  // read the table entry back
  assign table_read_valid = stage4_table_read;
  assign table_read_data = stage4_entry;

  // ------------------------------------------------------------------
  // Cycle 4, lengths, MTU and checksum
  // ------------------------------------------------------------------

  logic [127:0] entry_address;
  logic [47:0] entry_mac;
  logic [11:0] entry_vlan;
  logic [5:0] entry_dscp;
  logic entry_ipv6;
  logic entry_capwap;
  logic entry_remote_anchor;
  logic entry_valid;
  logic [15:0] entry_port;
  logic [11:0] entry_mtu;
  logic [4:0] entry_rid;
  logic [4:0] entry_wbid;
  logic tunnel_layout;
  logic capwap;
  logic [5:0] tag_bytes;
  logic [6:0] tunnel_bytes;
  logic [11:0] ip_length;
  logic [11:0] udp_length;
  logic [11:0] tunnel_frame_length;
  logic [12:0] fragment_room;
  logic slice_fits;
  logic over_mtu;
  logic peer_usable;
  logic entry_missing;
  logic mtu_exceeded;
  logic fragment;
  logic [4:0] final_reason;
  logic [127:0] source_ipv6;
  logic [15:0] partial_checksum;

  assign entry_address = stage4_entry[127:0];
  assign entry_mac = stage4_entry[175:128];
  assign entry_vlan = stage4_entry[187:176];
  assign entry_dscp = stage4_entry[193:188];
  assign entry_ipv6 = stage4_entry[194];
  assign entry_capwap = stage4_entry[195];
  assign entry_remote_anchor = stage4_entry[196];
  assign entry_valid = stage4_entry[197];
  assign entry_port = stage4_entry[215:200];
  assign entry_mtu = stage4_entry[227:216];
  assign entry_rid = stage4_entry[220:216];
  assign entry_wbid = stage4_entry[225:221];

  // size the header fields
  assign tunnel_layout = stage4_route.to_peer | stage4_route.to_ap;
  assign capwap = stage4_route.to_ap | entry_capwap;
  assign tag_bytes = stage4_route.to_peer ? 6'd4 : 6'd0;
  assign tunnel_bytes = capwap ? 7'd16 : 7'd2;
  assign ip_length = stage4_carry.inner_length + (entry_ipv6 ? 12'd0 : 12'd20) + {5'd0, tunnel_bytes} + {6'd0, tag_bytes};
  assign udp_length = stage4_carry.inner_length + 12'd16 + {6'd0, tag_bytes};
  assign tunnel_frame_length = stage4_packet_length[11:0] + 12'd18;

  // decide on the path MTU
  // The slice leaves room for the inner MACs, tag, EtherType and IPv4 header (38 bytes) after the
  // outer IP and tunnel headers, rounded down to 8 bytes.
  assign fragment_room = {1'b0, entry_mtu} - (entry_ipv6 ? 13'd40 : 13'd20) - {6'd0, tunnel_bytes} - 13'd38;
  assign slice_fits = ~fragment_room[12] & (fragment_room[11:3] != 9'd0);
  assign over_mtu = stage4_packet_length > {1'b0, entry_mtu};
  assign peer_usable = stage4_route.to_peer & entry_valid;
  assign entry_missing = tunnel_layout & ~entry_valid;
  assign fragment = peer_usable & over_mtu & stage4_carry.inner_ip.fragmentable & slice_fits;
  assign mtu_exceeded = peer_usable & over_mtu & ~(stage4_carry.inner_ip.fragmentable & slice_fits);

  // choose the host reason
  always_comb begin
    if (stage4_route.host) begin
      final_reason = stage4_route.reason;
    end else if (entry_missing & stage4_route.recirc) begin
      final_reason = REASON_PASS2_INVALID;
    end else if (entry_missing & stage4_route.to_ap) begin
      final_reason = REASON_AP_INVALID;
    end else if (entry_missing) begin
      final_reason = REASON_PEER_INVALID;
    end else begin
      final_reason = REASON_MTU_EXCEEDED;
    end
  end

  // select the local IPv6 address
  always_comb begin
    if (stage4_route.to_ap) begin
      source_ipv6 = cfg.ap_ipv6;
    end else if (entry_remote_anchor) begin
      source_ipv6 = cfg.foreign_ipv6;
    end else begin
      source_ipv6 = cfg.anchor_ipv6;
    end
  end

  // sum the partial IPv4 checksum
  // The total length and checksum words are left out, for the fold in cycle 5 and for the
  // fragmenter. The TTL is read here rather than with the source address, at the same edge as the
  // TTL field of the header.
  mtf_lane_checksum u_checksum (
    .word0 (stage4_header_sum[15:0]),
    .word1 (entry_address[31:16]),
    .word2 (entry_address[15:0]),
    .word3 ({cfg.ttl, entry_dscp, 1'b0, stage4_header_sum[16]}),
    .sum   (partial_checksum)
  );

  // ------------------------------------------------------------------
  // Stage 5 registers
  // ------------------------------------------------------------------

  logic stage5_valid;
  logic stage5_clk;
  logic stage5_host;
  logic stage5_tunnel_peer;
  logic stage5_tunnel_ap;
  logic stage5_deliver;
  logic stage5_moved;
  logic stage5_bypass;
  logic [4:0] stage5_reason;
  logic stage5_fragment;
  logic [11:0] stage5_slice_bytes;
  logic stage5_ipv6;
  logic stage5_capwap;
  logic stage5_ipv4_capwap;
  logic stage5_ipv4_etherip;
  logic stage5_ipv6_capwap;
  logic stage5_ipv6_etherip;
  logic stage5_inner_only;
  logic stage5_inner_tag;
  logic [11:0] stage5_ip_length;
  logic [11:0] stage5_udp_length;
  logic [11:0] stage5_tunnel_frame_length;
  logic [15:0] stage5_partial_checksum;
  logic [47:0] stage5_next_hop_mac;
  logic [11:0] stage5_outer_vlan;
  logic [5:0] stage5_dscp;
  logic [7:0] stage5_ttl;
  logic [127:0] stage5_source_address;
  logic [127:0] stage5_destination_address;
  logic [15:0] stage5_udp_port;
  logic [4:0] stage5_rid;
  logic [4:0] stage5_wbid;
  logic [7:0] stage5_peer_index;
  logic [7:0] stage5_receive_peer;
  carry_t stage5_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  // register the decision and the header fields
  // The header layout is chosen before the entry and MTU checks, to keep those checks off the
  // template select. A host result still gives a template length of 0. The TTL is taken here with
  // the checksum that covers it, so that a register write between the two cycles cannot leave them
  // disagreeing.
  mtf_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_host <= stage4_route.host | entry_missing | mtu_exceeded;
    stage5_tunnel_peer <= peer_usable & ~mtu_exceeded;
    stage5_tunnel_ap <= stage4_route.to_ap & entry_valid;
    stage5_deliver <= stage4_route.deliver;
    stage5_moved <= stage4_route.moved;
    stage5_bypass <= stage4_route.bypass;
    stage5_reason <= final_reason;
    stage5_fragment <= fragment;
    stage5_slice_bytes <= {fragment_room[11:3], 3'b000};
    stage5_ipv6 <= entry_ipv6;
    stage5_capwap <= capwap;
    stage5_ipv4_capwap <= tunnel_layout & ~entry_ipv6 & capwap;
    stage5_ipv4_etherip <= tunnel_layout & ~entry_ipv6 & ~capwap;
    stage5_ipv6_capwap <= tunnel_layout & entry_ipv6 & capwap;
    stage5_ipv6_etherip <= tunnel_layout & entry_ipv6 & ~capwap;
    stage5_inner_only <= stage4_route.deliver | stage4_route.moved;
    stage5_inner_tag <= stage4_route.to_peer;
    stage5_ip_length <= ip_length;
    stage5_udp_length <= udp_length;
    stage5_tunnel_frame_length <= tunnel_frame_length;
    stage5_partial_checksum <= partial_checksum;
    stage5_next_hop_mac <= entry_mac;
    stage5_outer_vlan <= entry_vlan;
    stage5_dscp <= entry_dscp;
    stage5_ttl <= cfg.ttl;
    stage5_source_address <= entry_ipv6 ? source_ipv6 : {96'd0, stage4_source_ipv4};
    stage5_destination_address <= entry_address;
    stage5_udp_port <= entry_port;
    stage5_rid <= stage4_route.to_ap ? entry_rid : 5'd0;
    stage5_wbid <= stage4_route.to_ap ? entry_wbid : 5'd1;
    stage5_peer_index <= stage4_route.peer_index;
    stage5_receive_peer <= stage4_route.receive_peer;
    stage5_carry <= stage4_carry;
  end

  // ------------------------------------------------------------------
  // Cycle 5, header and result
  // ------------------------------------------------------------------

  logic tunnel;
  logic forwarded;
  logic host_from_mesh;
  logic [6:0] template_length;
  logic [11:0] sent_length;
  logic [11:0] sent_vlan;
  logic [TEMPLATE_BYTES*8-1:0] template_bytes;

  assign tunnel = stage5_tunnel_peer | stage5_tunnel_ap;
  assign forwarded = tunnel | stage5_inner_only;
  assign host_from_mesh = stage5_host & (stage5_carry.source == SOURCE_MESH);

  // build the template
  mtf_lane_header u_header (
    .ipv4_capwap          (stage5_ipv4_capwap),
    .ipv4_etherip         (stage5_ipv4_etherip),
    .ipv6_capwap          (stage5_ipv6_capwap),
    .ipv6_etherip         (stage5_ipv6_etherip),
    .inner_only           (stage5_inner_only),
    .inner_tag            (stage5_inner_tag),
    .next_hop_mac         (stage5_next_hop_mac),
    .local_mac            (cfg.local_mac),
    .outer_vlan           (stage5_outer_vlan),
    .dscp                 (stage5_dscp),
    .ttl                  (stage5_ttl),
    .ip_length            ({4'd0, stage5_ip_length}),
    .udp_length           ({4'd0, stage5_udp_length}),
    .partial_checksum     (stage5_partial_checksum),
    .source_address       (stage5_source_address),
    .destination_address  (stage5_destination_address),
    .udp_source_port      (cfg.udp_port),
    .udp_destination_port (stage5_udp_port),
    .rid                  (stage5_rid),
    .wbid                 (stage5_wbid),
    .inner_destination    (stage5_carry.inner_destination),
    .inner_source         (stage5_carry.inner_source),
    .vlan                 (stage5_carry.vlan),
    .template_bytes       (template_bytes)
  );

  // count the template bytes
  always_comb begin
    if (tunnel) begin
      case ({stage5_ipv6, stage5_capwap})
        2'b00: template_length = 7'd56;
        2'b01: template_length = 7'd70;
        2'b10: template_length = 7'd76;
        default: template_length = 7'd90;
      endcase
      if (stage5_tunnel_ap) begin
        template_length = template_length - 7'd4;
      end
    end else if (stage5_inner_only) begin
      template_length = 7'd12;
    end else begin
      template_length = 7'd0;
    end
  end

  // give the egress length and VLAN
  // A host frame from the mesh side ends at its own last beat, so its length is not known here.
  always_comb begin
    if (tunnel) begin
      sent_length = stage5_tunnel_frame_length;
    end else if (stage5_inner_only) begin
      sent_length = stage5_carry.inner_length;
    end else if (host_from_mesh) begin
      sent_length = 12'd0;
    end else begin
      sent_length = stage5_carry.stated_length;
    end
  end

  assign sent_vlan = (stage5_bypass | stage5_tunnel_peer | host_from_mesh) ? 12'd0 : stage5_carry.vlan;

  // assemble the result
  assign result_valid = stage5_valid;

  always_comb begin
    result.source = stage5_carry.source;
    if (stage5_host | stage5_tunnel_ap | stage5_deliver) begin
      result.dest = DEST_ACCESS;
    end else if (stage5_moved) begin
      result.dest = DEST_RECIRC;
    end else begin
      result.dest = DEST_MESH;
    end
    result.host = stage5_host;
    result.buffer_start = stage5_carry.buffer_start;
    result.frame_end = stage5_carry.stated_length;
    result.use_received_length = stage5_carry.use_received_length | host_from_mesh;
    result.mark_excess = stage5_carry.source == SOURCE_ACCESS;
    result.skip = forwarded ? stage5_carry.rest_offset : 7'd0;
    result.template_length = template_length;
    result.template_bytes = template_bytes;
    result.tuser = {1'b0, stage5_host ? stage5_reason : REASON_NONE, stage5_host, sent_vlan, sent_length};
    result.tx_count = stage5_tunnel_peer;
    result.tx_peer = stage5_peer_index;
    result.rx_count = stage5_tunnel_ap | stage5_inner_only;
    result.rx_peer = stage5_moved ? stage5_receive_peer : stage5_peer_index;
    result.rx_bytes = stage5_carry.stated_length;
    result.fragment = stage5_fragment;
    result.slice_bytes = stage5_slice_bytes;
    result.outer_ipv6 = tunnel & stage5_ipv6;
    result.outer_capwap = tunnel & stage5_capwap;
    result.outer_partial_checksum = {1'b0, stage5_partial_checksum};
    result.inner_ip = stage5_carry.inner_ip;
    result.recirc_peer = stage5_peer_index;
    result.recirc_vlan = stage5_carry.vlan;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // space the table ops that carry data
  // Peer and AP write data and client read data each wait in a single register, so two table ops
  // other than clears must never come in consecutive slots. Host commands are far apart.
  property table_ops_spaced;
    @(posedge clk) disable iff (rst || !checks_armed) (table_valid & ~table_op.clear) |=> ~(table_valid & ~table_op.clear);
  endproperty

  assert property (table_ops_spaced);

  // keep the data of a clear at zero
  // The macros take a clear's write data unmasked, from the table controller through the slot.
  property clear_data_zero;
    @(posedge clk) disable iff (rst || !checks_armed) (table_valid & table_op.clear) |-> (table_op.data == '0);
  endproperty

  assert property (clear_data_zero);

  // keep clears and other table ops a slot apart
  // A clear loads table_data in the slot where a write of the slot before would still need its data
  // for stage 2, and a write after a clear would replace the zeros before the clear's stage 2. Clears
  // come only after a core reset, and the table controller waits six cycles after the last one.
  property clear_data_held;
    @(posedge clk) disable iff (rst || !checks_armed) (table_valid & table_op.clear) |=> ~(table_valid & ~table_op.clear);
  endproperty

  property write_data_held;
    @(posedge clk) disable iff (rst || !checks_armed) (table_valid & ~table_op.clear) |=> ~(table_valid & table_op.clear);
  endproperty

  assert property (clear_data_held);
  assert property (write_data_held);

  // keep heads out of table slots
  property slot_exclusive;
    @(posedge clk) disable iff (rst || !checks_armed) ~(head_valid & table_valid);
  endproperty

  assert property (slot_exclusive);

endmodule
