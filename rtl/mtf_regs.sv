// Core registers

module mtf_regs
  import mtf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // register requests from the clock crossing
  input  logic         request,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_data,
  output logic         response,
  output logic [31:0]  response_data,

  output config_t      cfg,

  // table commands
  output logic         command_valid,
  output logic         command_write,
  output logic [2:0]   command_table,
  output logic [10:0]  command_index,
  output logic [255:0] command_data,
  input  logic         command_done,
  input  logic         command_load,
  input  logic [255:0] command_load_data,

  // events
  input  logic         host_frame_sent,
  input  logic         acc_length_error,
  input  logic         mesh_length_error,
  input  logic         fragment_sent
);

  // Word addresses
  localparam logic [13:0] ADDRESS_TABLE_DATA = 14'h0004;
  localparam logic [13:0] ADDRESS_TABLE_CMD = 14'h000C;
  localparam logic [13:0] ADDRESS_LOCAL_MAC_HI = 14'h0010;
  localparam logic [13:0] ADDRESS_LOCAL_MAC_LO = 14'h0011;
  localparam logic [13:0] ADDRESS_ANCHOR_IPV4 = 14'h0012;
  localparam logic [13:0] ADDRESS_FOREIGN_IPV4 = 14'h0013;
  localparam logic [13:0] ADDRESS_AP_IPV4 = 14'h0014;
  localparam logic [13:0] ADDRESS_UDP_TTL = 14'h0015;
  localparam logic [13:0] ADDRESS_RECIRC_THRESHOLD = 14'h0016;
  localparam logic [13:0] ADDRESS_ANCHOR_IPV6 = 14'h0018;
  localparam logic [13:0] ADDRESS_FOREIGN_IPV6 = 14'h001C;
  localparam logic [13:0] ADDRESS_AP_IPV6 = 14'h0020;
  localparam logic [13:0] ADDRESS_EVENTS = 14'h0040;

  localparam logic [23:0] UDP_TTL_RESET = 24'h40147F;
  localparam logic [6:0] RECIRC_THRESHOLD_RESET = 7'd64;

  localparam int EVENTS = 4;

  logic [13:0]  address;
  logic         write;
  logic         command_write_hit;

  logic [7:0]   table_data_write;

  logic [31:0]  table_data [8];
  logic         table_command_write;
  logic [2:0]   table_command_table;
  logic [15:0]  table_command_index;
  logic [15:0]  local_mac_high;
  logic [31:0]  local_mac_low;
  logic [31:0]  anchor_ipv4;
  logic [31:0]  foreign_ipv4;
  logic [31:0]  ap_ipv4;
  logic [23:0]  udp_ttl;
  logic [6:0]   recirc_threshold;
  logic [31:0]  anchor_ipv6 [4];
  logic [31:0]  foreign_ipv6 [4];
  logic [31:0]  ap_ipv6 [4];
  logic [31:0]  event_count [EVENTS];
  logic [EVENTS-1:0] event_pulse;

  logic [31:0]  read_value;

  assign address = request_address;
  assign write = request && request_write;
  assign command_write_hit = write && address == ADDRESS_TABLE_CMD;

  // Word registers behind clock gates
  // Each gate opens for its own write, for a table read result where that applies, and during reset.
  for (genvar w = 0; w < 8; w++) begin : g_table_data
    logic load;
    logic word_clk;
    logic [31:0] value;

    assign table_data_write[w] = write && address == ADDRESS_TABLE_DATA + 14'(w);
    assign load = table_data_write[w] || (command_done && command_load);

    mtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        value <= '0;
      end else if (table_data_write[w]) begin
        value <= request_data;
      end else begin
        value <= command_load_data[32*w +: 32];
      end
    end

    assign table_data[w] = value;
  end

  for (genvar w = 0; w < 4; w++) begin : g_ipv6
    logic anchor_clk;
    logic foreign_clk;
    logic ap_clk;
    logic anchor_load;
    logic foreign_load;
    logic ap_load;
    logic [31:0] anchor_value;
    logic [31:0] foreign_value;
    logic [31:0] ap_value;

    assign anchor_load = write && address == ADDRESS_ANCHOR_IPV6 + 14'(w);
    assign foreign_load = write && address == ADDRESS_FOREIGN_IPV6 + 14'(w);
    assign ap_load = write && address == ADDRESS_AP_IPV6 + 14'(w);

    mtf_clock_gate u_anchor_gate (
      .clk         (clk),
      .enable      (anchor_load || rst),
      .test_enable (scan_en),
      .gated_clk   (anchor_clk)
    );

    mtf_clock_gate u_foreign_gate (
      .clk         (clk),
      .enable      (foreign_load || rst),
      .test_enable (scan_en),
      .gated_clk   (foreign_clk)
    );

    mtf_clock_gate u_ap_gate (
      .clk         (clk),
      .enable      (ap_load || rst),
      .test_enable (scan_en),
      .gated_clk   (ap_clk)
    );

    always_ff @(posedge anchor_clk) begin
      anchor_value <= rst ? '0 : request_data;
    end

    always_ff @(posedge foreign_clk) begin
      foreign_value <= rst ? '0 : request_data;
    end

    always_ff @(posedge ap_clk) begin
      ap_value <= rst ? '0 : request_data;
    end

    assign anchor_ipv6[w] = anchor_value;
    assign foreign_ipv6[w] = foreign_value;
    assign ap_ipv6[w] = ap_value;
  end

  // Single words
  logic local_mac_low_clk;
  logic anchor_ipv4_clk;
  logic foreign_ipv4_clk;
  logic ap_ipv4_clk;

  mtf_clock_gate u_local_mac_low_gate (
    .clk         (clk),
    .enable      ((write && address == ADDRESS_LOCAL_MAC_LO) || rst),
    .test_enable (scan_en),
    .gated_clk   (local_mac_low_clk)
  );

  mtf_clock_gate u_anchor_ipv4_gate (
    .clk         (clk),
    .enable      ((write && address == ADDRESS_ANCHOR_IPV4) || rst),
    .test_enable (scan_en),
    .gated_clk   (anchor_ipv4_clk)
  );

  mtf_clock_gate u_foreign_ipv4_gate (
    .clk         (clk),
    .enable      ((write && address == ADDRESS_FOREIGN_IPV4) || rst),
    .test_enable (scan_en),
    .gated_clk   (foreign_ipv4_clk)
  );

  mtf_clock_gate u_ap_ipv4_gate (
    .clk         (clk),
    .enable      ((write && address == ADDRESS_AP_IPV4) || rst),
    .test_enable (scan_en),
    .gated_clk   (ap_ipv4_clk)
  );

  always_ff @(posedge local_mac_low_clk) begin
    local_mac_low <= rst ? '0 : request_data;
  end

  always_ff @(posedge anchor_ipv4_clk) begin
    anchor_ipv4 <= rst ? '0 : request_data;
  end

  always_ff @(posedge foreign_ipv4_clk) begin
    foreign_ipv4 <= rst ? '0 : request_data;
  end

  always_ff @(posedge ap_ipv4_clk) begin
    ap_ipv4 <= rst ? '0 : request_data;
  end

  // Narrow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      local_mac_high <= '0;
      udp_ttl <= UDP_TTL_RESET;
      recirc_threshold <= RECIRC_THRESHOLD_RESET;
      table_command_write <= 1'b0;
      table_command_table <= '0;
      table_command_index <= '0;
    end else if (write) begin
      if (address == ADDRESS_LOCAL_MAC_HI) begin
        local_mac_high <= request_data[15:0];
      end
      if (address == ADDRESS_UDP_TTL) begin
        udp_ttl <= request_data[23:0];
      end
      if (address == ADDRESS_RECIRC_THRESHOLD) begin
        recirc_threshold <= request_data[6:0];
      end
      if (address == ADDRESS_TABLE_CMD) begin
        table_command_write <= request_data[31];
        table_command_table <= request_data[18:16];
        table_command_index <= request_data[15:0];
      end
    end
  end

  // Count events
  assign event_pulse = {fragment_sent, mesh_length_error, acc_length_error, host_frame_sent};

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic event_clk;
    logic [31:0] count;

    mtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[e] || rst),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
      count <= rst ? '0 : count + 32'd1;
    end

    assign event_count[e] = count;
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_TABLE_DATA + 14'd0: read_value = table_data[0];
      ADDRESS_TABLE_DATA + 14'd1: read_value = table_data[1];
      ADDRESS_TABLE_DATA + 14'd2: read_value = table_data[2];
      ADDRESS_TABLE_DATA + 14'd3: read_value = table_data[3];
      ADDRESS_TABLE_DATA + 14'd4: read_value = table_data[4];
      ADDRESS_TABLE_DATA + 14'd5: read_value = table_data[5];
      ADDRESS_TABLE_DATA + 14'd6: read_value = table_data[6];
      ADDRESS_TABLE_DATA + 14'd7: read_value = table_data[7];
      ADDRESS_TABLE_CMD: read_value = {table_command_write, 12'd0, table_command_table, table_command_index};
      ADDRESS_LOCAL_MAC_HI: read_value = {16'd0, local_mac_high};
      ADDRESS_LOCAL_MAC_LO: read_value = local_mac_low;
      ADDRESS_ANCHOR_IPV4: read_value = anchor_ipv4;
      ADDRESS_FOREIGN_IPV4: read_value = foreign_ipv4;
      ADDRESS_AP_IPV4: read_value = ap_ipv4;
      ADDRESS_UDP_TTL: read_value = {8'd0, udp_ttl};
      ADDRESS_RECIRC_THRESHOLD: read_value = {25'd0, recirc_threshold};
      ADDRESS_ANCHOR_IPV6 + 14'd0: read_value = anchor_ipv6[0];
      ADDRESS_ANCHOR_IPV6 + 14'd1: read_value = anchor_ipv6[1];
      ADDRESS_ANCHOR_IPV6 + 14'd2: read_value = anchor_ipv6[2];
      ADDRESS_ANCHOR_IPV6 + 14'd3: read_value = anchor_ipv6[3];
      ADDRESS_FOREIGN_IPV6 + 14'd0: read_value = foreign_ipv6[0];
      ADDRESS_FOREIGN_IPV6 + 14'd1: read_value = foreign_ipv6[1];
      ADDRESS_FOREIGN_IPV6 + 14'd2: read_value = foreign_ipv6[2];
      ADDRESS_FOREIGN_IPV6 + 14'd3: read_value = foreign_ipv6[3];
      ADDRESS_AP_IPV6 + 14'd0: read_value = ap_ipv6[0];
      ADDRESS_AP_IPV6 + 14'd1: read_value = ap_ipv6[1];
      ADDRESS_AP_IPV6 + 14'd2: read_value = ap_ipv6[2];
      ADDRESS_AP_IPV6 + 14'd3: read_value = ap_ipv6[3];
      ADDRESS_EVENTS + 14'd0: read_value = event_count[0];
      ADDRESS_EVENTS + 14'd1: read_value = event_count[1];
      ADDRESS_EVENTS + 14'd2: read_value = event_count[2];
      ADDRESS_EVENTS + 14'd3: read_value = event_count[3];
      default: read_value = '0;
    endcase
  end

  // Answer a request, a table command when it completes
  always_ff @(posedge clk) begin
    if (rst) begin
      response <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      response <= (request && !command_write_hit) || command_done;
      command_valid <= command_write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      response_data <= request_write ? '0 : read_value;
    end
  end

  // Drive the table command and the configuration
  assign command_write = table_command_write;
  assign command_table = table_command_table;
  assign command_index = table_command_index[10:0];

  for (genvar w = 0; w < 8; w++) begin : g_command_data
    assign command_data[32*w +: 32] = table_data[w];
  end

  always_comb begin
    cfg.local_mac = {local_mac_high, local_mac_low};
    cfg.anchor_ipv4 = anchor_ipv4;
    cfg.foreign_ipv4 = foreign_ipv4;
    cfg.ap_ipv4 = ap_ipv4;
    cfg.anchor_ipv6 = {anchor_ipv6[0], anchor_ipv6[1], anchor_ipv6[2], anchor_ipv6[3]};
    cfg.foreign_ipv6 = {foreign_ipv6[0], foreign_ipv6[1], foreign_ipv6[2], foreign_ipv6[3]};
    cfg.ap_ipv6 = {ap_ipv6[0], ap_ipv6[1], ap_ipv6[2], ap_ipv6[3]};
    cfg.udp_port = udp_ttl[15:0];
    cfg.ttl = udp_ttl[23:16];
    cfg.recirc_threshold = recirc_threshold;
  end

endmodule
