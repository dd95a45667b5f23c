// Egress port register

module mtf_egress_port
  import mtf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_ready,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [KEEP_BITS-1:0] in_keep,
  input  logic                 in_last,
  input  logic [31:0]          in_user,

  output logic [DATA_BITS-1:0] tdata,
  output logic [KEEP_BITS-1:0] tkeep,
  output logic                 tlast,
  output logic [31:0]          tuser,
  output logic                 tvalid,
  input  logic                 tready
);

  localparam logic [31:0] ABORT_USER = 32'hC000_0000;
  localparam int DATA_GROUPS = DATA_BITS / 32;
  localparam int READ_COPIES = DATA_GROUPS + 2;
  localparam int SEND_COPIES = READ_COPIES + 1;

  logic                   abort_pending;
  logic                   full;
  logic                   held_any;
  logic                   held_two;
  logic                   write_slot;
  logic [READ_COPIES-1:0] read_slot;
  logic [READ_COPIES-1:0] head_slot;
  logic [SEND_COPIES-1:0] last_send;
  logic [DATA_BITS-1:0]   slot_data_n [2];
  logic [KEEP_BITS-1:0]   slot_keep_n [2];
  logic                   slot_last_n [2];
  logic [31:0]            slot_user_n [2];
  logic                   stage_valid;
  logic [DATA_BITS-1:0]   stage_data;
  logic [KEEP_BITS-1:0]   stage_keep;
  logic                   stage_last;
  logic [31:0]            stage_user;
  logic                   accept;

  // The upstream ready comes from flops only, so the pin ready reaches no further than this stage.
  assign in_ready = core_ready && !abort_pending && !full;

  // send one abort beat ahead of the first frame after reset
  always_comb begin
    if (abort_pending) begin
      stage_valid = core_ready && !full;
      stage_data = '0;
      stage_keep = '0;
      stage_last = 1'b1;
      stage_user = ABORT_USER;
    end else begin
      stage_valid = in_valid && in_ready;
      stage_data = in_data;
      stage_keep = in_keep;
      stage_last = in_last;
      stage_user = in_user;
    end
    accept = stage_valid;
  end

  // Two slots hold the beat on the pins and the one behind it. A slot is written on accept alone and
  // the pins read it through a multiplexer, so the pin ready never reaches the 640 slot registers.
  // The ready passes one gate into the send flops, and the read pointer and tvalid take each send
  // from there in the next cycle. Only full takes the ready in its own cycle, because it closes
  // in_ready. The send and the read pointer have one copy for every 32 pins, so that no copy drives
  // more than 33 multiplexers.

  // apply the last send
  assign head_slot = read_slot ^ last_send[READ_COPIES-1:0];
  assign tvalid = held_two || (held_any && !last_send[READ_COPIES]);

  // register the send and the slot count
  // held_any and held_two count the beats held before the last send is taken off.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b1;
      full <= 1'b0;
      held_any <= 1'b0;
      held_two <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= '0;
      last_send <= '0;
    end else begin
      if (accept && abort_pending) begin
        abort_pending <= 1'b0;
      end
      if (accept) begin
        write_slot <= !write_slot;
      end
      read_slot <= head_slot;
      last_send <= {SEND_COPIES{tvalid && tready}};
      held_any <= tvalid || accept;
      held_two <= full || (tvalid && accept);
      full <= !tready && (full || (tvalid && accept));
    end
  end

  // write the accepted beat into the free slot
  // The slots hold each beat inverted. The PDK's scan flop has only an inverted output, so the pin
  // multiplexers then take the beat straight from the flops without an inverter.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_data_n[write_slot] <= ~stage_data;
      slot_keep_n[write_slot] <= ~stage_keep;
      slot_last_n[write_slot] <= ~stage_last;
      slot_user_n[write_slot] <= ~stage_user;
    end
  end

  // drive the pins from the oldest slot
  for (genvar group = 0; group < DATA_GROUPS; group++) begin : g_data
    assign tdata[32*group +: 32] = ~slot_data_n[head_slot[group]][32*group +: 32];
  end
  assign tkeep = ~slot_keep_n[head_slot[DATA_GROUPS]];
  assign tuser = ~slot_user_n[head_slot[DATA_GROUPS+1]];
  assign tlast = ~slot_last_n[head_slot[DATA_GROUPS+1]];

endmodule
