// Result queue

module mtf_result_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int WRITE_PORTS = 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [WRITE_PORTS-1:0]              write_valid,
  input  logic [WRITE_PORTS-1:0]              write_expected,
  input  logic [WRITE_PORTS-1:0][WIDTH-1:0]   write_data,

  output logic                                read_valid,
  output logic [WIDTH-1:0]                    read_data,
  input  logic                                read_pop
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
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      write_pointer_next;
  logic [DEPTH-1:0]      second_pointer;
  logic [DEPTH-1:0]      read_pointer [SLICES];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_written;
  logic [1:0]            writes;
  logic [WIDTH-1:0]      bank_data [2];
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_enable;
  logic [WIDTH-1:0]      entry [DEPTH];

  // count this cycle's writes
  always_comb begin
    writes = 2'd0;
    for (int port = 0; port < WRITE_PORTS; port++) begin
      writes = writes + 2'(write_valid[port]);
    end
  end

  assign second_pointer = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

  // steer the writes to even and odd entries
  // Two writes in a cycle land in neighbouring entries, one even and one odd, so each parity needs
  // only one input multiplexer. Lane 0 is written first. DEPTH must be even for two ports.
  if (WRITE_PORTS == 1) begin : g_one_port
    assign bank_data[0] = write_data[0];
    assign bank_data[1] = write_data[0];
    assign entry_load = write_valid[0] ? write_pointer : '0;
  end else begin : g_two_ports
    logic first_odd;

    always_comb begin
      first_odd = 1'b0;
      for (int index = 1; index < DEPTH; index += 2) begin
        first_odd = first_odd | write_pointer[index];
      end
    end

    assign bank_data[0] = (write_valid[0] & ~first_odd) ? write_data[0] : write_data[1];
    assign bank_data[1] = (write_valid[0] & first_odd) ? write_data[0] : write_data[1];
    assign entry_load = (write_pointer & {DEPTH{writes != 2'd0}}) | (second_pointer & {DEPTH{writes == 2'd2}});
  end

  // open the entry gates a cycle ahead
  // Each enable is a flop, because the write valids come late from the lanes and a gate's clock leads
  // its registers. A gate opens for a free entry that the next cycle's results could take, whichever
  // direction they go, so an entry that opens without a write holds nothing queued. The arbiter's
  // credits leave a free entry for every write without counting a pop in the same cycle. A pop's
  // credit brings its result six cycles later at the earliest, so the full test leaves the late pop
  // out and counts only what is queued or written now.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_enable <= '1;
    end else begin
      entry_enable <= '0;
      if (write_expected != '0 && count_written != COUNT_BITS'(DEPTH)) begin
        entry_enable <= write_pointer_next;
        if (WRITE_PORTS == 2 && write_expected == '1 && count_written != COUNT_BITS'(DEPTH - 1)) begin
          entry_enable <= write_pointer_next | {write_pointer_next[DEPTH-2:0], write_pointer_next[DEPTH-1]};
        end
      end
    end
  end

  // store entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    mtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[index % 2];
    end

    assign entry[index] = stored;
  end

  // move the pointers
  assign count_written = count + COUNT_BITS'(writes);
  assign count_next = count_written - COUNT_BITS'(read_pop);

  always_comb begin
    case (writes)
      2'd1: write_pointer_next = second_pointer;
      2'd2: write_pointer_next = {second_pointer[DEPTH-2:0], second_pointer[DEPTH-1]};
      default: write_pointer_next = write_pointer;
    endcase
  end

  // A copy of the read pointer selects each 64-bit slice of the head, because a single pointer
  // fanned out across the whole width put the readers' job fields behind a deep buffer tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      for (int slice = 0; slice < SLICES; slice++) begin
        read_pointer[slice] <= DEPTH'(1);
      end
      count <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      if (read_pop) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          read_pointer[slice] <= {read_pointer[slice][DEPTH-2:0], read_pointer[slice][DEPTH-1]};
        end
      end
      count <= count_next;
      read_valid <= count_next != '0;
    end
  end

  // select the oldest entry
  always_comb begin
    read_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (read_pointer[position / SLICE_BITS][index]) begin
          read_data[position] = read_data[position] | entry[index][position];
        end
      end
    end
  end

  // check the arbiter's credits
  assert property (@(posedge clk) disable iff (rst || !checks_armed) 32'(count) + 32'(writes) <= 32'(DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) read_pop |-> read_valid);

  // check the early gates
  logic [DEPTH-1:0] queued;

  // mark the entries that hold queued results
  always_comb begin
    logic [DEPTH-1:0] pointer;
    queued = '0;
    pointer = read_pointer[0];
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (COUNT_BITS'(slot) < count) begin
        queued = queued | pointer;
      end
      pointer = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
    end
  end

  for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_expected
    assert property (@(posedge clk) disable iff (rst || !checks_armed) write_valid[port] |-> $past(write_expected[port]));
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) (entry_load & ~entry_enable) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (queued & entry_enable) == '0);

endmodule
