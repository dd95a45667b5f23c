// Table controller

module mtf_table_ctrl
  import mtf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // table slot of the arbiter
  output logic         table_valid,
  output table_op_t    table_op,
  input  logic         table_ready,

  // read result of lane 0
  input  logic         table_read_valid,
  input  logic [255:0] table_read_data,

  // counter reads and clear
  output logic         counter_read_start,
  output logic         counter_read_receive,
  output logic [7:0]   counter_read_index,
  input  logic         counter_read_done,
  input  logic [63:0]  counter_read_data,
  input  logic         counters_cleared,

  // commands from the registers
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [2:0]   command_table,
  input  logic [10:0]  command_index,
  input  logic [255:0] command_data,
  output logic         command_done,
  output logic         command_load,
  output logic [255:0] command_load_data,

  output logic         core_ready
);

  localparam int ENTRIES_TO_CLEAR = 256;

  // A write is complete once the arbiter has registered the op and the lanes have passed its
  // cycle 2, where the peer and AP macros are written. Six cycles cover that with margin.
  localparam int WRITE_CYCLES = 6;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_SETTLE,
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WRITE,
    STATE_READ,
    STATE_COUNTER
  } state_t;

  state_t      state;
  logic        op_write;
  logic        op_clear;
  logic [2:0]  op_table;
  logic [10:0] op_index;
  logic [2:0]  wait_count;
  logic        taken;
  logic        slot_table;
  logic        counter_table;
  logic [10:0] masked_index;
  logic        read_table_done;
  logic        read_counter_done;
  logic        empty_done;

  assign taken = table_valid && table_ready;
  assign slot_table = command_table == TABLE_CLIENT || command_table == TABLE_PEER || command_table == TABLE_AP;
  assign counter_table = command_table == TABLE_TX_COUNTER || command_table == TABLE_RX_COUNTER;

  // Drop index bits beyond the table
  always_comb begin
    case (command_table)
      TABLE_CLIENT: masked_index = command_index[10:0];
      TABLE_AP: masked_index = {2'd0, command_index[8:0]};
      default: masked_index = {3'd0, command_index[7:0]};
    endcase
  end

  // Clear after reset, then run commands one at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_CLEAR;
      table_valid <= 1'b1;
      op_write <= 1'b1;
      op_clear <= 1'b1;
      op_table <= TABLE_CLIENT;
      op_index <= '0;
      wait_count <= '0;
      core_ready <= 1'b0;
      counter_read_start <= 1'b0;
    end else begin
      counter_read_start <= 1'b0;
      case (state)
        STATE_CLEAR: begin
          if (taken) begin
            op_index <= op_index + 11'd1;
            if (op_index == 11'(ENTRIES_TO_CLEAR - 1)) begin
              table_valid <= 1'b0;
              wait_count <= '0;
              state <= STATE_SETTLE;
            end
          end
        end
        STATE_SETTLE: begin
          if (wait_count != 3'(WRITE_CYCLES)) begin
            wait_count <= wait_count + 3'd1;
          end else if (counters_cleared) begin
            op_clear <= 1'b0;
            core_ready <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (command_valid) begin
            op_write <= command_write;
            op_table <= command_table;
            op_index <= masked_index;
            if (slot_table) begin
              table_valid <= 1'b1;
              state <= STATE_ISSUE;
            end else if (counter_table && !command_write) begin
              counter_read_start <= 1'b1;
              state <= STATE_COUNTER;
            end
          end
        end
        STATE_ISSUE: begin
          if (taken) begin
            table_valid <= 1'b0;
            wait_count <= '0;
            state <= op_write ? STATE_WRITE : STATE_READ;
          end
        end
        STATE_WRITE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(WRITE_CYCLES - 1)) begin
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          if (table_read_valid) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (counter_read_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the slot
  // The entry comes straight from the data registers, which hold still while a command runs.
  always_comb begin
    table_op.write = op_write;
    table_op.clear = op_clear;
    table_op.table_id = op_table;
    table_op.index = op_index;
    if (op_clear) begin
      table_op.data = '0;
    end else if (op_table == TABLE_CLIENT) begin
      table_op.data = {128'd0, command_data[127:0]};
    end else begin
      table_op.data = command_data;
    end
  end

  assign counter_read_receive = op_table == TABLE_RX_COUNTER;
  assign counter_read_index = op_index[7:0];

  // Complete the command
  // Writes to the counter tables or to tables 5 to 7, and reads of tables 5 to 7, do nothing.
  assign read_table_done = state == STATE_READ && table_read_valid;
  assign read_counter_done = state == STATE_COUNTER && counter_read_done;
  assign empty_done = state == STATE_IDLE && command_valid && !slot_table && !(counter_table && !command_write);

  assign command_done = read_table_done || read_counter_done || empty_done || (state == STATE_WRITE && wait_count == 3'(WRITE_CYCLES - 1));
  assign command_load = read_table_done || read_counter_done;

  always_comb begin
    if (state == STATE_COUNTER) begin
      command_load_data = {192'd0, counter_read_data};
    end else if (op_table == TABLE_CLIENT) begin
      command_load_data = {128'd0, table_read_data[127:0]};
    end else begin
      command_load_data = table_read_data;
    end
  end

endmodule
