// Whimbrel-MTF shared types

package mtf_pkg;

  localparam int DATA_BITS = 256;
  localparam int KEEP_BITS = 32;
  localparam int BUFFER_ADDR_BITS = 7;
  localparam int BUFFER_POINTER_BITS = BUFFER_ADDR_BITS + 1;
  localparam int TEMPLATE_BYTES = 96;
  localparam int MAX_FRAME_BYTES = 2048;
  localparam int RESULT_QUEUE_DEPTH = 6;

  // reason codes
  localparam logic [4:0] REASON_NONE = 5'd0;
  localparam logic [4:0] REASON_MISS = 5'd1;
  localparam logic [4:0] REASON_WRONG_KIND = 5'd2;
  localparam logic [4:0] REASON_NOT_TUNNEL = 5'd3;
  localparam logic [4:0] REASON_OUTER_FRAGMENT = 5'd4;
  localparam logic [4:0] REASON_MALFORMED = 5'd5;
  localparam logic [4:0] REASON_TOO_LONG = 5'd6;
  localparam logic [4:0] REASON_PEER_INVALID = 5'd7;
  localparam logic [4:0] REASON_AP_INVALID = 5'd8;
  localparam logic [4:0] REASON_MTU_EXCEEDED = 5'd9;
  localparam logic [4:0] REASON_PASS2_INVALID = 5'd10;

  // client entry kinds
  localparam logic [1:0] KIND_FOREIGN = 2'd0;
  localparam logic [1:0] KIND_ANCHOR = 2'd1;
  localparam logic [1:0] KIND_MOVED = 2'd2;

  // frame sources, which also name the buffer that holds the frame
  localparam logic [1:0] SOURCE_ACCESS = 2'd0;
  localparam logic [1:0] SOURCE_MESH = 2'd1;
  localparam logic [1:0] SOURCE_RECIRC = 2'd2;

  // head classes
  localparam logic [2:0] CLASS_BYPASS = 3'd0;
  localparam logic [2:0] CLASS_ACCESS_AP = 3'd1;
  localparam logic [2:0] CLASS_ACCESS_NATIVE = 3'd2;
  localparam logic [2:0] CLASS_MESH_ANCHOR = 3'd3;
  localparam logic [2:0] CLASS_MESH_FOREIGN = 3'd4;
  localparam logic [2:0] CLASS_RECIRC = 3'd5;
  localparam logic [2:0] CLASS_HOST = 3'd6;

  // result destinations
  localparam logic [1:0] DEST_MESH = 2'd0;
  localparam logic [1:0] DEST_ACCESS = 2'd1;
  localparam logic [1:0] DEST_RECIRC = 2'd2;

  // table command targets
  localparam logic [2:0] TABLE_CLIENT = 3'd0;
  localparam logic [2:0] TABLE_PEER = 3'd1;
  localparam logic [2:0] TABLE_AP = 3'd2;
  localparam logic [2:0] TABLE_TX_COUNTER = 3'd3;
  localparam logic [2:0] TABLE_RX_COUNTER = 3'd4;

  // configuration registers
  typedef struct packed {
    logic [47:0] local_mac;
    logic [31:0] anchor_ipv4;
    logic [31:0] foreign_ipv4;
    logic [31:0] ap_ipv4;
    logic [127:0] anchor_ipv6;
    logic [127:0] foreign_ipv6;
    logic [127:0] ap_ipv6;
    logic [15:0] udp_port;
    logic [7:0] ttl;
    logic [6:0] recirc_threshold;
  } config_t;

  // inner IPv4 header facts, for fragmentation in any later pass
  typedef struct packed {
    logic fragmentable;
    logic [15:0] total_length;
    logic [159:0] header;
  } inner_ip_t;

  // head: parser or recirculation buffer to arbiter to lane
  typedef struct packed {
    logic [1:0] source;
    logic [2:0] head_class;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [11:0] stated_length;
    logic use_received_length;
    logic [4:0] reason;
    logic [59:0] key;
    logic [11:0] vlan;
    logic [6:0] rest_offset;
    logic [11:0] inner_length;
    logic [47:0] inner_destination;
    logic [47:0] inner_source;
    inner_ip_t inner_ip;
    logic [7:0] peer_q;
    logic [31:0] tuser;
  } head_t;

  // result: lane to result queue to payload path
  typedef struct packed {
    logic [1:0] source;
    logic [1:0] dest;
    logic host;
    logic [BUFFER_POINTER_BITS-1:0] buffer_start;
    logic [11:0] frame_end;
    logic use_received_length;
    logic mark_excess;
    logic [6:0] skip;
    logic [6:0] template_length;
    logic [TEMPLATE_BYTES*8-1:0] template_bytes;
    logic [30:0] tuser;
    logic tx_count;
    logic [7:0] tx_peer;
    logic rx_count;
    logic [7:0] rx_peer;
    logic [11:0] rx_bytes;
    logic fragment;
    logic [11:0] slice_bytes;
    logic outer_ipv6;
    logic outer_capwap;
    logic [16:0] outer_partial_checksum;
    inner_ip_t inner_ip;
    logic [7:0] recirc_peer;
    logic [11:0] recirc_vlan;
  } result_t;

  // table command riding an empty grant slot
  typedef struct packed {
    logic write;
    logic clear;
    logic [2:0] table_id;
    logic [10:0] index;
    logic [255:0] data;
  } table_op_t;

endpackage
