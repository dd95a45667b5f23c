// Frame buffers

module mtf_buffers
  import mtf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // access buffer, written by the access parser
  input  logic                        acc_wr_valid,
  input  logic [DATA_BITS-1:0]        acc_wr_data,
  input  logic                        acc_wr_last,
  input  logic [5:0]                  acc_wr_bytes,
  output logic [BUFFER_POINTER_BITS-1:0] acc_wr_pointer,
  output logic [7:0]                  acc_wr_free,

  input  logic                        acc_rd_enable,
  input  logic [BUFFER_ADDR_BITS-1:0] acc_rd_address,
  output logic [DATA_BITS-1:0]        acc_rd_data,
  output logic                        acc_rd_last,
  output logic [5:0]                  acc_rd_bytes,
  output logic [7:0]                  acc_rd_written,
  input  logic [7:0]                  acc_rd_tail,

  // mesh buffer, written by the mesh parser
  input  logic                        mesh_wr_valid,
  input  logic [DATA_BITS-1:0]        mesh_wr_data,
  input  logic                        mesh_wr_last,
  input  logic [5:0]                  mesh_wr_bytes,
  output logic [BUFFER_POINTER_BITS-1:0] mesh_wr_pointer,
  output logic [7:0]                  mesh_wr_free,

  input  logic                        mesh_rd_enable,
  input  logic [BUFFER_ADDR_BITS-1:0] mesh_rd_address,
  output logic [DATA_BITS-1:0]        mesh_rd_data,
  output logic                        mesh_rd_last,
  output logic [5:0]                  mesh_rd_bytes,
  output logic [7:0]                  mesh_rd_written,
  input  logic [7:0]                  mesh_rd_tail,

  // recirculation buffer, written by the mesh-to-access path
  input  logic                        recirc_wr_valid,
  input  logic [DATA_BITS-1:0]        recirc_wr_data,
  input  logic                        recirc_wr_last,
  input  logic [5:0]                  recirc_wr_bytes,
  output logic [BUFFER_POINTER_BITS-1:0] recirc_wr_pointer,
  output logic [7:0]                  recirc_wr_free,

  input  logic                        recirc_rd_enable,
  input  logic [BUFFER_ADDR_BITS-1:0] recirc_rd_address,
  output logic [DATA_BITS-1:0]        recirc_rd_data,
  output logic                        recirc_rd_last,
  output logic [5:0]                  recirc_rd_bytes,
  output logic [7:0]                  recirc_rd_written,
  input  logic [7:0]                  recirc_rd_tail,

  output logic [7:0]                  recirc_occupancy
);

  localparam int BUFFERS = 3;
  localparam int DEPTH = 1 << BUFFER_ADDR_BITS;
  localparam int MACROS = 4;
  localparam int MACRO_BITS = DATA_BITS / MACROS;

  // Buffer 0 is the access buffer, 1 the mesh buffer, 2 the recirculation buffer.
  logic [BUFFERS-1:0]                       write_valid;
  logic [DATA_BITS-1:0]                     write_data [BUFFERS];
  logic [6:0]                               write_side [BUFFERS];
  logic [BUFFERS-1:0]                       read_enable;
  logic [BUFFER_ADDR_BITS-1:0]              read_address [BUFFERS];
  logic [DATA_BITS-1:0]                     read_data [BUFFERS];
  logic [7:0]                               tail [BUFFERS];

  logic [7:0]                               write_pointer [BUFFERS];
  logic [7:0]                               write_pointer_next [BUFFERS];
  logic [7:0]                               occupancy_next [BUFFERS];
  logic [7:0]                               free [BUFFERS];
  logic [7:0]                               occupancy [BUFFERS];
  logic [6:0]                               read_side [BUFFERS];

  // Gather ports
  assign write_valid = {recirc_wr_valid, mesh_wr_valid, acc_wr_valid};
  assign write_data[0] = acc_wr_data;
  assign write_data[1] = mesh_wr_data;
  assign write_data[2] = recirc_wr_data;
  assign write_side[0] = {acc_wr_last, acc_wr_bytes};
  assign write_side[1] = {mesh_wr_last, mesh_wr_bytes};
  assign write_side[2] = {recirc_wr_last, recirc_wr_bytes};
  assign read_enable = {recirc_rd_enable, mesh_rd_enable, acc_rd_enable};
  assign read_address[0] = acc_rd_address;
  assign read_address[1] = mesh_rd_address;
  assign read_address[2] = recirc_rd_address;
  assign tail[0] = acc_rd_tail;
  assign tail[1] = mesh_rd_tail;
  assign tail[2] = recirc_rd_tail;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer

    logic [6:0] side [DEPTH];

    // Advance the write pointer
    assign write_pointer_next[b] = write_pointer[b] + {7'd0, write_valid[b]};
    assign occupancy_next[b] = write_pointer_next[b] - tail[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[b] <= '0;
        free[b] <= 8'(DEPTH);
        occupancy[b] <= '0;
      end else begin
        write_pointer[b] <= write_pointer_next[b];
        free[b] <= 8'(DEPTH) - occupancy_next[b];
        occupancy[b] <= occupancy_next[b];
      end
    end

    // Store last and byte count beside each beat
    for (genvar e = 0; e < DEPTH; e++) begin : g_side
      logic side_load;
      logic side_clk;
      logic [6:0] entry;

      assign side_load = write_valid[b] && write_pointer[b][BUFFER_ADDR_BITS-1:0] == BUFFER_ADDR_BITS'(e);

      mtf_clock_gate u_gate (
        .clk         (clk),
        .enable      (side_load),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      always_ff @(posedge side_clk) begin
        entry <= write_side[b];
      end

      assign side[e] = entry;
    end

    // Read the side store with the macros
    always_ff @(posedge clk) begin
      if (read_enable[b]) begin
        read_side[b] <= side[read_address[b]];
      end
    end

  end

  // Beat storage, 64 bits of the beat in each macro
  for (genvar k = 0; k < MACROS; k++) begin : g_a2m
    mtf_rf_128x64 u_rf (
      .clk           (clk),
      .write         (write_valid[0]),
      .write_address (write_pointer[0][BUFFER_ADDR_BITS-1:0]),
      .write_data    (write_data[0][MACRO_BITS*k +: MACRO_BITS]),
      .read          (read_enable[0]),
      .read_address  (read_address[0]),
      .read_data     (read_data[0][MACRO_BITS*k +: MACRO_BITS])
    );
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_m2a
    mtf_rf_128x64 u_rf (
      .clk           (clk),
      .write         (write_valid[1]),
      .write_address (write_pointer[1][BUFFER_ADDR_BITS-1:0]),
      .write_data    (write_data[1][MACRO_BITS*k +: MACRO_BITS]),
      .read          (read_enable[1]),
      .read_address  (read_address[1]),
      .read_data     (read_data[1][MACRO_BITS*k +: MACRO_BITS])
    );
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_recirc
    mtf_rf_128x64 u_rf (
      .clk           (clk),
      .write         (write_valid[2]),
      .write_address (write_pointer[2][BUFFER_ADDR_BITS-1:0]),
      .write_data    (write_data[2][MACRO_BITS*k +: MACRO_BITS]),
      .read          (read_enable[2]),
      .read_address  (read_address[2]),
      .read_data     (read_data[2][MACRO_BITS*k +: MACRO_BITS])
    );
  end

  // Drive ports
  assign acc_wr_pointer = write_pointer[0];
  assign acc_wr_free = free[0];
  assign acc_rd_data = read_data[0];
  assign {acc_rd_last, acc_rd_bytes} = read_side[0];
  assign acc_rd_written = write_pointer[0];

  assign mesh_wr_pointer = write_pointer[1];
  assign mesh_wr_free = free[1];
  assign mesh_rd_data = read_data[1];
  assign {mesh_rd_last, mesh_rd_bytes} = read_side[1];
  assign mesh_rd_written = write_pointer[1];

  assign recirc_wr_pointer = write_pointer[2];
  assign recirc_wr_free = free[2];
  assign recirc_rd_data = read_data[2];
  assign {recirc_rd_last, recirc_rd_bytes} = read_side[2];
  assign recirc_rd_written = write_pointer[2];
  assign recirc_occupancy = occupancy[2];

endmodule
