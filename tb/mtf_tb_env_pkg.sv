// Testbench environment

package mtf_tb_env_pkg;

  import mtf_tb_pkg::*;
  import mtf_tb_stream_pkg::*;
  import mtf_tb_reg_pkg::*;
  import mtf_tb_scoreboard_pkg::*;
  import mtf_model_pkg::mtf_model;
  import mtf_model_pkg::expected_frame_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } reg_write_t;

  // local addresses
  localparam logic [47:0] LOCAL_MAC = 48'h02_00_5E_00_00_01;
  localparam logic [31:0] ANCHOR_V4 = 32'h0A00_0001;
  localparam logic [31:0] FOREIGN_V4 = 32'h0A00_0002;
  localparam logic [31:0] AP_V4 = 32'h0A00_0101;
  localparam logic [127:0] ANCHOR_V6 = 128'hFD00_0000_0000_0000_0000_0000_0000_0001;
  localparam logic [127:0] FOREIGN_V6 = 128'hFD00_0000_0000_0000_0000_0000_0000_0002;
  localparam logic [127:0] AP_V6 = 128'hFD00_0001_0000_0000_0000_0000_0000_0001;

  // clients of the tests
  typedef struct {
    logic [11:0] vlan;
    logic [47:0] mac;
    int          kind;
    int          peer;
    int          ap;
    int          receive_peer;
    int          way;
  } client_t;

  class mtf_tb_env;
    virtual mtf_stream_if acc_in;
    virtual mtf_stream_if acc_out;
    virtual mtf_stream_if mesh_in;
    virtual mtf_stream_if mesh_out;
    virtual mtf_reg_if reg_port;
    virtual mtf_tb_control_if control;
    real period_ns = 0.68;
    real mgmt_half_high_ns = 2.0;
    real mgmt_half_low_ns = 2.001;
    string test_name = "workload";
    int unsigned seed = 1;
    longint watchdog_cycles = 400000;
    bit verbose = 0;
    bit mgmt_armed = 0;

    function new(virtual mtf_stream_if acc_in, virtual mtf_stream_if acc_out, virtual mtf_stream_if mesh_in,
                 virtual mtf_stream_if mesh_out, virtual mtf_reg_if reg_port, virtual mtf_tb_control_if control);
      this.acc_in = acc_in;
      this.acc_out = acc_out;
      this.mesh_in = mesh_in;
      this.mesh_out = mesh_out;
      this.reg_port = reg_port;
      this.control = control;
    endfunction

    // bench state
    mtf_model model;
    mtf_model alt_model;
    scoreboard board;
    stream_source acc_source;
    stream_source mesh_source;
    stream_sink acc_sink;
    stream_sink mesh_sink;
    reg_master regs;
    mtf_tb_random random;


    reg_write_t register_log[$];
    logic [31:0] shadow_data[8];
    bit shadow_known[8];

    realtime window_ack_time;
    bit window_acked;
    bit window_ordered;
    logic [15:0] window_address;
    logic [31:0] window_data;

    int ingress_sequence[2];
    realtime fed_first_time[2];
    bit discard[2];
    longint discarded_frames;
    longint lost_frames;
    bit loopback;
    bit inspect_frames;
    bit capture_acc;
    seen_frame_t captured_acc[$];
    seen_frame_t captured_mesh[$];
    bit capture_mesh;
    bit hold_egress;
    longint seen_frames[2];
    bit record_predictions;
    prediction_list_t predictions;
    longint moved_sent;
    longint inspected;

    longint cycle;
    int core_low_edges;
    int core_high_edges;
    bit core_in_reset;
    bit core_armed;
    bit core_ready_seen;
    realtime core_release_time;
    realtime core_fall_time;
    realtime core_first_low_edge;
    realtime core_first_high_edge;
    int mgmt_low_edges;
    bit reg_prev_ack;

    logic [15:0] udp_port = 16'd5247;
    logic [7:0] ttl = 8'd64;


    endpoint_t peers[int];
    endpoint_t aps[int];
    client_t clients[string];

    // watchdog
    task watchdog();
      cycle = 0;
      forever begin
        @(posedge control.clk);
        cycle++;
        if (cycle > watchdog_cycles) begin
          bench_fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
          $finish;
        end
      end
    endtask

    //--------------------------------------------------------------------------------------------
    // model feed and egress checks

    // predictions waiting in a model queue; constant indices only, as the scoreboard explains
    function int waiting(mtf_model source_model, int port, int origin);
      case ({port[0], 2'(origin)})
        3'b000: return source_model.acc_out_queue[0].size();
        3'b001: return source_model.acc_out_queue[1].size();
        3'b010: return source_model.acc_out_queue[2].size();
        3'b100: return source_model.mesh_out_queue[0].size();
        3'b101: return source_model.mesh_out_queue[1].size();
        default: return source_model.mesh_out_queue[2].size();
      endcase
    endfunction

    function prediction_list_t take(mtf_model source_model);
      prediction_list_t list;
      for (int port = 0; port < 2; port++) begin
        for (int o = 0; o < 3; o++) begin
          while (waiting(source_model, port, o) > 0) begin
            prediction_t prediction;
            prediction.port = port;
            prediction.frame = port == PORT_ACC ? source_model.pop_acc_out(o) : source_model.pop_mesh_out(o);
            prediction.frame.origin = o;
            list.push_back(prediction);
          end
        end
      end
      return list;
    endfunction

    function void feed(int ingress, sent_frame_t frame);
      prediction_list_t old_outputs;
      prediction_list_t new_outputs;
      bit has_new;
      int order;

      // A frame whose last beat was taken while rst_n was low is lost, and the first frame after
      // the reset is discarded by its ingress.
      if (core_first_low_edge > 0 && frame.last_time >= core_first_low_edge) begin
        if (frame.last_time < core_first_high_edge) begin
          lost_frames++;
          return;
        end
        if (discard[ingress]) begin
          discard[ingress] = 0;
          discarded_frames++;
          return;
        end
      end
      if (frame.tag == 1) begin
        moved_sent++;
      end
      order = ingress_sequence[ingress]++;
      fed_first_time[ingress] = frame.first_time;
      if (ingress == 0) begin
        model.access_frame(frame.data, frame.tuser);
      end else begin
        model.mesh_frame(frame.data);
      end
      old_outputs = take(model);
      if (record_predictions) begin
        foreach (old_outputs[i]) begin
          predictions.push_back(old_outputs[i]);
        end
      end
      has_new = 0;
      if (alt_model != null) begin
        if (ingress == 0) begin
          alt_model.access_frame(frame.data, frame.tuser);
        end else begin
          alt_model.mesh_frame(frame.data);
        end
        new_outputs = take(alt_model);
        has_new = 1;
        if (window_acked && frame.first_time >= window_ack_time) begin
          old_outputs = new_outputs;
          has_new = 0;
        end
      end
      if (verbose) begin
        $display("BENCH feed %s frame %0d of %0d bytes, tuser %h: %0d outputs", ingress == 0 ? "acc_in" : "mesh_in",
                 order, frame.data.size(), frame.tuser, old_outputs.size());
        foreach (old_outputs[i]) begin
          $display("  to %s origin %0d, %0d bytes, tuser %h, bad %0d", scoreboard::port_name(old_outputs[i].port),
                   old_outputs[i].frame.origin, old_outputs[i].frame.data.size(), old_outputs[i].frame.tuser,
                   old_outputs[i].frame.bad);
        end
      end
      board.expect_outcome(old_outputs, new_outputs, has_new, ingress, order, window_ordered);
    endfunction

    function void observe(int port, seen_frame_t frame);
      int origin;
      seen_frames[port]++;
      if (verbose) begin
        $display("BENCH seen on %s: %0d bytes, tuser %h, bad %0d; %0d expected there", scoreboard::port_name(port),
                 frame.data.size(), frame.tuser, frame.bad, board.outstanding_on(port));
      end
      if (!board.match(port, frame, origin)) begin
        return;
      end
      if (inspect_frames) begin
        inspect(port, frame);
      end
      if (port == PORT_ACC && capture_acc) begin
        captured_acc.push_back(frame);
      end
      if (port == PORT_MESH && capture_mesh) begin
        captured_mesh.push_back(frame);
      end
      if (port == PORT_MESH && loopback) begin
        mesh_source.send(frame.data, 32'h0);
      end
    endfunction

    task feed_loop();
      forever begin
        @(posedge control.clk);
        while (acc_source.sent.size() > 0) begin
          feed(0, acc_source.sent[0]);
          acc_source.sent.delete(0);
        end
        while (mesh_source.sent.size() > 0) begin
          feed(1, mesh_source.sent[0]);
          mesh_source.sent.delete(0);
        end

        // A frame longer than its stated length can leave before its own last beat is taken, so
        // with hold_egress set the frames seen wait until no ingress frame is in progress.
        if (hold_egress && (acc_source.busy || mesh_source.busy)) begin
          continue;
        end
        while (acc_sink.frames.size() > 0) begin
          observe(PORT_ACC, acc_sink.frames[0]);
          acc_sink.frames.delete(0);
        end
        while (mesh_sink.frames.size() > 0) begin
          observe(PORT_MESH, mesh_sink.frames[0]);
          mesh_sink.frames.delete(0);
        end
      end
    endtask

    //--------------------------------------------------------------------------------------------
    // core reset monitor

    // Edges are counted from the first at which rst_n is seen low. The reset acts from edge
    // RESET_EDGE and the ingress tready falls one edge before it. The ports are judged from those
    // edges until the 256th edge after rst_n rises, and the bench drops its predictions two edges
    // after the reset acts, once the frames that left before it have been matched.
    task core_monitor();
      forever begin
        @(posedge control.clk);
        if (!control.rst_n) begin
          core_low_edges++;
          core_high_edges = 0;
          if (core_low_edges == 1) begin
            core_in_reset = 1;
            core_ready_seen = 0;
            core_first_low_edge = $realtime;
            core_first_high_edge = 1.0e12;
            discard[0] = 1;
            discard[1] = 1;
          end
          if (core_low_edges == RESET_EDGE) begin
            acc_sink.reset_active = 1;
            mesh_sink.reset_active = 1;
            if (core_armed) begin
              acc_sink.expect_abort = 1;
              mesh_sink.expect_abort = 1;
            end
          end
          if (core_low_edges == RESET_EDGE + 2) begin
            board.flush();
            model.core_reset();
            alt_model = null;
            register_log.delete();
            for (int w = 0; w < 8; w++) begin
              shadow_data[w] = 0;
              shadow_known[w] = 1;
            end
          end
        end else begin
          if (core_in_reset) begin
            core_high_edges++;
            if (core_high_edges == 1) begin
              core_first_high_edge = $realtime;
            end
            if (core_high_edges == 1 && core_low_edges < RESET_EDGE + 2) begin
              bench_fail("bench: core reset shorter than the flush point");
            end

            // The power-up reset starts from an unknown state, so its ports are judged from its release.
            if (core_high_edges == 1 && !core_armed) begin
              core_armed = 1;
              acc_sink.armed = 1;
              mesh_sink.armed = 1;
              acc_sink.expect_abort = 1;
              mesh_sink.expect_abort = 1;
            end
            core_low_edges = 0;
          end
          if (core_in_reset && core_high_edges > 256) begin
            acc_sink.reset_active = 0;
            mesh_sink.reset_active = 0;
          end
          if (core_in_reset && core_high_edges == 312) begin
            if (!acc_sink.blocked && acc_sink.expect_abort) begin
              bench_fail("acc_out: no abort beat within 310 cycles after rst_n rose");
            end
            if (!mesh_sink.blocked && mesh_sink.expect_abort) begin
              bench_fail("mesh_out: no abort beat within 310 cycles after rst_n rose");
            end
            core_in_reset = 0;
          end
        end

        // ports idle in reset and in the clear
        begin
          bit clearing;
          bit ingress_quiet;
          bit egress_quiet;
          string when;
          clearing = control.rst_n && core_in_reset && core_high_edges <= 256;
          ingress_quiet = core_armed && ((!control.rst_n && core_low_edges >= RESET_EDGE - 1) || clearing);
          egress_quiet = core_armed && ((!control.rst_n && core_low_edges >= RESET_EDGE) || clearing);
          if (control.rst_n) begin
            when = $sformatf("edge %0d after rst_n rose", core_high_edges);
          end else begin
            when = $sformatf("edge %0d after rst_n fell", core_low_edges);
          end
          if (ingress_quiet && (acc_in.tready !== 1'b0 || mesh_in.tready !== 1'b0)) begin
            bench_fail($sformatf("ingress tready %b %b at %s", acc_in.tready, mesh_in.tready, when));
          end
          if (egress_quiet && (acc_out.tvalid !== 1'b0 || mesh_out.tvalid !== 1'b0)) begin
            bench_fail($sformatf("egress tvalid %b %b at %s", acc_out.tvalid, mesh_out.tvalid, when));
          end
        end
        if (core_armed && !core_in_reset && $isunknown({acc_in.tready, mesh_in.tready})) begin
          bench_fail("ingress tready unknown after reset");
        end
        if (control.rst_n && core_in_reset && (acc_in.tready === 1'b1 || mesh_in.tready === 1'b1)) begin
          core_ready_seen = 1;
        end
      end
    endtask

    // management reset and register handshake monitor
    task mgmt_monitor();
      forever begin
        @(posedge control.mgmt_clk);
        if (!control.mgmt_rst_n) begin
          mgmt_low_edges++;
          if (mgmt_armed && mgmt_low_edges >= RESET_EDGE && reg_port.reg_ack !== 1'b0) begin
            bench_fail($sformatf("reg_ack is %b at edge %0d after mgmt_rst_n fell", reg_port.reg_ack,
                                 mgmt_low_edges));
          end
        end else begin
          mgmt_low_edges = 0;
          mgmt_armed = 1;
          if ($isunknown(reg_port.reg_ack)) begin
            bench_fail("reg_ack unknown after reset");
          end else if (reg_port.reg_ack && !reg_prev_ack && !reg_port.reg_req) begin
            bench_fail("reg_ack rose without a request");
          end
        end
        reg_prev_ack = reg_port.reg_ack === 1'b1;
      end
    endtask

    //--------------------------------------------------------------------------------------------
    // clocks, resets and register access

    task cycles(int count);
      repeat (count) @(posedge control.clk);
    endtask

    task mgmt_cycles(int count);
      repeat (count) @(posedge control.mgmt_clk);
    endtask

    // assert rst_n between edges for a number of core cycles
    task core_reset(int length, real phase = 0.37);
      @(posedge control.clk);
      #(period_ns * phase);
      control.rst_n = 0;
      core_fall_time = $realtime;
      repeat (length) @(posedge control.clk);
      #(period_ns * 0.41);
      control.rst_n = 1;
      core_release_time = $realtime;
    endtask

    // assert mgmt_rst_n between edges; the host drops its request with it
    task mgmt_reset(int length, real phase = 0.45);
      @(posedge control.mgmt_clk);
      #(4.0 * phase);
      control.mgmt_rst_n = 0;
      regs.abandon = 1;
      reg_port.reg_req = 0;
      repeat (length) @(posedge control.mgmt_clk);
      #(4.0 * 0.3);
      control.mgmt_rst_n = 1;
      regs.abandon = 0;
    endtask

    // wait for the clear, then let each ingress drop its first frame
    task core_restart();
      while (!control.rst_n || (core_in_reset && core_high_edges < 257)) begin
        @(posedge control.clk);
      end
      if (discard[0] && acc_source.backlog() == 0) begin
        acc_source.send(client_frame(random, 48'h02_DE_AD_00_00_01, 48'h02_DE_AD_00_00_02, 64), access_tuser(64, 12'd4));
      end
      if (discard[1] && mesh_source.backlog() == 0) begin
        mesh_source.send(arp(48'h02_DE_AD_00_00_03, 32'h0A09_0909, 32'h0A00_0001), 32'h0);
      end
      while (discard[0] || discard[1]) begin
        @(posedge control.clk);
        if (core_high_edges > 400 && core_in_reset) begin
          bench_fail("an ingress takes no beat 400 cycles after rst_n rose");
          break;
        end
      end
    endtask

    function void model_write(logic [15:0] address, logic [31:0] data);
      reg_write_t entry;
      model.reg_write(address, data);
      entry.address = address;
      entry.data = data;
      register_log.push_back(entry);
    endfunction

    task reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit done;
      regs.access(1, address, data, ignored, done);
      if (!done) begin
        bench_fail($sformatf("bench: write of 0x%04h cut", address));
      end
      model_write(address, data);
      if (address >= REG_TABLE_DATA0 && address < REG_TABLE_CMD) begin
        shadow_data[(address - REG_TABLE_DATA0) / 4] = data;
        shadow_known[(address - REG_TABLE_DATA0) / 4] = 1;
      end
      if (address == REG_TABLE_CMD && !data[31]) begin
        for (int w = 0; w < 8; w++) begin
          shadow_known[w] = 0;
        end
      end
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      bit done;
      regs.access(0, address, 0, data, done);
      if (!done) begin
        bench_fail($sformatf("bench: read of 0x%04h cut", address));
      end
    endtask

    // read a register and compare it with the model
    task reg_check(logic [15:0] address, string what = "");
      logic [31:0] data;
      logic [31:0] expected;
      reg_read(address, data);
      expected = model.reg_read(address);
      if (data !== expected) begin
        bench_fail($sformatf("register 0x%04h %s reads %h, model %h", address, what, data, expected));
      end
    endtask

    task write_entry(int table_number, int index, logic [255:0] entry);
      int words;
      words = table_number == TABLE_CLIENT ? 4 : 8;
      for (int w = 0; w < words; w++) begin
        if (!shadow_known[w] || shadow_data[w] != entry[32 * w +: 32]) begin
          reg_write(REG_TABLE_DATA0 + 16'(4 * w), entry[32 * w +: 32]);
        end
      end
      reg_write(REG_TABLE_CMD, table_command(1, table_number, index));
    endtask

    // read an entry back and compare every word with the model
    task check_entry(int table_number, int index);
      reg_write(REG_TABLE_CMD, table_command(0, table_number, index));
      for (int w = 0; w < 8; w++) begin
        reg_check(REG_TABLE_DATA0 + 16'(4 * w), $sformatf("(table %0d entry %0d word %0d)", table_number, index, w));
      end
    endtask

    function logic [31:0] table_command(bit write, int table_number, int index);
      return {write, 12'h000, 3'(table_number), 16'(index)};
    endfunction

    //--------------------------------------------------------------------------------------------
    // configuration

    task configure(bit with_ipv6 = 0);
      reg_write(REG_LOCAL_MAC_HI, {16'h0, LOCAL_MAC[47:32]});
      reg_write(REG_LOCAL_MAC_LO, LOCAL_MAC[31:0]);
      reg_write(REG_ANCHOR_IPV4, ANCHOR_V4);
      reg_write(REG_FOREIGN_IPV4, FOREIGN_V4);
      reg_write(REG_AP_IPV4, AP_V4);
      if (with_ipv6) begin
        for (int w = 0; w < 4; w++) begin
          reg_write(REG_ANCHOR_IPV6 + 16'(4 * w), ANCHOR_V6[127 - 32 * w -: 32]);
          reg_write(REG_FOREIGN_IPV6 + 16'(4 * w), FOREIGN_V6[127 - 32 * w -: 32]);
          reg_write(REG_AP_IPV6 + 16'(4 * w), AP_V6[127 - 32 * w -: 32]);
        end
      end
      if (udp_port != 16'd5247 || ttl != 8'd64) begin
        reg_write(REG_UDP_TTL, {8'h00, ttl, udp_port});
      end
    endtask

    function endpoint_t endpoint(logic [127:0] address, bit ipv6, bit capwap, bit remote_anchor,
                                           int mtu, logic [11:0] vlan, logic [5:0] dscp, logic [47:0] mac);
      endpoint_t point;
      point.address = address;
      point.mac = mac;
      point.vlan = vlan;
      point.dscp = dscp;
      point.ipv6 = ipv6;
      point.capwap = capwap;
      point.remote_anchor = remote_anchor;
      point.valid = 1;
      point.port = 16'd5247;
      point.mtu = mtu;
      point.rid = 0;
      point.wbid = 0;
      return point;
    endfunction

    // peers and access points used across the runs
    function void define_network();
      peers[1] = endpoint(128'h0A01_0001, 0, 1, 1, 1500, 12'd101, 6'd46, 48'h02_00_00_00_01_01);
      peers[2] = endpoint(128'h0A02_0001, 0, 0, 0, 1500, 12'd102, 6'd0, 48'h02_00_00_00_02_02);
      peers[3] = endpoint(128'hFD02_0000_0000_0000_0000_0000_0000_0003, 1, 1, 1, 1400, 12'd103, 6'd10,
                          48'h02_00_00_00_03_03);
      peers[4] = endpoint(128'hFD02_0000_0000_0000_0000_0000_0000_0004, 1, 0, 0, 1500, 12'd104, 6'd26,
                          48'h02_00_00_00_04_04);
      peers[5] = endpoint(128'h0A05_0001, 0, 1, 1, 1500, 12'd105, 6'd8, 48'h02_00_00_00_05_05);
      peers[6] = endpoint(128'h0A05_0002, 0, 1, 0, 1500, 12'd105, 6'd8, 48'h02_00_00_00_05_05);
      peers[7] = endpoint(128'(ANCHOR_V4), 0, 1, 1, 576, 12'd107, 6'd12, 48'h02_00_00_00_07_07);
      peers[8] = endpoint(ANCHOR_V6, 1, 0, 1, 700, 12'd108, 6'd14, 48'h02_00_00_00_08_08);
      peers[9] = endpoint(128'h0A09_0001, 0, 1, 1, 81, 12'd109, 6'd0, 48'h02_00_00_00_09_09);
      peers[200] = endpoint(128'h0AC8_0001, 0, 1, 1, 1500, 12'd200, 6'd0, 48'h02_00_00_00_C8_C8);
      peers[200].valid = 0;
      peers[131] = endpoint(128'h0A83_0001, 0, 0, 1, 1500, 12'd131, 6'd4, 48'h02_00_00_00_83_83);
      aps[3] = endpoint(128'h0A03_0003, 0, 1, 0, 0, 12'd30, 6'd34, 48'h02_00_00_AA_00_03);
      aps[3].rid = 5'd1;
      aps[3].wbid = 5'd1;
      aps[3].port = 16'd5250;
      aps[300] = endpoint(128'hFD03_0000_0000_0000_0000_0000_0000_0300, 1, 1, 0, 0, 12'd31, 6'd18,
                          48'h02_00_00_AA_01_2C);
      aps[300].rid = 5'd3;
      aps[300].wbid = 5'd2;
      aps[5] = endpoint(128'h0A03_0005, 0, 1, 0, 0, 12'd30, 6'd0, 48'h02_00_00_AA_00_05);
      aps[5].valid = 0;
    endfunction

    function void define_client(string name, logic [11:0] vlan, logic [47:0] mac, int kind, int peer,
                                          int ap = 0, int receive_peer = 0, int way = 0);
      client_t client;
      client.vlan = vlan;
      client.mac = mac;
      client.kind = kind;
      client.peer = peer;
      client.ap = ap;
      client.receive_peer = receive_peer;
      client.way = way;
      clients[name] = client;
    endfunction

    function int client_index(client_t client);
      return client_set(client.vlan, client.mac) * 4 + client.way;
    endfunction

    task install_client(string name, bit valid = 1);
      client_t client;
      client = clients[name];
      write_entry(TABLE_CLIENT, client_index(client),
                  256'(client_entry(client.vlan, client.mac, client.kind, client.peer, client.ap,
                                    client.receive_peer, valid)));
    endtask

    task install_peer(int index);
      write_entry(TABLE_PEER, index, peer_entry(peers[index]));
    endtask

    task install_ap(int index);
      write_entry(TABLE_AP, index, ap_entry(aps[index]));
    endtask

    //--------------------------------------------------------------------------------------------
    // frames

    function logic [127:0] local_address(bit ipv6, bit anchor);
      if (ipv6) begin
        return anchor ? ANCHOR_V6 : FOREIGN_V6;
      end
      return 128'(anchor ? ANCHOR_V4 : FOREIGN_V4);
    endfunction

    // tunnel frame from a peer to one of the local addresses
    function bytes_t mesh_frame(int peer, bit to_anchor, bytes_t inner, bit outer_tag = 0, int hlen = 2);
      tunnel_t outer;
      outer.destination_mac = LOCAL_MAC;
      outer.source_mac = peers[peer].mac;
      outer.with_tag = outer_tag;
      outer.vlan = peers[peer].vlan;
      outer.ipv6 = peers[peer].ipv6;
      outer.capwap = peers[peer].capwap;
      outer.source_address = peers[peer].address;
      outer.destination_address = local_address(peers[peer].ipv6, to_anchor);
      outer.udp_port = udp_port;
      outer.hlen = hlen;
      outer.rid = 0;
      outer.wbid = 1;
      return tunnel(outer, inner);
    endfunction

    // CAPWAP frame from a local access point
    function bytes_t ap_frame(int ap, bytes_t inner, bit outer_tag = 0, int hlen = 2);
      tunnel_t outer;
      outer.destination_mac = LOCAL_MAC;
      outer.source_mac = aps[ap].mac;
      outer.with_tag = outer_tag;
      outer.vlan = aps[ap].vlan;
      outer.ipv6 = aps[ap].ipv6;
      outer.capwap = 1;
      outer.source_address = aps[ap].address;
      outer.destination_address = aps[ap].ipv6 ? AP_V6 : 128'(AP_V4);
      outer.udp_port = udp_port;
      outer.hlen = hlen;
      outer.rid = aps[ap].rid;
      outer.wbid = aps[ap].wbid;
      return tunnel(outer, inner);
    endfunction

    function logic [47:0] random_mac();
      return {8'h02, 8'hEE, 32'(random.next())};
    endfunction

    // native frame toward a client, from the fabric
    task send_native(string name, int length, bit dont_fragment = 0);
      client_t client;
      client = clients[name];
      acc_source.send(client_frame(random, client.mac, random_mac(), length, 0, 0, dont_fragment),
                      access_tuser(length, client.vlan));
    endtask

    // CAPWAP uplink from a client behind an access point
    task send_uplink(string name, int ap, int inner_length, bit outer_tag = 0, int hlen = 2);
      client_t client;
      bytes_t frame;
      client = clients[name];
      frame = ap_frame(ap, client_frame(random, random_mac(), client.mac, inner_length), outer_tag, hlen);
      acc_source.send(frame, access_tuser(frame.size(), client.vlan, 0, 1));
    endtask

    // tunnel frame from a peer carrying a client's frame
    task send_mesh(string name, int peer, bit to_anchor, int inner_length, bit outer_tag = 0,
                             int hlen = 2, int tag = 0);
      client_t client;
      bytes_t inner;
      client = clients[name];
      if (to_anchor) begin
        inner = client_frame(random, random_mac(), client.mac, inner_length, 1, client.vlan);
      end else begin
        inner = client_frame(random, client.mac, random_mac(), inner_length, 1, client.vlan);
      end
      mesh_source.send(mesh_frame(peer, to_anchor, inner, outer_tag, hlen), 32'h0, tag);
    endtask

    task drain(int limit = 20000);
      int waited;
      waited = 0;
      while (acc_source.backlog() > 0 || mesh_source.backlog() > 0 || board.outstanding() > 0 ||
             acc_sink.open || mesh_sink.open) begin
        @(posedge control.clk);
        if (++waited > limit) begin
          bench_fail($sformatf("traffic does not drain: %0d frames still expected, %0d and %0d waiting to enter",
                               board.outstanding(), acc_source.backlog(), mesh_source.backlog()));
          return;
        end
      end
      cycles(20);
    endtask

    //--------------------------------------------------------------------------------------------
    // header checks made without the model

    function void expect_field(string what, logic [127:0] seen, logic [127:0] expected);
      if (seen !== expected) begin
        bench_fail($sformatf("header field %s is %h, expected %h", what, seen, expected));
      end
    endfunction

    // check every outer field of a tunnel frame that the block built
    function void check_tunnel(bytes_t frame, endpoint_t point, bit to_ap, output int inner_offset);
      int ip;
      int total;
      int tunnel_length;
      logic [127:0] source;
      inner_offset = 0;
      if (frame.size() < 60) begin
        bench_fail($sformatf("tunnel frame of %0d bytes is too short", frame.size()));
        return;
      end
      expect_field("destination MAC", get48(frame, 0), point.mac);
      expect_field("source MAC", get48(frame, 6), LOCAL_MAC);
      expect_field("outer tag", get32(frame, 12), {16'h8100, 4'h0, point.vlan});
      expect_field("EtherType", get16(frame, 16), point.ipv6 ? 16'h86DD : 16'h0800);
      ip = 18;
      if (to_ap) begin
        source = point.ipv6 ? AP_V6 : 128'(AP_V4);
      end else begin
        source = local_address(point.ipv6, !point.remote_anchor);
      end
      tunnel_length = (to_ap || point.capwap) ? 16 : 2;
      if (!point.ipv6) begin
        total = frame.size() - ip;
        expect_field("IPv4 version and IHL", frame[ip], 8'h45);
        expect_field("IPv4 DSCP and ECN", frame[ip + 1], {point.dscp, 2'b00});
        expect_field("IPv4 total length", get16(frame, ip + 2), 16'(total));
        expect_field("IPv4 identification", get16(frame, ip + 4), 16'h0000);
        expect_field("IPv4 flags and offset", get16(frame, ip + 6), 16'h4000);
        expect_field("IPv4 TTL", frame[ip + 8], ttl);
        expect_field("IPv4 protocol", frame[ip + 9], tunnel_length == 16 ? 8'd17 : 8'd97);
        if (!ipv4_checksum_ok(frame, ip)) begin
          bench_fail("outer IPv4 header checksum wrong");
        end
        expect_field("IPv4 source", get32(frame, ip + 12), source[31:0]);
        expect_field("IPv4 destination", get32(frame, ip + 16), point.address[31:0]);
        ip += 20;
      end else begin
        total = frame.size() - ip;
        expect_field("IPv6 version, class, flow", get32(frame, ip), {4'h6, point.dscp, 2'b00, 20'h0});
        expect_field("IPv6 payload length", get16(frame, ip + 4), 16'(total - 40));
        expect_field("IPv6 next header", frame[ip + 6], tunnel_length == 16 ? 8'd17 : 8'd97);
        expect_field("IPv6 hop limit", frame[ip + 7], ttl);
        expect_field("IPv6 source", get128(frame, ip + 8), source);
        expect_field("IPv6 destination", get128(frame, ip + 24), point.address);
        ip += 40;
      end
      if (tunnel_length == 16) begin
        expect_field("UDP source port", get16(frame, ip), udp_port);
        expect_field("UDP destination port", get16(frame, ip + 2), point.port);
        expect_field("UDP length", get16(frame, ip + 4), 16'(frame.size() - ip));
        expect_field("UDP checksum", get16(frame, ip + 6), 16'h0000);
        expect_field("CAPWAP word 0", get32(frame, ip + 8),
                     {8'h00, 5'd2, to_ap ? point.rid : 5'd0, to_ap ? point.wbid : 5'd1, 9'h000});
        expect_field("CAPWAP word 1", get32(frame, ip + 12), 32'h0);
        inner_offset = ip + 16;
      end else begin
        expect_field("EtherIP header", get16(frame, ip), 16'h3000);
        inner_offset = ip + 2;
      end
      inspected++;
    endfunction

    // find the endpoint of a built tunnel frame from its destination MAC
    function void inspect(int port, seen_frame_t frame);
      int offset;
      if (frame.data.size() < 60 || get16(frame.data, 12) != 16'h8100) begin
        return;
      end
      if (port == PORT_MESH) begin
        foreach (peers[p]) begin
          if (peers[p].mac == get48(frame.data, 0) && peers[p].vlan == get16(frame.data, 14) &&
              ((peers[p].ipv6 && frame.data.size() > 60 && get128(frame.data, 18 + 24) == peers[p].address) ||
               (!peers[p].ipv6 && get32(frame.data, 18 + 16) == peers[p].address[31:0]))) begin
            check_tunnel(frame.data, peers[p], 0, offset);
            if (get16(frame.data, offset + 12) != 16'h8100) begin
              bench_fail("frame into a peer tunnel has no inner tag");
            end
            expect_field("mesh_out tuser", frame.tuser, {20'h0, 12'(frame.data.size())});
            return;
          end
        end
      end else if (!frame.tuser[24]) begin
        foreach (aps[a]) begin
          if (aps[a].mac == get48(frame.data, 0)) begin
            check_tunnel(frame.data, aps[a], 1, offset);
            if (get16(frame.data, offset + 12) == 16'h8100) begin
              bench_fail("frame into an AP tunnel is with_tag");
            end
            return;
          end
        end
      end
    endfunction

    // inner frame of a tunnel frame as built or received
    function bytes_t inner_of(bytes_t frame);
      int offset;
      logic [15:0] ethertype;
      offset = 12;
      ethertype = get16(frame, offset);
      if (ethertype == 16'h8100) begin
        offset += 4;
        ethertype = get16(frame, offset);
      end
      offset += 2;
      if (ethertype == 16'h0800) begin
        offset += (frame[offset + 9] == 8'd17) ? 20 + 8 + 4 * int'(frame[offset + 29][7:3]) : 22;
      end else begin
        offset += (frame[offset + 6] == 8'd17) ? 40 + 8 + 4 * int'(frame[offset + 49][7:3]) : 42;
      end
      return slice(frame, offset, frame.size() - offset);
    endfunction

    // IPv4 packet of an inner frame, with_tag or not
    function bytes_t packet_of(bytes_t frame);
      int offset;
      offset = get16(frame, 12) == 16'h8100 ? 18 : 14;
      return slice(frame, offset, int'(get16(frame, offset + 2)));
    endfunction

    //--------------------------------------------------------------------------------------------
    // counters and registers after traffic

    task check_counters(int peer_list[$]);
      reg_check(REG_HOST_FRAMES, "HOST_FRAMES");
      reg_check(REG_ACC_LENGTH_ERRORS, "ACC_LENGTH_ERRORS");
      reg_check(REG_MESH_LENGTH_ERRORS, "MESH_LENGTH_ERRORS");
      reg_check(REG_FRAGMENTS, "FRAGMENTS");
      foreach (peer_list[i]) begin
        reg_write(REG_TABLE_CMD, table_command(0, TABLE_TX, peer_list[i]));
        reg_check(REG_TABLE_DATA0, $sformatf("(transmit counter %0d, bytes)", peer_list[i]));
        reg_check(REG_TABLE_DATA0 + 4, $sformatf("(transmit counter %0d, frames)", peer_list[i]));
        reg_write(REG_TABLE_CMD, table_command(0, TABLE_RX, peer_list[i]));
        reg_check(REG_TABLE_DATA0, $sformatf("(receive counter %0d, bytes)", peer_list[i]));
        reg_check(REG_TABLE_DATA0 + 4, $sformatf("(receive counter %0d, frames)", peer_list[i]));
      end
    endtask

    //--------------------------------------------------------------------------------------------
    // table write in flight

    // Predict each frame from here on with the entry both before and after the write.
    function void open_window(logic [15:0] address, logic [31:0] data, bit ordered = 1);
      alt_model = new();
      foreach (register_log[i]) begin
        alt_model.reg_write(register_log[i].address, register_log[i].data);
      end
      alt_model.reg_write(address, data);
      window_address = address;
      window_data = data;
      window_acked = 0;
      window_ordered = ordered;
      board.new_window();
    endfunction

    task window_write();
      logic [31:0] ignored;
      bit done;
      regs.access(1, window_address, window_data, ignored, done);
      if (!done) begin
        bench_fail("bench: table write in flight cut");
      end
      window_ack_time = regs.ack_time - (mgmt_half_high_ns + mgmt_half_low_ns);
      window_acked = 1;
    endtask

    function void close_window();
      reg_write_t entry;
      model.reg_write(window_address, window_data);
      entry.address = window_address;
      entry.data = window_data;
      register_log.push_back(entry);
      alt_model = null;
      window_ordered = 1;
    endfunction

    `include "mtf_tb_tests.svh"
    `include "mtf_tb_length_tests.svh"


    //--------------------------------------------------------------------------------------------
    // run

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      void'($value$plusargs("period_ns=%f", period_ns));
      random = new(seed);
      model = new();
      alt_model = null;
      board = new();
      acc_source = new(acc_in, "acc_in", seed + 11);
      mesh_source = new(mesh_in, "mesh_in", seed + 13);
      acc_sink = new(acc_out, control, "acc_out", seed + 17);
      mesh_sink = new(mesh_out, control, "mesh_out", seed + 19);
      regs = new(reg_port);
      verbose = $test$plusargs("verbose");
      model.verbose = verbose;
      for (int w = 0; w < 8; w++) begin
        shadow_data[w] = 0;
        shadow_known[w] = 1;
      end
      ingress_sequence[0] = 0;
      ingress_sequence[1] = 0;
      discard[0] = 0;
      discard[1] = 0;
      discarded_frames = 0;
      lost_frames = 0;
      loopback = 0;
      inspect_frames = 0;
      capture_acc = 0;
      capture_mesh = 0;
      hold_egress = 0;
      record_predictions = 0;
      seen_frames[0] = 0;
      seen_frames[1] = 0;
      moved_sent = 0;
      inspected = 0;
      core_low_edges = 0;
      core_high_edges = 0;
      core_in_reset = 0;
      core_armed = 0;
      core_ready_seen = 0;
      mgmt_low_edges = 0;
      reg_prev_ack = 0;
      window_acked = 0;
      window_ordered = 1;
      window_ack_time = 0;
      define_network();
      fork
        acc_source.run();
        mesh_source.run();
        acc_sink.run();
        mesh_sink.run();
        watchdog();
        feed_loop();
        core_monitor();
        mgmt_monitor();
      join_none
      $display("BENCH run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

      // power-up, with both resets at their minimum length in both_resets
      if (test_name == "both_resets") begin
        fork
          begin
            repeat (8) @(posedge control.clk);
            #(period_ns * 0.41);
            control.rst_n = 1;
          end
          begin
            repeat (8) @(posedge control.mgmt_clk);
            #1.1;
            control.mgmt_rst_n = 1;
          end
        join
      end else begin
        repeat (16) @(posedge control.mgmt_clk);
        #0.7;
        control.rst_n = 1;
        #1.1;
        control.mgmt_rst_n = 1;
      end
      core_restart();
      begin
        logic [31:0] id;
        reg_read(REG_ID, id);
        if (id !== ID_VALUE) begin
          bench_fail($sformatf("ID reads %h", id));
        end
      end
      reg_check(REG_STATUS, "STATUS after the clear");

      case (test_name)
        "workload": run_workload();
        "stress": run_stress();
        "fragment": run_fragment();
        "tables": run_tables();
        "forwarding": run_forwarding();
        "errors": run_errors();
        "backpressure": run_backpressure();
        "core_reset": run_core_reset();
        "core_reset_reg": run_core_reset_register();
        "mgmt_reset": run_mgmt_reset();
        "both_resets": run_both_resets();
        "lengths": run_lengths();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase

      drain();
      board.final_check();
      $display("BENCH %s: %0d frames checked on acc_out, %0d on mesh_out, %0d headers inspected, %0d register accesses, %0d cycles",
               test_name, board.matched[PORT_ACC], board.matched[PORT_MESH], inspected, regs.accesses, cycle);
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures", failures);
      end
      $finish;
    endtask

  endclass

endpackage
