// Per-peer counters

module mtf_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // updates at the egresses
  input  logic        tx_update_valid,
  input  logic [7:0]  tx_update_peer,
  input  logic [11:0] tx_update_bytes,
  input  logic        rx_update_valid,
  input  logic [7:0]  rx_update_peer,
  input  logic [11:0] rx_update_bytes,

  // host reads from the table controller
  input  logic        read_start,
  input  logic        read_receive,
  input  logic [7:0]  read_index,
  output logic        read_done,
  output logic [63:0] read_data,

  output logic        cleared
);

  localparam int DIRECTIONS = 2;
  localparam int MACROS = 2;
  localparam int DEPTH = 128;

  // Direction 0 is transmit, 1 receive.
  logic [DIRECTIONS-1:0] update_valid;
  logic [7:0]            update_peer [DIRECTIONS];
  logic [11:0]           update_bytes [DIRECTIONS];

  logic [63:0]           macro_read_data [DIRECTIONS][MACROS];
  logic [MACROS-1:0]     macro_read [DIRECTIONS];
  logic [6:0]            macro_read_address [DIRECTIONS];
  logic [MACROS-1:0]     macro_write [DIRECTIONS];
  logic [6:0]            macro_write_address [DIRECTIONS];
  logic [63:0]           macro_write_data [DIRECTIONS];

  logic [DIRECTIONS-1:0] host_done;
  logic [63:0]           host_value [DIRECTIONS];
  logic [DIRECTIONS-1:0] inject;

  logic                  pending;
  logic                  pending_receive;
  logic [7:0]            pending_index;

  logic                  result_clk;

  logic                  clearing;
  logic [6:0]            clear_address;

  assign update_valid = {rx_update_valid, tx_update_valid};
  assign update_peer[0] = tx_update_peer;
  assign update_peer[1] = rx_update_peer;
  assign update_bytes[0] = tx_update_bytes;
  assign update_bytes[1] = rx_update_bytes;

  // Clear every word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'(DEPTH - 1)) begin
        clearing <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // Hold a host read until its direction has a free slot
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (read_start) begin
      pending <= 1'b1;
    end else if (|inject) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      pending_receive <= read_receive;
      pending_index <= read_index;
    end
  end

  for (genvar d = 0; d < DIRECTIONS; d++) begin : g_direction

    logic        s0_valid;
    logic        s0_host;
    logic [7:0]  s0_peer;
    logic [11:0] s0_bytes;

    logic        s1_valid;
    logic        s1_host;
    logic [7:0]  s1_peer;
    logic [11:0] s1_bytes;

    logic        s2_valid;
    logic        s2_host;
    logic [7:0]  s2_peer;
    logic [11:0] s2_bytes;
    logic [63:0] s2_read;
    logic [2:0]  s2_match;

    logic        s3_write;
    logic [7:0]  s3_peer;
    logic [63:0] s3_value;

    logic        s4_write;
    logic [7:0]  s4_peer;
    logic [63:0] s4_value;

    logic [63:0] s5_value;

    logic [2:0]  match;
    logic [63:0] base;
    logic [63:0] sum;
    logic        s2_update;

    logic        read_clk;
    logic        s3_clk;
    logic        s4_clk;
    logic        s5_clk;

    // Take an update, or a host read in an empty cycle
    assign inject[d] = pending && pending_receive == 1'(d) && !update_valid[d];

    always_ff @(posedge clk) begin
      if (rst) begin
        s0_valid <= 1'b0;
        s0_host <= 1'b0;
      end else begin
        s0_valid <= update_valid[d] || inject[d];
        s0_host <= inject[d];
      end
    end

    always_ff @(posedge clk) begin
      s0_peer <= update_valid[d] ? update_peer[d] : pending_index;
      s0_bytes <= update_bytes[d];
    end

    // Read the entry
    assign macro_read[d] = {s0_valid && s0_peer[7], s0_valid && !s0_peer[7]};
    assign macro_read_address[d] = s0_peer[6:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid <= 1'b0;
        s1_host <= 1'b0;
      end else begin
        s1_valid <= s0_valid;
        s1_host <= s0_host;
      end
    end

    always_ff @(posedge clk) begin
      s1_peer <= s0_peer;
      s1_bytes <= s0_bytes;
    end

    // Find older updates that the read missed
    // The read of an entry misses the three updates ahead of it, which are still in the pipeline
    // or were written in the same cycle. Each is matched here, one stage before it is needed.
    assign match[0] = s2_valid && !s2_host && s2_peer == s1_peer;
    assign match[1] = s3_write && s3_peer == s1_peer;
    assign match[2] = s4_write && s4_peer == s1_peer;

    always_ff @(posedge clk) begin
      if (rst) begin
        s2_valid <= 1'b0;
        s2_host <= 1'b0;
      end else begin
        s2_valid <= s1_valid;
        s2_host <= s1_host;
      end
    end

    always_ff @(posedge clk) begin
      s2_peer <= s1_peer;
      s2_bytes <= s1_bytes;
      s2_match <= match;
    end

    // Register the read word
    mtf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (s1_valid || rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      s2_read <= s1_peer[7] ? macro_read_data[d][1] : macro_read_data[d][0];
    end

    // Add one frame and the bytes to the newest value
    always_comb begin
      if (s2_match[0]) begin
        base = s3_value;
      end else if (s2_match[1]) begin
        base = s4_value;
      end else if (s2_match[2]) begin
        base = s5_value;
      end else begin
        base = s2_read;
      end
    end

    assign sum[63:40] = base[63:40] + 24'd1;
    assign sum[39:0] = base[39:0] + {28'd0, s2_bytes};
    assign s2_update = s2_valid && !s2_host;

    assign host_done[d] = s2_valid && s2_host;
    assign host_value[d] = base;

    // Write back, and keep the last two writes for forwarding
    always_ff @(posedge clk) begin
      if (rst) begin
        s3_write <= 1'b0;
        s4_write <= 1'b0;
      end else begin
        s3_write <= s2_update;
        s4_write <= s3_write;
      end
    end

    always_ff @(posedge clk) begin
      s3_peer <= s2_peer;
      s4_peer <= s3_peer;
    end

    mtf_clock_gate u_s3_gate (
      .clk         (clk),
      .enable      (s2_update || rst),
      .test_enable (scan_en),
      .gated_clk   (s3_clk)
    );

    mtf_clock_gate u_s4_gate (
      .clk         (clk),
      .enable      (s3_write || rst),
      .test_enable (scan_en),
      .gated_clk   (s4_clk)
    );

    mtf_clock_gate u_s5_gate (
      .clk         (clk),
      .enable      (s4_write || rst),
      .test_enable (scan_en),
      .gated_clk   (s5_clk)
    );

    always_ff @(posedge s3_clk) begin
      s3_value <= sum;
    end

    always_ff @(posedge s4_clk) begin
      s4_value <= s3_value;
    end

    always_ff @(posedge s5_clk) begin
      s5_value <= s4_value;
    end

    // Clear both macros together, else write the updated word
    assign macro_write[d] = clearing ? 2'b11 : {s3_write && s3_peer[7], s3_write && !s3_peer[7]};
    assign macro_write_address[d] = clearing ? clear_address : s3_peer[6:0];
    assign macro_write_data[d] = clearing ? 64'd0 : s3_value;

  end

  // Counter storage, peer bit 7 picks the macro
  for (genvar k = 0; k < MACROS; k++) begin : g_tx
    mtf_rf_128x64 u_rf (
      .clk           (clk),
      .write         (macro_write[0][k]),
      .write_address (macro_write_address[0]),
      .write_data    (macro_write_data[0]),
      .read          (macro_read[0][k]),
      .read_address  (macro_read_address[0]),
      .read_data     (macro_read_data[0][k])
    );
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_rx
    mtf_rf_128x64 u_rf (
      .clk           (clk),
      .write         (macro_write[1][k]),
      .write_address (macro_write_address[1]),
      .write_data    (macro_write_data[1]),
      .read          (macro_read[1][k]),
      .read_address  (macro_read_address[1]),
      .read_data     (macro_read_data[1][k])
    );
  end

  // Return host reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= |host_done;
    end
  end

  mtf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|host_done || rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= host_done[1] ? host_value[1] : host_value[0];
  end

endmodule
