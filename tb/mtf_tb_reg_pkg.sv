// Register port master

package mtf_tb_reg_pkg;

  import mtf_tb_pkg::*;

  class reg_master;
    virtual mtf_reg_if port;
    bit abandon;
    int timeout_cycles;
    realtime request_time;
    realtime ack_time;
    realtime idle_time;
    longint accesses;

    function new(virtual mtf_reg_if port);
      this.port = port;
      abandon = 0;
      timeout_cycles = 3000;
      request_time = 0;
      ack_time = 0;
      idle_time = -1;
      accesses = 0;
      port.reg_req = 0;
      port.reg_we = 0;
      port.reg_addr = 0;
      port.reg_wdata = 0;
    endfunction

    // one four-phase transfer; done is 0 when a management reset cut it
    task access(input bit write, input logic [15:0] address, input logic [31:0] data,
                output logic [31:0] read_data, output bit done);
      int waited;
      done = 0;
      read_data = 0;

      // start at an edge at which reg_ack was seen low
      if ($realtime != idle_time) begin
        waited = 0;
        do begin
          @(posedge port.clk);
          if (++waited > timeout_cycles) begin
            bench_fail("register port: reg_ack stays high");
            return;
          end
        end while (port.reg_ack !== 1'b0);
      end
      if (abandon) begin
        return;
      end

      // request
      port.reg_req <= 1'b1;
      port.reg_we <= write;
      port.reg_addr <= address;
      port.reg_wdata <= write ? data : 32'h0;
      request_time = $realtime;

      // acknowledge
      waited = 0;
      forever begin
        @(posedge port.clk);
        if (abandon) begin
          port.reg_req <= 1'b0;
          return;
        end
        if (port.reg_ack === 1'b1) begin
          break;
        end
        if (++waited > timeout_cycles) begin
          bench_fail($sformatf("register port: no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
          port.reg_req <= 1'b0;
          return;
        end
      end
      ack_time = $realtime;
      read_data = port.reg_rdata;
      if (!write && $isunknown(read_data)) begin
        bench_fail($sformatf("register port: read of 0x%04h gives %h", address, read_data));
      end
      port.reg_req <= 1'b0;

      // acknowledge released
      waited = 0;
      forever begin
        @(posedge port.clk);
        if (abandon) begin
          return;
        end
        if (port.reg_ack === 1'b0) begin
          break;
        end
        if (++waited > timeout_cycles) begin
          bench_fail("register port: reg_ack stays high after the request fell");
          return;
        end
      end
      idle_time = $realtime;
      accesses++;
      done = 1;
    endtask
  endclass

endpackage
