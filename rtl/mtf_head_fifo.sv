// Head FIFO

module mtf_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit EARLY_GATES = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  // arm the checks at the first reset
  // The state before any reset is unknown or random, so the assertions wait for one.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      write_pointer_next;
  logic [DEPTH-1:0]      read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0]      entry_enable;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign write_pointer_next = push ? {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]} : write_pointer;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // open the entry gates
  // With early gates, each enable is a flop that opens the next free entry a cycle ahead, because the
  // writer decides its push late and a gate's clock leads its registers. That entry holds nothing
  // queued, so a cycle without a push only loads it with data that no read sees.
  if (EARLY_GATES) begin : g_early
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_enable <= '1;
      end else begin
        entry_enable <= count_next == COUNT_BITS'(DEPTH) ? '0 : write_pointer_next;
      end
    end
  end else begin : g_direct
    assign entry_enable = (push ? write_pointer : '0) | {DEPTH{rst}};
  end

  // store entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    mtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count_next;
      valid <= count_next != '0;
    end
  end

  // select the oldest entry
  always_comb begin
    data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer[index]) begin
        data = data | entry[index];
      end
    end
  end

  // check the writer's credits
  assert property (@(posedge clk) disable iff (rst || !checks_armed) push |-> (count != COUNT_BITS'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) pop |-> valid);

  // check the early gates
  // A push into a full FIFO, legal beside a pop, would find its entry's gate shut.
  if (EARLY_GATES) begin : g_early_checks
    logic [DEPTH-1:0] queued;

    // mark the entries that hold queued heads
    always_comb begin
      logic [DEPTH-1:0] pointer;
      queued = '0;
      pointer = read_pointer;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (COUNT_BITS'(slot) < count) begin
          queued = queued | pointer;
        end
        pointer = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
      end
    end

    assert property (@(posedge clk) disable iff (rst || !checks_armed) push |-> count != COUNT_BITS'(DEPTH));
    assert property (@(posedge clk) disable iff (rst || !checks_armed) push |-> (write_pointer & ~entry_enable) == '0);
    assert property (@(posedge clk) disable iff (rst || !checks_armed) (queued & entry_enable) == '0);
  end

endmodule
