// Ingress port and header window

module mtf_ingress
  import mtf_pkg::*;
#(
  parameter int HEAD_CREDITS = 4,
  parameter int BUFFER_MARGIN = 6,
  parameter int WINDOW_BYTES = 120
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        scan_en,
  input  logic                        core_ready,

  input  logic [DATA_BITS-1:0]        in_tdata,
  input  logic [KEEP_BITS-1:0]        in_tkeep,
  input  logic                        in_tlast,
  input  logic                        in_tvalid,
  output logic                        in_tready,

  output logic                        wr_valid,
  output logic [DATA_BITS-1:0]        wr_data,
  output logic                        wr_last,
  output logic [5:0]                  wr_bytes,
  input  logic [BUFFER_POINTER_BITS-1:0] wr_pointer,
  input  logic [7:0]                  wr_free,

  input  logic                        head_taken,

  output logic                        beat_first,
  output logic [DATA_BITS-1:0]        beat_data,
  output logic                        window_valid,
  output logic [WINDOW_BYTES*8-1:0]   window,
  output logic [3:0]                  window_present,
  output logic [BUFFER_POINTER_BITS-1:0] window_start
);

  localparam int CREDIT_BITS = $clog2(HEAD_CREDITS + 1);
  localparam int LAST_WINDOW_BITS = WINDOW_BYTES * 8 - 3 * DATA_BITS;

  logic [DATA_BITS-1:0] in_data;
  logic [KEEP_BITS-1:0] in_keep;
  logic                 in_last;
  logic                 in_valid;

  logic                 discarding;
  logic                 expect_first;
  logic [2:0]           beat_count;
  logic [2:0]           position;
  logic                 accept;
  logic                 complete;
  logic [5:0]           last_bytes;

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   ready_next;

  logic [3:0]           beat_load;
  logic [3:0]           beat_clk;
  logic [DATA_BITS-1:0] window_beat [3];
  logic [LAST_WINDOW_BITS-1:0] window_tail;

  // register the pins
  always_ff @(posedge clk) begin
    in_data <= in_tdata;
    in_keep <= in_tkeep;
    in_last <= in_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_tvalid & in_tready;
    end
  end

  // track frames
  // After reset the neighbour may be in mid-frame, so beats up to and including the first
  // last beat are dropped.
  assign accept = in_valid & ~discarding;
  assign beat_first = accept & expect_first;
  assign position = expect_first ? 3'd0 : beat_count;
  assign complete = accept & ~position[2] & ((position[1:0] == 2'd3) | in_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b1;
      expect_first <= 1'b1;
      beat_count <= 3'd0;
    end else if (in_valid) begin
      if (in_last) begin
        discarding <= 1'b0;
      end
      expect_first <= in_last;
      beat_count <= position[2] ? position : position + 3'd1;
    end
  end

  // count bytes of the last beat
  always_comb begin
    last_bytes = 6'd0;
    for (int i = 0; i < KEEP_BITS; i++) begin
      if (in_keep[i]) begin
        last_bytes = 6'(i + 1);
      end
    end
  end

  // write the buffer
  assign wr_valid = accept;
  assign wr_data = in_data;
  assign wr_last = in_last;
  assign wr_bytes = in_last ? last_bytes : 6'd32;

  // clear bytes past the end of the frame
  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      beat_data[8*i +: 8] = (in_keep[i] | ~in_last) ? in_data[8*i +: 8] : 8'h00;
    end
  end

  // capture the first four beats
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    assign beat_load[beat] = accept & (position == 3'(beat));

    mtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load[beat] | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[beat])
    );
  end

  for (genvar beat = 0; beat < 3; beat++) begin : g_window
    logic [DATA_BITS-1:0] stored;

    always_ff @(posedge beat_clk[beat]) begin
      stored <= beat_data;
    end

    assign window_beat[beat] = stored;
  end

  always_ff @(posedge beat_clk[3]) begin
    window_tail <= beat_data[LAST_WINDOW_BITS-1:0];
  end

  assign window = {window_tail, window_beat[2], window_beat[1], window_beat[0]};

  // hold the frame facts
  // The window and these facts are offered in the cycle after the frame's fourth or last beat.
  // The next frame's first beat overwrites them at the end of that cycle at the earliest, so the
  // parser must take what it needs in that cycle.
  always_ff @(posedge clk) begin
    if (beat_first) begin
      window_start <= wr_pointer;
    end
    if (complete) begin
      window_present <= {position[1:0] == 2'd3, position[1:0] >= 2'd2, position[1:0] != 2'd0, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= complete;
    end
  end

  // count head credits and buffer space
  // Every accepted frame start takes a credit and every head taken from the FIFO returns one.
  // Ready is registered, so two more beats can arrive after it is decided, and each can start a
  // frame. Two credits are therefore held back. The buffer's free count lags its writes by up to
  // two cycles, so BUFFER_MARGIN covers those four beats with two to spare.
  assign credits_next = credits - CREDIT_BITS'(beat_first) + CREDIT_BITS'(head_taken);
  assign ready_next = ~rst_early & core_ready & (credits_next >= CREDIT_BITS'(2)) & (wr_free >= 8'(BUFFER_MARGIN));

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(HEAD_CREDITS);
      in_tready <= 1'b0;
    end else begin
      credits <= credits_next;
      in_tready <= ready_next;
    end
  end

endmodule
