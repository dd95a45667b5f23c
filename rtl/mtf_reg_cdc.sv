// Register port clock crossing

module mtf_reg_cdc (
  // register port, management clock
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // core registers, core clock
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        response,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_4601;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_SEND,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_RESPOND,
    CORE_ACK
  } core_state_t;

  // management side
  logic        pin_req;
  logic        pin_we;
  logic [15:2] pin_addr;
  logic [31:0] pin_wdata;
  port_state_t port_state;
  logic        core_req;
  logic        ack_synced;
  logic        ready_synced;
  logic        local_hit;
  logic        held_load;
  logic        held_clk;
  logic        held_we;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic        local_answer;
  logic        core_answer;
  logic        rdata_clk;

  // core side
  core_state_t core_state;
  logic        request_synced;
  logic        sync_clear;
  logic        core_ack;
  logic        abandoned;
  logic        capture;
  logic        capture_clk;
  logic        response_load;
  logic        response_clk;
  logic [31:0] held_response;

  // Register the port pins
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= reg_req;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    pin_we <= reg_we;
    pin_addr <= reg_addr[15:2];
    pin_wdata <= reg_wdata;
  end

  // Synchronize the core acknowledge and readiness
  // The acknowledge synchronizer is never cleared, so that after a management reset it shows the
  // core's real state before a new request starts.
  mtf_sync #(.STAGES(2)) u_ack_sync (
    .clk      (mgmt_clk),
    .clear    (1'b0),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  mtf_sync #(.STAGES(2)) u_ready_sync (
    .clk      (mgmt_clk),
    .clear    (1'b0),
    .data_in  (core_ready),
    .data_out (ready_synced)
  );

  // Answer ID and STATUS here, send the rest to the core
  assign local_hit = pin_addr[15:3] == 13'd0;
  assign local_answer = port_state == PORT_IDLE && pin_req && local_hit;
  assign held_load = port_state == PORT_IDLE && pin_req && !local_hit && !ack_synced && !mgmt_rst;
  assign core_answer = port_state == PORT_WAIT && ack_synced;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      port_state <= PORT_IDLE;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (local_answer) begin
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end else if (held_load) begin
            port_state <= PORT_SEND;
          end
        end
        PORT_SEND: begin
          core_req <= 1'b1;
          port_state <= PORT_WAIT;
        end
        PORT_WAIT: begin
          if (ack_synced) begin
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!pin_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request for the core
  mtf_clock_gate u_held_gate (
    .clk         (mgmt_clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= pin_we;
    held_addr <= pin_addr;
    held_wdata <= pin_wdata;
  end

  // Load read data
  mtf_clock_gate u_rdata_gate (
    .clk         (mgmt_clk),
    .enable      (local_answer || core_answer || mgmt_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (mgmt_rst) begin
      reg_rdata <= '0;
    end else if (core_answer) begin
      reg_rdata <= held_response;
    end else if (pin_addr[2]) begin
      reg_rdata <= {31'd0, ready_synced};
    end else begin
      reg_rdata <= ID_VALUE;
    end
  end

  // Synchronize the request into the core
  // The synchronizer stays cleared until the post-reset clear has finished, so that a request
  // pending across a core reset runs only on cleared tables.
  assign sync_clear = rst || !core_ready;

  mtf_sync #(.STAGES(2)) u_request_sync (
    .clk      (clk),
    .clear    (sync_clear),
    .data_in  (core_req),
    .data_out (request_synced)
  );

  // Run one request at a time
  // A request dropped before its response is abandoned by a management reset. It gets no
  // acknowledge, because the management side may already hold a new request.
  assign capture = core_state == CORE_IDLE && request_synced && !rst;
  assign response_load = core_state == CORE_BUSY && response && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      request <= 1'b0;
      core_ack <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      request <= capture;
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (request_synced) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          abandoned <= abandoned || !request_synced;
          if (response) begin
            core_state <= CORE_RESPOND;
          end
        end
        CORE_RESPOND: begin
          if (abandoned || !request_synced) begin
            core_state <= CORE_IDLE;
          end else begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_synced) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request
  mtf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write <= held_we;
    request_address <= held_addr;
    request_data <= held_wdata;
  end

  // Hold the response for the management side
  mtf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    held_response <= response_data;
  end

endmodule
