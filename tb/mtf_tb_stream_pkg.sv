// Stream source and sink

package mtf_tb_stream_pkg;

  import mtf_tb_pkg::*;

  typedef struct {
    bytes_t      data;
    logic [31:0] tuser;
    int          tag;
    realtime     first_time;
    realtime     last_time;
  } sent_frame_t;

  typedef struct {
    bytes_t      data;
    logic [31:0] tuser;
    bit          bad;
    realtime     first_time;
    realtime     last_time;
  } seen_frame_t;

  class stream_source;
    virtual mtf_stream_if port;
    string name;
    mtf_tb_random random;
    sent_frame_t pending[$];
    sent_frame_t sent[$];
    int gap_percent;
    bit enabled;
    longint beats;
    longint frames;
    longint stalls;
    realtime first_stall_time;
    bit offered;
    bit busy;
    sent_frame_t current;
    int beat_index;

    function new(virtual mtf_stream_if port, string name, int unsigned seed);
      this.port = port;
      this.name = name;
      random = new(seed);
      gap_percent = 0;
      enabled = 1;
      beats = 0;
      frames = 0;
      stalls = 0;
      first_stall_time = 0;
      offered = 0;
      busy = 0;
      beat_index = 0;
      port.tvalid = 0;
      port.tdata = '0;
      port.tkeep = '0;
      port.tlast = 0;
      port.tuser = '0;
    endfunction

    function void send(bytes_t data, logic [31:0] tuser, int tag = 0);
      sent_frame_t frame;
      frame.data = data;
      frame.tuser = tuser;
      frame.tag = tag;
      frame.first_time = 0;
      frame.last_time = 0;
      pending.push_back(frame);
    endfunction

    // frames waiting or on the port
    function int backlog();
      return pending.size() + (busy ? 1 : 0);
    endfunction

    task run();
      forever begin
        @(posedge port.clk);
        step();
      end
    endtask

    function void step();
      logic [255:0] data;
      logic [31:0] keep;
      int count;
      int first;

      // account for the beat taken at this edge
      if (offered && port.tready === 1'b1) begin
        beats++;
        if (beat_index == 0) begin
          current.first_time = $realtime;
        end
        if (32 * (beat_index + 1) >= current.data.size()) begin
          current.last_time = $realtime;
          sent.push_back(current);
          frames++;
          busy = 0;
        end else begin
          beat_index++;
        end
        offered = 0;
      end else if (offered) begin
        if (first_stall_time == 0) begin
          first_stall_time = $realtime;
        end
        stalls++;
      end

      // offer the next beat
      if (!offered) begin
        if (!busy && enabled && pending.size() > 0) begin
          // Copy and delete, to stay clear of queue method faults in Verilator 5.046.
          current = pending[0];
          pending.delete(0);
          busy = 1;
          beat_index = 0;
        end
        if (busy && !random.chance(gap_percent)) begin
          first = 32 * beat_index;
          count = current.data.size() - first;
          if (count > 32) begin
            count = 32;
          end
          data = '0;
          keep = '0;
          for (int i = 0; i < count; i++) begin
            data[8 * i +: 8] = current.data[first + i];
            keep[i] = 1'b1;
          end
          port.tdata <= data;
          port.tkeep <= keep;
          port.tlast <= (first + count >= current.data.size());
          port.tuser <= (beat_index == 0) ? current.tuser : 32'h0;
          port.tvalid <= 1'b1;
          offered = 1;
        end else begin
          port.tvalid <= 1'b0;
          port.tdata <= '0;
          port.tkeep <= '0;
          port.tlast <= 1'b0;
          port.tuser <= '0;
        end
      end
    endfunction
  endclass

  class stream_sink;
    virtual mtf_stream_if port;
    virtual mtf_tb_control_if control;
    string name;
    mtf_tb_random random;
    seen_frame_t frames[$];
    int ready_percent;
    bit blocked;
    bit armed;
    bit reset_active;
    int reset_edges;
    bit expect_abort;
    longint beats;
    longint aborts;
    longint cut_frames;
    bit open;
    bytes_t current;
    logic [31:0] first_tuser;
    realtime first_time;
    bit stalled;
    logic [255:0] stalled_data;
    logic [31:0] stalled_keep;
    logic [31:0] stalled_user;
    logic stalled_last;
    bit ready;

    function new(virtual mtf_stream_if port, virtual mtf_tb_control_if control, string name, int unsigned seed);
      this.port = port;
      this.control = control;
      this.name = name;
      random = new(seed);
      ready_percent = 100;
      blocked = 0;
      armed = 0;
      reset_active = 0;
      reset_edges = 0;
      expect_abort = 0;
      beats = 0;
      aborts = 0;
      cut_frames = 0;
      open = 0;
      first_tuser = 0;
      first_time = 0;
      stalled = 0;
      stalled_data = 0;
      stalled_keep = 0;
      stalled_user = 0;
      stalled_last = 0;
      ready = 1;
      port.tready = 1;
    endfunction

    task run();
      forever begin
        @(posedge port.clk);
        step();
      end
    endtask

    function void fail(string reason);
      bench_fail($sformatf("%s: %s", name, reason));
    endfunction

    function void step();
      bit fire;

      // count core reset edges here, so that the reset is judged at the same edge as the beat
      if (control.rst_n === 1'b0) begin
        reset_edges++;
      end else begin
        reset_edges = 0;
      end

      fire = (port.tvalid === 1'b1) && ready;
      if (armed) begin
        check_beat(fire);
      end

      // choose ready for the next cycle
      ready = !blocked && random.chance(ready_percent);
      port.tready <= ready;
    endfunction

    function void check_beat(bit fire);
      int count;

      // control outputs known
      if ($isunknown(port.tvalid)) begin
        fail("tvalid is unknown");
        return;
      end

      // hold a stalled beat until the reset acts
      if (stalled && !reset_active && reset_edges < RESET_EDGE) begin
        if (!port.tvalid) begin
          fail("tvalid dropped before the beat was taken");
        end else if (port.tdata !== stalled_data || port.tkeep !== stalled_keep ||
                     port.tuser !== stalled_user || port.tlast !== stalled_last) begin
          fail("beat changed while stalled");
        end
      end
      stalled = port.tvalid && !ready;
      stalled_data = port.tdata;
      stalled_keep = port.tkeep;
      stalled_user = port.tuser;
      stalled_last = port.tlast;

      if (!fire) begin
        return;
      end
      beats++;
      if ($isunknown({port.tlast, port.tkeep, port.tuser})) begin
        fail($sformatf("unknown side band: tlast %b tkeep %h tuser %h", port.tlast, port.tkeep, port.tuser));
        return;
      end

      // abort beat
      if (port.tuser[30]) begin
        if (!expect_abort) begin
          fail("abort beat without a core reset");
        end
        if (!port.tlast || !port.tuser[31] || port.tkeep != 0 || port.tdata != 0) begin
          fail($sformatf("abort beat malformed: tlast %b tuser %h tkeep %h", port.tlast, port.tuser, port.tkeep));
        end
        if (open) begin
          cut_frames++;
        end
        open = 0;
        expect_abort = 0;
        aborts++;
        return;
      end
      if (expect_abort) begin
        fail("a beat left before the abort beat");
        expect_abort = 0;
      end

      // frame beats
      if (!open) begin
        open = 1;
        current = {};
        first_tuser = port.tuser;
        first_time = $realtime;
      end else if (port.tuser[30:0] != 0) begin
        fail($sformatf("tuser %h on a later beat", port.tuser));
      end
      if (!port.tlast) begin
        if (port.tkeep != 32'hFFFF_FFFF) begin
          fail($sformatf("tkeep %h on a beat that is not the last", port.tkeep));
        end
        if (port.tuser[31]) begin
          fail("bad mark on a beat that is not the last");
        end
        count = 32;
      end else begin
        count = 0;
        while (count < 32 && port.tkeep[count]) begin
          count++;
        end
        if (count == 0 || (count < 32 && (port.tkeep >> count) != 0)) begin
          fail($sformatf("last beat tkeep %h", port.tkeep));
        end
      end
      for (int i = 0; i < count; i++) begin
        if ($isunknown(port.tdata[8 * i +: 8])) begin
          fail($sformatf("unknown data in byte %0d of a beat", i));
        end
        current.push_back(port.tdata[8 * i +: 8]);
      end
      if (port.tlast) begin
        seen_frame_t frame;
        frame.data = current;
        frame.tuser = {1'b0, first_tuser[30:0]};
        frame.bad = port.tuser[31];
        frame.first_time = first_time;
        frame.last_time = $realtime;
        frames.push_back(frame);
        open = 0;
      end
    endfunction
  endclass

endpackage
