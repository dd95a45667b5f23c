// Head FIFO

module mtf_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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
  logic [DEPTH-1:0]      read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entry [DEPTH];

  // store entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    mtf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_pointer[index]) | rst),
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
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      valid <= (count + COUNT_BITS'(push) - COUNT_BITS'(pop)) != '0;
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

endmodule
