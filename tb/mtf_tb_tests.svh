// Runs of the top-level testbench

  bit generating = 0;
  int stress_miss_percent = 25;
  int stress_moved_percent = 40;
  int stress_mesh_miss_percent = 10;
  string traffic_mix = "";
  int acc_ready_percent = 100;

  // pick one name of a list
  function string pick(string names[$]);
    return names[random.range(0, names.size() - 1)];
  endfunction

  function int spread_length(int low, int high);
    int roll;
    roll = random.range(0, 99);
    if (roll < 40) begin
      return random.range(low, low + 63);
    end else if (roll < 70) begin
      return random.range(low, (low + high) / 3);
    end
    return random.range(low, high);
  endfunction

  // keep both ingresses busy with the current mix until generating drops
  task start_traffic(string mix, int depth = 3);
    traffic_mix = mix;
    generating = 1;
    fork
      while (generating) begin
        while (generating && acc_source.backlog() < depth) begin
          access_traffic();
        end
        while (generating && mesh_source.backlog() < depth) begin
          mesh_traffic();
        end
        @(posedge control.clk);
      end
    join_none
  endtask

  task stop_traffic();
    generating = 0;
    cycles(2);
  endtask

  task access_traffic();
    case (traffic_mix)
      "workload": send_native(pick('{"w0", "w1", "w2", "w3"}), spread_length(64, 1518));
      "stress": begin
        if (!random.chance(stress_miss_percent)) begin
          send_native(pick('{"s0", "s1"}), 64);
        end else begin
          acc_source.send(client_frame(random, random_mac(), random_mac(), 64), access_tuser(64, 12'd40));
        end
      end
      "short": begin
        if (random.chance(30)) begin
          send_native(pick('{"s0", "s1"}), random.range(14, 20));
        end else begin
          bytes_t frame;
          int length;
          length = random.range(14, 32);
          frame = client_frame(random, random_mac(), random_mac(), length);
          acc_source.send(frame, access_tuser(length, 12'd40));
        end
      end
      "mixed": begin
        int roll;
        roll = random.range(0, 99);
        if (roll < 50) begin
          send_native(pick('{"t0", "t1", "t2"}), random.range(60, 200));
        end else begin
          send_native("t2", random.range(60, 120));
        end
      end
      "long": send_native("r0", random.range(1200, 1518));
      "backpressure": begin
        int roll;
        roll = random.range(0, 99);
        if (roll < 50) begin
          send_native("b0", random.range(60, 400));
        end else if (roll < 80) begin
          bytes_t frame;
          frame = client_frame(random, random_mac(), random_mac(), 90);
          acc_source.send(frame, access_tuser(90, 12'd80));
        end else begin
          send_native("b1", random.range(60, 200));
        end
      end
      "fill": send_native("b0", 256);
      "ap_lanes": send_uplink("ua", 259, random.range(14, 200));
      "one_in_ten": begin
        if (random.chance(10)) begin
          bytes_t frame;
          int length;
          length = random.range(64, 256);
          frame = client_frame(random, random_mac(), random_mac(), length);
          acc_source.send(frame, access_tuser(length, 12'd80));
        end else begin
          send_native("b0", random.range(64, 256));
        end
      end
      "idle_mesh": begin
      end
      default: send_native("t1", 64);
    endcase
  endtask

  task mesh_traffic();
    case (traffic_mix)
      "workload": begin
        string name;
        name = pick('{"w0", "w1", "w2", "w3"});
        send_mesh(name, clients[name].peer, 1, spread_length(64, 1400));
      end
      "stress": begin
        int roll;
        roll = random.range(0, 99);
        if (roll < stress_moved_percent) begin
          send_mesh(pick('{"s2", "s3"}), 2, 0, 28, 0, 2, 1);
        end else if (roll < 100 - stress_mesh_miss_percent) begin
          send_mesh(pick('{"s0", "s1"}), 2, 1, 28);
        end else begin
          mesh_source.send(mesh_frame(2, 1, client_frame(random, random_mac(), random_mac(), 28, 1, 12'd40)), 32'h0);
        end
      end
      "short": begin
        if (random.chance(50)) begin
          send_mesh(pick('{"s2", "s3"}), 2, 0, random.range(18, 28), 0, 2, 1);
        end else begin
          send_mesh(pick('{"s0", "s1"}), 2, 1, random.range(18, 28));
        end
      end
      "mixed": send_mesh(pick('{"t0", "t1", "t2"}), 2, 1, random.range(60, 200));
      "long": send_mesh("r0", 2, 1, random.range(1200, 1400));
      "backpressure": begin
        int roll;
        roll = random.range(0, 99);
        if (roll < 40) begin
          send_mesh("b2", 1, 0, random.range(60, 300), 0, 2, 1);
        end else if (roll < 80) begin
          send_mesh("b1", 2, 1, random.range(60, 300));
        end else begin
          mesh_source.send(arp(random_mac(), 32'h0A07_0707, 32'h0A00_0001), 32'h0);
        end
      end
      "fill": send_mesh("b2", 1, 0, 256 - 54, 0, 2, 1);
      "ap_lanes": send_mesh("ua", 1, 0, random.range(18, 24), 1, 4);
      "one_in_ten": send_mesh("b1", 2, 1, random.range(128, 512));
      "idle_mesh": begin
      end
      default: send_mesh("t1", 2, 1, 64);
    endcase
  endtask

  // beats per 1000 cycles
  function longint rate(longint beats, longint window);
    return (beats * 1000) / window;
  endfunction

  //--------------------------------------------------------------------------------------------
  // workload: both directions at full rate

  task run_workload();
    longint start;
    longint acc_in_beats;
    longint mesh_out_beats;
    longint mesh_in_beats;
    longint acc_out_beats;
    longint window;
    longint toward_mesh;
    longint toward_access;
    longint figure;
    configure(0);
    install_peer(2);
    install_peer(6);
    define_client("w0", 12'd10, 48'h02_AA_00_00_00_01, KIND_ANCHOR, 2);
    define_client("w1", 12'd10, 48'h02_AA_00_00_00_02, KIND_ANCHOR, 6);
    define_client("w2", 12'd11, 48'h02_AA_00_00_00_03, KIND_ANCHOR, 2);
    define_client("w3", 12'd12, 48'h02_AA_00_00_00_04, KIND_ANCHOR, 6);
    foreach (clients[name]) begin
      install_client(name);
    end
    $display("BENCH workload: tables written, traffic starts");

    start_traffic("workload", 4);
    cycles(600);
    window = 4200;
    start = cycle;
    acc_in_beats = acc_source.beats;
    mesh_out_beats = mesh_sink.beats;
    mesh_in_beats = mesh_source.beats;
    acc_out_beats = acc_sink.beats;
    cycles(int'(window));
    acc_in_beats = acc_source.beats - acc_in_beats;
    mesh_out_beats = mesh_sink.beats - mesh_out_beats;
    mesh_in_beats = mesh_source.beats - mesh_in_beats;
    acc_out_beats = acc_sink.beats - acc_out_beats;
    stop_traffic();

    toward_mesh = rate(acc_in_beats > mesh_out_beats ? acc_in_beats : mesh_out_beats, cycle - start - 2);
    toward_access = rate(mesh_in_beats > acc_out_beats ? mesh_in_beats : acc_out_beats, cycle - start - 2);
    window = cycle - start - 2;
    toward_mesh = rate(acc_in_beats > mesh_out_beats ? acc_in_beats : mesh_out_beats, window);
    toward_access = rate(mesh_in_beats > acc_out_beats ? mesh_in_beats : acc_out_beats, window);
    $display("BENCH workload: window %0d cycles; acc_in %0d, mesh_out %0d, mesh_in %0d, acc_out %0d beats",
             window, acc_in_beats, mesh_out_beats, mesh_in_beats, acc_out_beats);
    $display("BENCH workload: access to mesh %0d, mesh to access %0d beats per 1000 cycles",
             toward_mesh, toward_access);
    figure = toward_mesh < toward_access ? toward_mesh : toward_access;
    $display("FIGURE beats_per_kcycle %0d", figure);
  endtask

  //--------------------------------------------------------------------------------------------
  // stress: two heads taken in one cycle, then short frames with recirculation and misses

  bytes_t timed_access;
  logic [31:0] timed_tuser;
  bytes_t timed_mesh;

  function int cycles_between(realtime first, realtime last);
    return int'((last - first) / period_ns);
  endfunction

  // Send the prepared frames from idle, the mesh frame's first beat offset cycles after the access
  // frame's, and give each frame's latency from its first beat in to its first beat out.
  task timed_send(bit with_access, bit with_mesh, int offset, output int access_latency,
                  output int mesh_latency, output int actual_offset);
    int access_step;
    int mesh_step;
    access_latency = -1;
    mesh_latency = -1;
    actual_offset = 0;
    drain();

    // hold both sources, then release each at its own edge
    captured_acc.delete();
    captured_mesh.delete();
    capture_acc = 1;
    capture_mesh = 1;
    acc_source.enabled = 0;
    mesh_source.enabled = 0;
    if (with_access) begin
      acc_source.send(timed_access, timed_tuser);
    end
    if (with_mesh) begin
      mesh_source.send(timed_mesh, 32'h0);
    end
    access_step = offset < 0 ? -offset : 0;
    mesh_step = offset > 0 ? offset : 0;
    for (int step = 0; step <= access_step || step <= mesh_step; step++) begin
      @(posedge control.clk);
      #(period_ns * 0.25);
      if (step == access_step) begin
        acc_source.enabled = 1;
      end
      if (step == mesh_step) begin
        mesh_source.enabled = 1;
      end
    end
    drain();
    capture_acc = 0;
    capture_mesh = 0;

    // an access frame leaves on mesh_out and a mesh frame on acc_out
    if (with_access) begin
      if (captured_mesh.size() != 1) begin
        bench_fail($sformatf("stress: %0d frames on mesh_out for one access frame", captured_mesh.size()));
      end else begin
        access_latency = cycles_between(fed_first_time[0], captured_mesh[0].first_time);
      end
    end
    if (with_mesh) begin
      if (captured_acc.size() != 1) begin
        bench_fail($sformatf("stress: %0d frames on acc_out for one mesh frame", captured_acc.size()));
      end else begin
        mesh_latency = cycles_between(fed_first_time[1], captured_acc[0].first_time);
      end
    end
    if (with_access && with_mesh) begin
      actual_offset = cycles_between(fed_first_time[0], fed_first_time[1]);
    end
  endtask

  // Compare each frame of a pair sent together with the same frame sent alone just before. A lane
  // takes one head a cycle, so when both heads are ready in one cycle a single lane would leave
  // one of them a cycle late.
  task compare_latencies(string label, int widest, output int trials);
    int access_alone;
    int mesh_alone;
    int access_together;
    int mesh_together;
    int ignored;
    int offset_seen;
    int delayed;
    trials = 0;
    delayed = 0;
    if (timed_access.size() != timed_mesh.size()) begin
      bench_fail($sformatf("bench: %s are %0d and %0d bytes", label, timed_access.size(), timed_mesh.size()));
    end
    for (int offset = -widest; offset <= widest; offset++) begin
      timed_send(1, 0, 0, access_alone, ignored, ignored);
      timed_send(0, 1, 0, ignored, mesh_alone, ignored);
      timed_send(1, 1, offset, access_together, mesh_together, offset_seen);
      if (offset_seen != offset) begin
        bench_fail($sformatf("stress: %s first beats %0d cycles apart, %0d intended", label, offset_seen, offset));
      end
      if (access_together != access_alone || mesh_together != mesh_alone) begin
        delayed++;
        bench_fail($sformatf("stress: %s with first beats %0d cycles apart took %0d and %0d cycles, alone %0d and %0d",
                             label, offset, access_together, mesh_together, access_alone, mesh_alone));
      end
      trials++;
    end
    $display("BENCH stress: %s, %0d alignments, %0d with a frame delayed (alone %0d and %0d cycles)",
             label, trials, delayed, access_alone, mesh_alone);
  endtask

  task run_stress();
    longint start;
    longint window;
    longint access_frames;
    longint mesh_frames;
    longint moved;
    longint heads;
    longint host_before;
    longint acc_in_beats;
    longint mesh_out_beats;
    longint mesh_in_beats;
    longint acc_out_beats;
    longint acc_in_stalls;
    longint mesh_in_stalls;
    longint toward_mesh;
    longint toward_access;
    int trials;
    int total_trials;
    configure(0);
    install_peer(1);
    install_peer(2);
    install_ap(3);
    define_client("s0", 12'd40, 48'h02_5A_00_00_00_01, KIND_ANCHOR, 2);
    define_client("s1", 12'd40, 48'h02_5A_00_00_00_02, KIND_ANCHOR, 2);
    define_client("s2", 12'd41, 48'h02_5A_00_00_00_03, KIND_MOVED, 2, 0, 1);
    define_client("s3", 12'd41, 48'h02_5A_00_00_00_04, KIND_MOVED, 2, 0, 1);
    define_client("s4", 12'd42, 48'h02_5A_00_00_00_05, KIND_FOREIGN, 1, 3);
    foreach (clients[name]) begin
      install_client(name);
    end
    $display("BENCH stress: tables written, heads of both ingresses at every alignment");

    // 64-byte native downlink against a 64-byte EtherIP uplink
    total_trials = 0;
    timed_access = client_frame(random, clients["s0"].mac, random_mac(), 64);
    timed_tuser = access_tuser(64, clients["s0"].vlan);
    timed_mesh = mesh_frame(2, 1, client_frame(random, random_mac(), clients["s1"].mac, 28, 1, clients["s1"].vlan));
    compare_latencies("native and EtherIP frames of 64 bytes", 6, trials);
    total_trials += trials;

    // 64-byte CAPWAP uplink from an AP against a 64-byte frame for that AP
    timed_access = ap_frame(3, client_frame(random, random_mac(), clients["s4"].mac, 14));
    timed_tuser = access_tuser(timed_access.size(), clients["s4"].vlan, 0, 1);
    timed_mesh = mesh_frame(2, 0, client_frame(random, clients["s4"].mac, random_mac(), 28, 1, clients["s4"].vlan));
    compare_latencies("AP uplink and AP downlink of 64 bytes", 6, trials);
    total_trials += trials;

    // 128-byte native downlink against a 128-byte CAPWAP uplink
    timed_access = client_frame(random, clients["s1"].mac, random_mac(), 128);
    timed_tuser = access_tuser(128, clients["s1"].vlan);
    timed_mesh = mesh_frame(1, 1, client_frame(random, random_mac(), clients["s0"].mac, 78, 1, clients["s0"].vlan));
    compare_latencies("native and CAPWAP frames of 128 bytes", 6, trials);
    total_trials += trials;
    $display("BENCH stress: %0d alignments compared", total_trials);

    // 64-byte frames on both ingresses with recirculation and misses
    $display("BENCH stress: 64-byte frames on both ingresses with MOVED frames and misses");
    void'($value$plusargs("miss=%d", stress_miss_percent));
    void'($value$plusargs("moved=%d", stress_moved_percent));
    void'($value$plusargs("mesh_miss=%d", stress_mesh_miss_percent));
    host_before = model.reg_read(REG_HOST_FRAMES);
    start_traffic("stress", 6);
    cycles(400);
    start = cycle;
    access_frames = acc_source.frames;
    mesh_frames = mesh_source.frames;
    moved = moved_sent;
    cycles(3000);
    window = cycle - start;
    access_frames = acc_source.frames - access_frames;
    mesh_frames = mesh_source.frames - mesh_frames;
    moved = moved_sent - moved;
    heads = access_frames + mesh_frames + moved;
    stop_traffic();
    drain();
    $display("BENCH stress: %0d access, %0d mesh and %0d pass-two heads in %0d cycles, %0d host frames",
             access_frames, mesh_frames, moved, window, model.reg_read(REG_HOST_FRAMES) - host_before);
    $display("FIGURE heads_per_kcycle %0d", rate(heads, window));
    if (moved == 0 || model.reg_read(REG_HOST_FRAMES) == host_before) begin
      bench_fail("bench: the stress mix had no MOVED frame or no miss");
    end

    // shorter frames under heavy random back-pressure and ingress gaps
    $display("BENCH stress: frames under 64 bytes with back-pressure and gaps");
    acc_sink.ready_percent = 50;
    mesh_sink.ready_percent = 60;
    acc_source.gap_percent = 10;
    mesh_source.gap_percent = 10;
    start_traffic("short", 6);
    cycles(2000);
    stop_traffic();
    drain();
    acc_sink.ready_percent = 100;
    mesh_sink.ready_percent = 100;
    acc_source.gap_percent = 0;
    mesh_source.gap_percent = 0;
    check_counters('{1, 2});

    // 64-byte frames with no host frame and no recirculation, which the throughput rule covers
    $display("BENCH stress: 64-byte frames in both directions with no host frame");
    stress_miss_percent = 0;
    stress_moved_percent = 0;
    stress_mesh_miss_percent = 0;
    start_traffic("stress", 6);
    cycles(400);
    start = cycle;
    acc_in_beats = acc_source.beats;
    mesh_out_beats = mesh_sink.beats;
    mesh_in_beats = mesh_source.beats;
    acc_out_beats = acc_sink.beats;
    acc_in_stalls = acc_source.stalls;
    mesh_in_stalls = mesh_source.stalls;
    acc_source.first_stall_time = 0;
    mesh_source.first_stall_time = 0;
    cycles(3000);
    window = cycle - start;
    acc_in_beats = acc_source.beats - acc_in_beats;
    mesh_out_beats = mesh_sink.beats - mesh_out_beats;
    mesh_in_beats = mesh_source.beats - mesh_in_beats;
    acc_out_beats = acc_sink.beats - acc_out_beats;
    acc_in_stalls = acc_source.stalls - acc_in_stalls;
    mesh_in_stalls = mesh_source.stalls - mesh_in_stalls;
    stop_traffic();
    drain();
    toward_mesh = rate(acc_in_beats > mesh_out_beats ? acc_in_beats : mesh_out_beats, window);
    toward_access = rate(mesh_in_beats > acc_out_beats ? mesh_in_beats : acc_out_beats, window);
    $display("BENCH stress: acc_in %0d, mesh_out %0d, mesh_in %0d, acc_out %0d beats in %0d cycles",
             acc_in_beats, mesh_out_beats, mesh_in_beats, acc_out_beats, window);
    $display("BENCH stress: access to mesh %0d, mesh to access %0d beats per 1000 cycles; a beat waited on acc_in in %0d cycles and on mesh_in in %0d",
             toward_mesh, toward_access, acc_in_stalls, mesh_in_stalls);

    // Allow five beats in 1000 for the edges of the window.
    if (toward_mesh < 995) begin
      bench_fail($sformatf("stress: 64-byte frames toward the mesh side carry %0d beats per 1000 cycles; acc_in_tready first low with a beat waiting at %0.3f ns (cycle %0d)",
                           toward_mesh, acc_source.first_stall_time, int'(acc_source.first_stall_time / period_ns + 0.5)));
    end
    if (toward_access < 995) begin
      bench_fail($sformatf("stress: 64-byte frames toward the access side carry %0d beats per 1000 cycles; mesh_in_tready first low with a beat waiting at %0.3f ns (cycle %0d)",
                           toward_access, mesh_source.first_stall_time, int'(mesh_source.first_stall_time / period_ns + 0.5)));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // fragmentation with mesh_out fed back into mesh_in

  bytes_t fragment_originals[int];
  int fragment_pieces[int];

  // pieces that a packet of total length T makes toward a peer, the inner frame with_tag
  function int expected_pieces(int peer, int total_length);
    int header;
    int outer;
    int slice_bytes;
    header = (peers[peer].ipv6 ? 40 : 20) + (peers[peer].capwap ? 16 : 2);
    outer = header + 18 + total_length;
    if (outer <= peers[peer].mtu) begin
      return 1;
    end
    slice_bytes = 8 * ((peers[peer].mtu - header - 38) / 8);
    return (total_length - 20 + slice_bytes - 1) / slice_bytes;
  endfunction

  task send_fragment_native(string destination, string source, int total_length,
                                      bit dont_fragment = 0, int trailing = 0);
    client_t to_client;
    bytes_t packet;
    bytes_t frame;
    to_client = clients[destination];
    packet = inner_ipv4(random, total_length, dont_fragment);
    frame = ethernet(to_client.mac, clients[source].mac, 0, 0, 16'h0800, packet);
    append(frame, random_bytes(random, trailing));
    if (!dont_fragment) begin
      fragment_originals[int'(get16(packet, 4))] = packet;
      fragment_pieces[int'(get16(packet, 4))] = expected_pieces(to_client.peer, total_length);
    end
    acc_source.send(frame, access_tuser(frame.size(), to_client.vlan));
  endtask

  task run_fragment();
    bytes_t frame;
    bytes_t inner;
    bytes_t packet;
    bytes_t returned[$];
    int returned_ids[$];
    configure(1);
    foreach (peers[p]) begin
      if (p == 1 || p == 7 || p == 8 || p == 9) begin
        install_peer(p);
      end
    end
    define_client("fd", 12'd20, 48'h02_F0_00_00_00_01, KIND_ANCHOR, 7);
    define_client("fs", 12'd20, 48'h02_F0_00_00_00_02, KIND_ANCHOR, 7);
    define_client("fd6", 12'd21, 48'h02_F0_00_00_00_03, KIND_ANCHOR, 8);
    define_client("fs6", 12'd21, 48'h02_F0_00_00_00_04, KIND_ANCHOR, 8);
    define_client("ftiny", 12'd22, 48'h02_F0_00_00_00_05, KIND_ANCHOR, 9);
    define_client("fm", 12'd20, 48'h02_F0_00_00_00_06, KIND_MOVED, 7, 0, 1);
    define_client("fap", 12'd20, 48'h02_F0_00_00_00_07, KIND_FOREIGN, 7, 3);
    foreach (clients[name]) begin
      install_client(name);
    end
    loopback = 1;
    capture_acc = 1;
    inspect_frames = 1;
    $display("BENCH fragment: tables written, mesh_out is fed back into mesh_in");

    // fragmentable frames over IPv4 CAPWAP and IPv6 EtherIP
    for (int i = 0; i < 4; i++) begin
      send_fragment_native("fd", "fs", random.range(600, 1500));
      send_fragment_native("fd6", "fs6", random.range(700, 2000));
    end
    send_fragment_native("fd", "fs", 576 - 36 - 14 - 4);
    send_fragment_native("fd", "fs", 576 - 36 - 14 - 4 + 1);
    send_fragment_native("fd", "fs", 1000, 0, 37);
    drain();

    // pass two and an uplink from an access point are split too
    begin
      int total;
      total = 1200;
      packet = inner_ipv4(random, total);
      fragment_originals[int'(get16(packet, 4))] = packet;
      fragment_pieces[int'(get16(packet, 4))] = expected_pieces(7, total);
      inner = ethernet(clients["fm"].mac, clients["fs"].mac, 1, clients["fm"].vlan, 16'h0800, packet);
      mesh_source.send(mesh_frame(1, 0, inner), 32'h0, 1);
      packet = inner_ipv4(random, 900);
      fragment_originals[int'(get16(packet, 4))] = packet;
      fragment_pieces[int'(get16(packet, 4))] = expected_pieces(7, 900);
      inner = ethernet(48'h02_F0_00_00_00_99, clients["fap"].mac, 0, 0, 16'h0800, packet);
      frame = ap_frame(3, inner, 1, 3);
      acc_source.send(frame, access_tuser(frame.size(), clients["fap"].vlan, 0, 1));
    end
    drain();

    // frames that cannot be split go to the host
    send_fragment_native("fd", "fs", 1000, 1);
    frame = ethernet(clients["fd"].mac, clients["fs"].mac, 0, 0, 16'h86DD, random_bytes(random, 900));
    acc_source.send(frame, access_tuser(frame.size(), 12'd20));
    frame = ethernet(clients["fd"].mac, clients["fs"].mac, 0, 0, 16'h88B5, random_bytes(random, 900));
    acc_source.send(frame, access_tuser(frame.size(), 12'd20));
    frame = ethernet(clients["ftiny"].mac, clients["fs"].mac, 0, 0, 16'h0800, inner_ipv4(random, 200));
    acc_source.send(frame, access_tuser(frame.size(), 12'd22));
    packet = inner_ipv4(random, 1200);
    frame = ethernet(clients["fd"].mac, clients["fs"].mac, 0, 0, 16'h0800, slice(packet, 0, 800));
    acc_source.send(frame, access_tuser(frame.size(), 12'd20));
    packet = inner_ipv4(random, 1000);
    packet[0] = 8'h46;
    frame = ethernet(clients["fd"].mac, clients["fs"].mac, 0, 0, 16'h0800, packet);
    acc_source.send(frame, access_tuser(frame.size(), 12'd20));

    // an inner fragment is split again with its offset carried on
    packet = ipv4(32'hC0A8_0001, 32'hC0A8_0102, 8'd17, random_bytes(random, 980), 0, 1, 13'd100, 16'h7777);
    frame = ethernet(clients["fd"].mac, clients["fs"].mac, 0, 0, 16'h0800, packet);
    acc_source.send(frame, access_tuser(frame.size(), 12'd20));
    drain();

    // A frame that ends in its second piece leaves its third piece as zeros, marked bad. A split
    // frame follows it at once, so that the zeros cannot come from the next frame's beats.
    $display("BENCH fragment: a split frame that ends early");
    packet = inner_ipv4(random, 1400);
    frame = ethernet(clients["fd"].mac, clients["fs"].mac, 0, 0, 16'h0800, packet);
    acc_source.send(slice(frame, 0, 600), access_tuser(frame.size(), 12'd20));
    send_fragment_native("fd", "fs", 1000);
    drain();

    // reassemble every split packet from what reached acc_out
    foreach (captured_acc[i]) begin
      bytes_t delivered;
      delivered = captured_acc[i].data;
      if (captured_acc[i].tuser[24]) begin
        if (captured_acc[i].tuser[29:25] != 5'(REASON_WRONG_KIND)) begin
          continue;
        end
        delivered = inner_of(delivered);
      end
      if (get16(delivered, get16(delivered, 12) == 16'h8100 ? 16 : 12) != 16'h0800) begin
        continue;
      end
      packet = packet_of(delivered);
      if (fragment_originals.exists(int'(get16(packet, 4)))) begin
        returned.push_back(packet);
        returned_ids.push_back(int'(get16(packet, 4)));
      end
    end
    foreach (fragment_originals[id]) begin
      bytes_t joined;
      bytes_t pieces[$];
      string error;
      foreach (returned[i]) begin
        if (returned_ids[i] == id) begin
          pieces.push_back(returned[i]);
        end
      end
      if (pieces.size() == 0) begin
        bench_fail($sformatf("fragment: no piece of packet 0x%04h came back", id));
        continue;
      end
      if (pieces.size() != fragment_pieces[id]) begin
        bench_fail($sformatf("fragment: packet 0x%04h of %0d bytes came back in %0d pieces, expected %0d",
                             id, fragment_originals[id].size(), pieces.size(), fragment_pieces[id]));
      end
      if (!reassemble(pieces, joined, error)) begin
        bench_fail($sformatf("fragment: packet 0x%04h does not reassemble: %s", id, error));
      end else if (joined != fragment_originals[id]) begin
        bench_fail($sformatf("fragment: packet 0x%04h reassembles to other bytes\n  sent   %s\n  joined %s",
                             id, hex(fragment_originals[id]), hex(joined)));
      end
    end
    $display("BENCH fragment: %0d packets reassembled from %0d frames on acc_out",
             fragment_originals.num(), captured_acc.size());
    loopback = 0;

    // time the pieces of one frame on mesh_out
    $display("BENCH fragment: idle cycles inside and between the pieces of one frame");
    piece_gaps("fd", 1500);
    piece_gaps("fd", 2000);
    piece_gaps("fd6", 1500);
    piece_gaps("fd6", 2030);
    check_counters('{1, 7, 8, 9});
  endtask

  // Send one split frame alone and count the idle cycles on mesh_out while its pieces leave. With
  // mesh_out ready, each piece leaves at a beat a cycle, and at most four idle cycles separate it
  // from the next.
  task piece_gaps(string destination, int total_length);
    bytes_t frame;
    int peer;
    int expected;
    int widest;
    int stalled;
    peer = clients[destination].peer;
    expected = expected_pieces(peer, total_length);
    frame = ethernet(clients[destination].mac, random_mac(), 0, 0, 16'h0800, inner_ipv4(random, total_length));

    // Hold mesh_out until the frame is in, because its first piece would otherwise leave before
    // the bench can predict it.
    captured_mesh.delete();
    capture_mesh = 1;
    mesh_sink.blocked = 1;
    acc_source.send(frame, access_tuser(frame.size(), clients[destination].vlan));
    while (acc_source.backlog() > 0) begin
      @(posedge control.clk);
    end
    cycles(2);
    mesh_sink.blocked = 0;
    drain();
    capture_mesh = 0;
    if (captured_mesh.size() != expected) begin
      bench_fail($sformatf("fragment: a packet of %0d bytes toward peer %0d left in %0d pieces, expected %0d",
                           total_length, peer, captured_mesh.size(), expected));
      return;
    end

    // count idle cycles inside and between pieces
    widest = 0;
    stalled = 0;
    foreach (captured_mesh[i]) begin
      int beats;
      int idle;
      beats = (captured_mesh[i].data.size() + 31) / 32;
      idle = cycles_between(captured_mesh[i].first_time, captured_mesh[i].last_time) + 1 - beats;
      if (idle > 0) begin
        stalled++;
        bench_fail($sformatf("fragment: piece %0d of %0d toward peer %0d took %0d cycles for %0d beats",
                             i + 1, expected, peer, beats + idle, beats));
      end
      if (i == 0) begin
        continue;
      end
      idle = cycles_between(captured_mesh[i - 1].last_time, captured_mesh[i].first_time) - 1;
      if (idle > 4) begin
        bench_fail($sformatf("fragment: %0d idle cycles on mesh_out before piece %0d of %0d toward peer %0d",
                             idle, i + 1, expected, peer));
      end
      if (idle > widest) begin
        widest = idle;
      end
    end
    $display("BENCH fragment: %0d pieces toward peer %0d, %0d with an idle cycle inside, at most %0d idle cycles between two",
             expected, peer, stalled, widest);
  endtask

  //--------------------------------------------------------------------------------------------
  // tables: writes in flight, rewrites between passes, reads

  task table_write_in_flight(int table_number, int index, logic [255:0] entry, string label,
                                       string mix = "mixed");
    int words;
    longint old_before;
    longint new_before;
    words = table_number == TABLE_CLIENT ? 4 : 8;
    for (int w = 0; w < words; w++) begin
      if (!shadow_known[w] || shadow_data[w] != entry[32 * w +: 32]) begin
        reg_write(REG_TABLE_DATA0 + 16'(4 * w), entry[32 * w +: 32]);
      end
    end
    old_before = board.old_choices;
    new_before = board.new_choices;
    open_window(REG_TABLE_CMD, table_command(1, table_number, index));
    start_traffic(mix, 2);
    cycles(random.range(40, 120));
    window_write();
    cycles(150);
    stop_traffic();
    drain();
    close_window();
    $display("BENCH tables: %s in flight, %0d frames saw the old entry and %0d the new one",
             label, board.old_choices - old_before, board.new_choices - new_before);
  endtask

  task run_tables();
    logic [47:0] base;
    logic [31:0] data;
    configure(0);
    install_peer(1);
    install_peer(2);
    install_peer(6);
    install_peer(131);
    install_ap(3);

    // t0 and t1 share a set, t2 sits in the next set
    base = 48'h02_7B_00_00_10_00;
    define_client("t0", 12'd50, base, KIND_ANCHOR, 2, 0, 0, 0);
    define_client("t1", 12'd50, base ^ 48'h201, KIND_ANCHOR, 2, 0, 0, 1);
    define_client("t2", 12'd50, base ^ 48'h001, KIND_ANCHOR, 6, 0, 0, 0);
    define_client("t3", 12'd50, base ^ 48'h402, KIND_ANCHOR, 6, 0, 0, 3);
    define_client("m0", 12'd51, 48'h02_7B_00_00_20_01, KIND_MOVED, 131, 0, 1);
    define_client("m1", 12'd51, 48'h02_7B_00_00_20_02, KIND_MOVED, 131, 0, 1);
    if (client_set(12'd50, base) != client_set(12'd50, base ^ 48'h201)) begin
      bench_fail("bench: t0 and t1 are not in one set");
    end
    install_client("t0");
    install_client("t1");
    install_client("t2");
    install_client("m0");
    install_client("m1");
    $display("BENCH tables: tables written");

    // reads of every table, odd commands and unlisted registers
    start_traffic("mixed", 2);
    cycles(400);
    stop_traffic();
    drain();
    check_entry(TABLE_CLIENT, client_index(clients["t1"]));
    check_entry(TABLE_PEER, 2);
    check_entry(TABLE_AP, 3);
    check_entry(TABLE_TX, 2);
    check_entry(TABLE_RX, 2);
    reg_write(REG_TABLE_DATA0, 32'hFFFF_FFFF);
    reg_write(REG_TABLE_CMD, table_command(1, 5, client_index(clients["t0"])));
    reg_write(REG_TABLE_CMD, table_command(1, 7, 2));
    reg_write(REG_TABLE_CMD, table_command(1, TABLE_TX, 2));
    check_entry(TABLE_CLIENT, client_index(clients["t0"]));
    check_entry(TABLE_TX, 2);
    begin
      client_t client;
      client = clients["t3"];
      write_entry(TABLE_CLIENT, 16'h0800 | client_index(client),
                  256'(client_entry(client.vlan, client.mac, client.kind, client.peer)));
      check_entry(TABLE_CLIENT, client_index(client));
    end
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_HOST_FRAMES, 32'h0);
    reg_write(REG_FRAGMENTS, 32'hFFFF);
    reg_check(REG_ID, "after a write");
    reg_check(REG_HOST_FRAMES, "after a write");
    reg_check(REG_FRAGMENTS, "after a write");
    reg_check(16'h0038, "unlisted");
    reg_check(16'h0200, "unlisted");
    reg_check(16'hFFFC, "unlisted");
    reg_write(16'h0204, 32'hFFFF_FFFF);
    reg_check(16'h0204, "unlisted after a write");
    reg_read(REG_ANCHOR_IPV4 | 16'h3, data);
    if (data !== ANCHOR_V4) begin
      bench_fail($sformatf("ANCHOR_IPV4 read with address bits 1:0 set gives %h", data));
    end
    reg_check(REG_UDP_TTL, "at reset");
    reg_check(REG_RECIRC_THRESHOLD, "at reset");
    check_counters('{1, 2, 6, 131});

    // client rewrite between the two passes of a MOVED frame
    mesh_sink.blocked = 1;
    for (int i = 0; i < 24; i++) begin
      send_native("t1", 256);
    end
    cycles(300);
    send_mesh("m0", 1, 0, 100, 0, 2, 1);
    cycles(200);
    begin
      client_t client;
      client = clients["m0"];
      client.kind = KIND_FOREIGN;
      client.peer = 1;
      client.ap = 3;
      clients["m0"] = client;
    end
    install_client("m0");
    mesh_sink.blocked = 0;
    drain();
    send_mesh("m0", 1, 0, 100);
    drain();
    $display("BENCH tables: MOVED frame left toward its peer after its client was rewritten");

    // peer q made invalid while pass two waits
    mesh_sink.blocked = 1;
    for (int i = 0; i < 24; i++) begin
      send_native("t1", 256);
    end
    cycles(300);
    begin
      endpoint_t peer;
      logic [255:0] entry;
      peer = peers[131];
      peer.valid = 0;
      entry = peer_entry(peer);
      for (int w = 0; w < 8; w++) begin
        if (!shadow_known[w] || shadow_data[w] != entry[32 * w +: 32]) begin
          reg_write(REG_TABLE_DATA0 + 16'(4 * w), entry[32 * w +: 32]);
        end
      end
      open_window(REG_TABLE_CMD, table_command(1, TABLE_PEER, 131), 0);
      send_mesh("m1", 1, 0, 120, 0, 2, 1);
      cycles(200);
      window_write();
      mesh_sink.blocked = 0;
      drain();
      close_window();
      $display("BENCH tables: pass two with peer q cleared in flight, %0d old and %0d new outcomes",
               board.old_choices, board.new_choices);
    end
    install_peer(131);

    // client and peer writes while lookups of the same and neighbouring entries are in flight
    begin
      client_t client;
      endpoint_t peer;
      client = clients["t0"];
      table_write_in_flight(TABLE_CLIENT, client_index(client),
                            256'(client_entry(client.vlan, client.mac, KIND_ANCHOR, 6)), "client peer change");
      table_write_in_flight(TABLE_CLIENT, client_index(client),
                            256'(client_entry(client.vlan, client.mac, KIND_ANCHOR, 6, 0, 0, 0)), "client removal");
      table_write_in_flight(TABLE_CLIENT, client_index(client),
                            256'(client_entry(client.vlan, client.mac, KIND_UNUSED, 2)), "client kind change");
      table_write_in_flight(TABLE_CLIENT, client_index(client),
                            256'(client_entry(client.vlan, client.mac, KIND_ANCHOR, 2)), "client restore");
      peer = peers[2];
      peer.dscp = 6'd33;
      peer.vlan = 12'd222;
      peer.mac = 48'h02_00_00_00_22_22;
      table_write_in_flight(TABLE_PEER, 2, peer_entry(peer), "peer rewrite");
      peer.valid = 0;
      table_write_in_flight(TABLE_PEER, 2, peer_entry(peer), "peer removal");
    end

    // AP table reads between lookups of a neighbouring AP entry
    $display("BENCH tables: AP table reads while short AP frames run both ways");

    // define two APs above 255 and a client behind one of them
    // Peer 2 was removed above, so the uplinks go to peer 131.
    aps[259] = endpoint(128'h0A03_0103, 0, 1, 0, 0, 12'd33, 6'd20, 48'h02_00_00_AA_01_03);
    aps[259].rid = 5'd4;
    aps[259].wbid = 5'd1;
    aps[260] = endpoint(128'h0A03_0104, 0, 1, 0, 0, 12'd34, 6'd22, 48'h02_00_00_AA_01_04);
    aps[260].rid = 5'd6;
    aps[260].wbid = 5'd2;
    install_ap(259);
    install_ap(260);
    define_client("ua", 12'd52, 48'h02_7B_00_00_30_01, KIND_FOREIGN, 131, 259);
    install_client("ua");

    // Send uplinks longer than the downlinks, so that a downlink head often meets an uplink head
    // granted ahead of it and takes the second lane. The reads of entry 260 then fall between
    // lookups of entry 259 in both lanes.
    start_traffic("ap_lanes", 3);
    cycles(100);
    for (int i = 0; i < 96; i++) begin
      reg_write(REG_TABLE_CMD, table_command(0, TABLE_AP, 260));
      if (i % 32 == 31) begin
        for (int w = 0; w < 8; w++) begin
          reg_check(REG_TABLE_DATA0 + 16'(4 * w), $sformatf("(AP entry 260 word %0d, read %0d)", w, i));
        end
      end
    end
    stop_traffic();
    drain();
  endtask

  //--------------------------------------------------------------------------------------------
  // forwarding: every row of the table, both outer versions, tags and header fields

  task forwarding_frame();
    int roll;
    roll = random.range(0, 99);
    if (roll < 14) begin
      send_native(pick('{"n2", "n4", "n6"}), random.range(60, 700));
    end else if (roll < 30) begin
      string name;
      name = pick('{"u1", "u3", "u5"});
      send_uplink(name, random.chance(50) ? 3 : 300, random.range(60, 700), random.chance(50), random.range(2, 4));
    end else if (roll < 48) begin
      string name;
      name = pick('{"n2", "n4", "n6"});
      send_mesh(name, clients[name].peer, 1, random.range(64, 700), random.chance(50), random.range(2, 4));
    end else if (roll < 66) begin
      string name;
      name = pick('{"u1", "u3", "u5"});
      send_mesh(name, clients[name].peer, 0, random.range(64, 700), random.chance(50), random.range(2, 4));
    end else if (roll < 80) begin
      send_mesh("mv", random.chance(50) ? 5 : 3, 0, random.range(64, 700), random.chance(50), 2, 1);
    end else if (roll < 90) begin
      bytes_t frame;
      frame = random.chance(50) ? arp(random_mac(), 32'h0A00_0001, 32'h0A01_0001) :
                                  client_frame(random, random_mac(), random_mac(), random.range(14, 300));
      acc_source.send(frame, access_tuser(frame.size(), 12'(random.next()), 1, random.chance(30)));
    end else begin
      bytes_t frame;
      client_t client;
      client = clients["u1"];
      frame = ap_frame(3, client_frame(random, random_mac(), client.mac, 100), 1);
      acc_source.send(frame, access_tuser(frame.size(), random.chance(50) ? client.vlan : aps[3].vlan, 0, 1));
    end
  endtask

  task run_forwarding();
    ttl = 8'd57;
    configure(1);
    for (int p = 1; p <= 6; p++) begin
      install_peer(p);
    end
    install_ap(3);
    install_ap(300);
    define_client("n2", 12'd60, 48'h02_AC_00_00_00_02, KIND_ANCHOR, 2);
    define_client("n4", 12'd61, 48'h02_AC_00_00_00_04, KIND_ANCHOR, 4);
    define_client("n6", 12'd62, 48'h02_AC_00_00_00_06, KIND_ANCHOR, 6);
    define_client("u1", 12'd63, 48'h02_AC_00_00_01_01, KIND_FOREIGN, 1, 3);
    define_client("u3", 12'd64, 48'h02_AC_00_00_01_03, KIND_FOREIGN, 3, 300);
    define_client("u5", 12'd30, 48'h02_AC_00_00_01_01, KIND_FOREIGN, 5, 3);
    define_client("mv", 12'd65, 48'h02_AC_00_00_02_01, KIND_MOVED, 4, 0, 5);
    foreach (clients[name]) begin
      install_client(name);
    end
    inspect_frames = 1;
    $display("BENCH forwarding: tables written");

    // every kind at full rate, then with gaps and back-pressure
    for (int i = 0; i < 120; i++) begin
      forwarding_frame();
    end
    drain();
    acc_sink.ready_percent = 70;
    mesh_sink.ready_percent = 80;
    acc_source.gap_percent = 5;
    mesh_source.gap_percent = 5;
    for (int i = 0; i < 120; i++) begin
      forwarding_frame();
    end
    drain();
    acc_sink.ready_percent = 100;
    mesh_sink.ready_percent = 100;
    acc_source.gap_percent = 0;
    mesh_source.gap_percent = 0;
    $display("BENCH forwarding: %0d built headers checked field by field", inspected);
    if (inspected < 100) begin
      bench_fail($sformatf("forwarding: only %0d tunnel headers were inspected", inspected));
    end
    check_counters('{1, 2, 3, 4, 5, 6});
  endtask

  //--------------------------------------------------------------------------------------------
  // errors: reason codes, length errors, host frames, counters

  // patch one byte of a frame
  function bytes_t patch(bytes_t frame, int offset, logic [7:0] value);
    frame[offset] = value;
    return frame;
  endfunction

  task send_access(bytes_t frame, string vlan_of, bit from_ap = 0, int stated = -1);
    acc_source.send(frame, access_tuser(stated < 0 ? frame.size() : stated, clients[vlan_of].vlan, 0, from_ap));
  endtask

  task run_errors();
    bytes_t inner;
    bytes_t frame;
    bytes_t good_ap;
    bytes_t good_mesh;
    bytes_t good_mesh6;
    int ip;
    configure(1);
    install_peer(1);
    install_peer(2);
    install_peer(3);
    install_peer(7);
    install_peer(200);
    install_ap(3);
    install_ap(5);
    define_client("ea", 12'd70, 48'h02_E0_00_00_00_01, KIND_ANCHOR, 2);
    define_client("ef", 12'd71, 48'h02_E0_00_00_00_02, KIND_FOREIGN, 1, 3);
    define_client("ek", 12'd72, 48'h02_E0_00_00_00_03, KIND_UNUSED, 2);
    define_client("ep", 12'd73, 48'h02_E0_00_00_00_04, KIND_ANCHOR, 200);
    define_client("eap", 12'd74, 48'h02_E0_00_00_00_05, KIND_FOREIGN, 1, 5);
    define_client("emi", 12'd75, 48'h02_E0_00_00_00_06, KIND_MOVED, 200, 0, 1);
    define_client("efp", 12'd76, 48'h02_E0_00_00_00_07, KIND_FOREIGN, 200, 3);
    define_client("efr", 12'd77, 48'h02_E0_00_00_00_08, KIND_ANCHOR, 7);
    define_client("em", 12'd78, 48'h02_E0_00_00_00_09, KIND_MOVED, 2, 0, 3);
    foreach (clients[name]) begin
      install_client(name);
    end
    acc_sink.ready_percent = 85;
    mesh_sink.ready_percent = 85;
    $display("BENCH errors: tables written, access side checks");

    // access side: lookup outcomes
    send_native("ea", 80);
    acc_source.send(client_frame(random, random_mac(), random_mac(), 80), access_tuser(80, 12'd70));
    send_native("ef", 80);
    send_native("ek", 80);
    send_native("ep", 80);
    send_uplink("ea", 3, 80);
    send_uplink("efp", 3, 80);
    send_uplink("ek", 3, 80);
    send_native("ea", 1500, 1);
    send_native("ea", 2049);
    send_native("ea", 2048);
    frame = client_frame(random, clients["ea"].mac, random_mac(), 80, 1, 12'd70);
    send_access(frame, "ea");
    frame = client_frame(random, clients["ea"].mac, random_mac(), 13);
    send_access(frame, "ea");
    send_native("ea", 14);

    // access side: CAPWAP header faults
    inner = client_frame(random, random_mac(), clients["ef"].mac, 100);
    good_ap = ap_frame(3, inner);
    ip = 14;
    send_access(good_ap, "ef", 1);
    send_access(patch(patch(good_ap, 12, 8'h08), 13, 8'h06), "ef", 1);
    send_access(patch(good_ap, ip, 8'h65), "ef", 1);
    send_access(patch(good_ap, ip, 8'h46), "ef", 1);
    send_access(patch(good_ap, ip + 6, 8'h20), "ef", 1);
    send_access(patch(good_ap, ip + 7, 8'h01), "ef", 1);
    send_access(patch(good_ap, ip + 9, 8'd6), "ef", 1);
    send_access(patch(good_ap, ip + 23, 8'h80), "ef", 1);
    send_access(patch(good_ap, ip + 28, 8'h10), "ef", 1);
    send_access(ap_frame(3, inner, 0, 1), "ef", 1);
    send_access(ap_frame(3, inner, 0, 5), "ef", 1);
    send_access(ap_frame(3, inner, 1, 4), "ef", 1);
    frame = good_ap;
    frame[ip + 30] = frame[ip + 30] | 8'h01;
    send_access(frame, "ef", 1);
    frame = good_ap;
    frame[ip + 31] = frame[ip + 31] | 8'h80;
    send_access(frame, "ef", 1);
    send_access(ap_frame(3, client_frame(random, random_mac(), clients["ef"].mac, 100, 1, 12'd71)), "ef", 1);
    send_access(ap_frame(3, slice(inner, 0, 13)), "ef", 1);
    send_access(ap_frame(300, inner), "ef", 1);
    frame = ap_frame(300, inner);
    frame[14 + 6] = 8'd44;
    send_access(frame, "ef", 1);
    drain();
    $display("BENCH errors: mesh side checks");

    // mesh side: outer faults
    inner = client_frame(random, clients["ea"].mac, random_mac(), 100, 1, 12'd70);
    good_mesh = mesh_frame(1, 1, client_frame(random, random_mac(), clients["ea"].mac, 100, 1, 12'd70));
    mesh_source.send(good_mesh, 0);
    mesh_source.send(arp(random_mac(), 32'h0A01_0001, ANCHOR_V4), 0);
    mesh_source.send(patch(good_mesh, 12, 8'h88), 0);
    mesh_source.send(patch(good_mesh, 14, 8'h65), 0);
    mesh_source.send(patch(good_mesh, 14 + 19, 8'h09), 0);
    mesh_source.send(patch(good_mesh, 14 + 6, 8'h20), 0);
    mesh_source.send(patch(good_mesh, 14 + 7, 8'h08), 0);
    mesh_source.send(patch(good_mesh, 14, 8'h46), 0);
    mesh_source.send(patch(good_mesh, 14 + 9, 8'd6), 0);
    mesh_source.send(patch(good_mesh, 14 + 23, 8'h00), 0);
    mesh_source.send(patch(good_mesh, 14 + 28, 8'h01), 0);
    mesh_source.send(mesh_frame(1, 1, client_frame(random, random_mac(), clients["ea"].mac, 100), 0), 0);
    mesh_source.send(mesh_frame(1, 1, slice(client_frame(random, random_mac(), clients["ea"].mac, 40, 1, 12'd70),
                                            0, 17)), 0);
    mesh_source.send(mesh_frame(2, 1, client_frame(random, random_mac(), clients["ea"].mac, 100, 1, 12'd70)), 0);
    frame = mesh_frame(2, 1, client_frame(random, random_mac(), clients["ea"].mac, 100, 1, 12'd70));
    frame[14 + 20] = 8'h30;
    frame[14 + 21] = 8'h01;
    mesh_source.send(frame, 0);
    good_mesh6 = mesh_frame(3, 0, client_frame(random, clients["ef"].mac, random_mac(), 100, 1, 12'd71));
    mesh_source.send(good_mesh6, 0);
    mesh_source.send(patch(good_mesh6, 14 + 6, 8'd44), 0);
    mesh_source.send(patch(good_mesh6, 14 + 39, 8'h09), 0);
    mesh_source.send(patch(good_mesh6, 14, 8'h46), 0);
    frame = mesh_frame(1, 1, client_frame(random, random_mac(), clients["ea"].mac, 2100 - 54, 1, 12'd70));
    mesh_source.send(frame, 0);

    // mesh side: lookup outcomes
    send_mesh("ea", 1, 0, 100);
    send_mesh("ef", 1, 1, 100);
    send_mesh("ek", 1, 1, 100);
    send_mesh("eap", 1, 0, 100);
    send_mesh("emi", 1, 0, 100, 0, 2, 1);
    mesh_source.send(mesh_frame(1, 1, client_frame(random, random_mac(), random_mac(), 100, 1, 12'd70)), 0);
    drain();
    $display("BENCH errors: length errors and padding");

    // access frames shorter and longer than stated
    frame = client_frame(random, clients["ea"].mac, random_mac(), 200);
    send_access(slice(frame, 0, 150), "ea", 0, 200);
    frame = client_frame(random, clients["ea"].mac, random_mac(), 140);
    send_access(frame, "ea", 0, 100);
    send_access(slice(good_ap, 0, good_ap.size() - 30), "ef", 1, good_ap.size());
    frame = client_frame(random, random_mac(), random_mac(), 100);
    acc_source.send(frame, access_tuser(90, 12'd5, 1));
    acc_source.send(slice(frame, 0, 60), access_tuser(90, 12'd5, 1));
    frame = client_frame(random, random_mac(), random_mac(), 100);
    acc_source.send(slice(frame, 0, 70), access_tuser(100, 12'd70));
    frame = ethernet(clients["efr"].mac, random_mac(), 0, 0, 16'h0800, inner_ipv4(random, 1200));
    send_access(slice(frame, 0, 1000), "efr", 0, frame.size());

    // mesh frames shorter than stated, and short frames padded by the MAC
    frame = mesh_frame(1, 1, client_frame(random, random_mac(), clients["ea"].mac, 300, 1, 12'd70));
    mesh_source.send(slice(frame, 0, 200), 0);
    frame = mesh_frame(1, 0, client_frame(random, clients["em"].mac, random_mac(), 300, 1, 12'd78));
    mesh_source.send(slice(frame, 0, 250), 0, 1);
    for (int length = 18; length <= 30; length += 4) begin
      frame = mesh_frame(2, 1, client_frame(random, random_mac(), clients["ea"].mac, length, 1, 12'd70));
      while (frame.size() < 60) begin
        frame.push_back(8'h00);
      end
      mesh_source.send(frame, 0);
      frame = mesh_frame(1, 1, client_frame(random, random_mac(), clients["ea"].mac, length, 1, 12'd70));
      append(frame, random_bytes(random, 64 - frame.size() > 0 ? 64 - frame.size() : 4));
      mesh_source.send(frame, 0);
    end
    drain();

    // Send frames that run one or more beats past their stated length one at a time, so that each
    // is judged while no other frame follows it.
    $display("BENCH errors: frames longer than stated, each alone");
    acc_sink.ready_percent = 100;
    mesh_sink.ready_percent = 100;
    for (int extra = 20; extra <= 100; extra += 40) begin
      frame = client_frame(random, clients["ea"].mac, random_mac(), 150);
      append(frame, random_bytes(random, extra));
      send_access(frame, "ea", 0, 150);
      drain();
      frame = mesh_frame(1, 1, client_frame(random, random_mac(), clients["ea"].mac, 60, 1, 12'd70));
      append(frame, random_bytes(random, extra));
      mesh_source.send(frame, 0);
      drain();
      frame = mesh_frame(2, 0, client_frame(random, clients["ef"].mac, random_mac(), 100, 1, 12'd71));
      append(frame, random_bytes(random, extra));
      mesh_source.send(frame, 0);
      drain();
    end
    check_counters('{1, 2, 3, 7, 200});
  endtask

  //--------------------------------------------------------------------------------------------
  // back-pressure: long stalls, the recirculation threshold, host frames among forwarded ones

  // Stall acc_out behind long mesh frames and count the mesh beats taken meanwhile. The mesh
  // buffer holds 128 beats, so mesh_in must fill at least three quarters of it before it stops.
  task mesh_buffer_fill();
    longint start_count;
    longint taken;
    acc_sink.blocked = 1;
    start_count = mesh_source.beats;
    for (int i = 0; i < 6; i++) begin
      send_mesh("b1", 2, 1, 1000);
    end
    cycles(800);
    taken = mesh_source.beats - start_count;
    $display("BENCH backpressure: mesh_in took %0d beats while acc_out was stalled", taken);
    if (taken < 96) begin
      bench_fail($sformatf("backpressure: mesh_in stopped after %0d beats with acc_out stalled, the mesh buffer holds 128",
                           taken));
    end
    acc_sink.blocked = 0;
    drain();
  endtask

  // Hold a known number of beats in the recirculation buffer behind a stalled mesh_out, then
  // offer short access frames and count those taken at the given threshold.
  task threshold_probe(int threshold, int moved_frames, int moved_beats, output longint taken);
    longint start_count;
    reg_write(REG_RECIRC_THRESHOLD, 32'(threshold));
    mesh_sink.blocked = 1;

    // park a long frame at the head of the access-to-mesh path
    send_native("b1", 1200);
    cycles(150);

    // fill the recirculation buffer with whole beats of stripped frames
    for (int i = 0; i < moved_frames; i++) begin
      send_mesh("b2", 1, 0, 32 * moved_beats + 4, 0, 2, 1);
    end
    cycles(400);

    // offer access frames
    start_count = acc_source.frames;
    for (int i = 0; i < 12; i++) begin
      send_native("b0", 64);
    end
    cycles(400);
    taken = acc_source.frames - start_count;
    mesh_sink.blocked = 0;
    drain();
  endtask

  // Compare the access frames taken with the recirculation buffer holding exactly the threshold,
  // and one beat more.
  task threshold_boundary(int moved_frames, int moved_beats);
    int held;
    longint at_threshold;
    longint above_threshold;
    held = moved_frames * moved_beats;
    threshold_probe(held, moved_frames, moved_beats, at_threshold);
    threshold_probe(held - 1, moved_frames, moved_beats, above_threshold);
    $display("BENCH backpressure: %0d beats held for pass two, %0d access frames taken at threshold %0d and %0d at %0d",
             held, at_threshold, held, above_threshold, held - 1);
    if (above_threshold >= at_threshold) begin
      bench_fail($sformatf("backpressure: access heads not withheld with %0d beats held and threshold %0d (%0d frames taken, %0d at threshold %0d)",
                           held, held - 1, above_threshold, at_threshold, held));
    end
  endtask

  task run_backpressure();
    longint start;
    longint mesh_in_beats;
    longint mesh_out_beats;
    longint access_frames;
    configure(0);
    install_peer(1);
    install_peer(2);
    install_peer(131);
    define_client("b0", 12'd80, 48'h02_B0_00_00_00_01, KIND_ANCHOR, 131);
    define_client("b1", 12'd80, 48'h02_B0_00_00_00_02, KIND_ANCHOR, 2);
    define_client("b2", 12'd81, 48'h02_B0_00_00_00_03, KIND_MOVED, 131, 0, 1);
    foreach (clients[name]) begin
      install_client(name);
    end
    $display("BENCH backpressure: long acc_out stalls with recirculation and misses");

    // long acc_out stalls
    mesh_sink.ready_percent = 70;
    start_traffic("backpressure", 3);
    acc_sink.blocked = 1;
    cycles(1500);
    acc_sink.blocked = 0;
    acc_sink.ready_percent = 30;
    cycles(800);
    acc_sink.blocked = 1;
    cycles(900);
    acc_sink.blocked = 0;
    acc_sink.ready_percent = 100;
    stop_traffic();
    drain(30000);
    mesh_sink.ready_percent = 100;

    // MOVED traffic at full rate while access frames fill mesh_out
    $display("BENCH backpressure: MOVED at full rate against access uplinks, threshold 16");
    reg_write(REG_RECIRC_THRESHOLD, 32'd16);
    start_traffic("fill", 3);
    cycles(400);
    start = cycle;
    mesh_in_beats = mesh_source.beats;
    mesh_out_beats = mesh_sink.beats;
    access_frames = acc_source.frames;
    cycles(2500);
    mesh_in_beats = rate(mesh_source.beats - mesh_in_beats, cycle - start);
    mesh_out_beats = rate(mesh_sink.beats - mesh_out_beats, cycle - start);
    access_frames = acc_source.frames - access_frames;
    stop_traffic();
    $display("BENCH backpressure: mesh_in %0d and mesh_out %0d beats per 1000 cycles, %0d access frames taken",
             mesh_in_beats, mesh_out_beats, access_frames);
    if (mesh_in_beats < 400) begin
      bench_fail($sformatf("backpressure: mesh ingress slowed to %0d beats per 1000 cycles behind access traffic",
                           mesh_in_beats));
    end
    drain();

    // one access miss in ten among forwarded frames
    $display("BENCH backpressure: one access miss in ten");
    reg_write(REG_RECIRC_THRESHOLD, 32'd64);
    start_traffic("one_in_ten", 3);
    cycles(300);
    start = cycle;
    mesh_out_beats = mesh_sink.beats;
    access_frames = acc_source.beats;
    cycles(3000);
    mesh_out_beats = rate(mesh_sink.beats - mesh_out_beats, cycle - start);
    access_frames = rate(acc_source.beats - access_frames, cycle - start);
    stop_traffic();
    $display("BENCH backpressure: with one miss in ten, mesh_out carries %0d and acc_in %0d beats per 1000 cycles",
             mesh_out_beats, access_frames);
    drain();

    // mesh buffer filled behind a stalled acc_out
    $display("BENCH backpressure: mesh buffer filled behind a stalled acc_out");
    mesh_buffer_fill();

    // recirculation threshold at its boundary
    $display("BENCH backpressure: recirculation threshold with mesh_out stalled");
    threshold_boundary(2, 20);
    threshold_boundary(3, 23);
    reg_write(REG_RECIRC_THRESHOLD, 32'd64);
    check_counters('{1, 2, 131});
  endtask

  //--------------------------------------------------------------------------------------------
  // shared set-up of the reset runs

  task reset_tables();
    configure(0);
    install_peer(1);
    install_peer(2);
    install_peer(131);
    define_client("r0", 12'd90, 48'h02_C0_00_00_00_01, KIND_ANCHOR, 2);
    define_client("t0", 12'd91, 48'h02_C0_00_00_00_02, KIND_ANCHOR, 131);
    define_client("t1", 12'd91, 48'h02_C0_00_00_00_03, KIND_ANCHOR, 2);
    define_client("t2", 12'd92, 48'h02_C0_00_00_00_04, KIND_ANCHOR, 131);
    foreach (clients[name]) begin
      install_client(name);
    end

    // written while traffic runs, so no traffic goes to it
    define_client("t4", 12'd93, 48'h02_C0_00_00_00_05, KIND_ANCHOR, 2);
  endtask

  // wait until both ingresses and both egresses are in mid-frame
  task wait_mid_frame(int limit = 3000);
    int waited;
    waited = 0;
    while (!(acc_source.busy && acc_source.beat_index > 1 && mesh_source.busy && mesh_source.beat_index > 1 &&
             acc_sink.open && mesh_sink.open)) begin
      @(posedge control.clk);
      if (++waited > limit) begin
        bench_fail("bench: traffic never had all four ports in mid-frame");
        return;
      end
    end
  endtask

  task check_status(logic expected, string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status !== {31'h0, expected}) begin
      bench_fail($sformatf("STATUS reads %h %s", status, when));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // core reset alone

  bit status_done = 0;

  task run_core_reset();
    longint cut;
    longint discarded;
    reset_tables();
    $display("BENCH core_reset: reset at the minimum length with every port in mid-frame");

    // mid-frame on every port, at the minimum length
    cut = 0;
    for (int i = 0; i < 3; i++) begin
      start_traffic("long", 2);
      wait_mid_frame();
      core_reset(i == 0 ? 8 : 8 + i * 5);
      stop_traffic();
      core_restart();
      drain();
      $display("BENCH core_reset: reset %0d done, %0d and %0d egress frames cut so far",
               i, acc_sink.cut_frames, mesh_sink.cut_frames);
      start_traffic("mixed", 2);
      cycles(200);
      stop_traffic();
      drain();
      reset_tables();
    end
    if (acc_sink.cut_frames == 0 || mesh_sink.cut_frames == 0) begin
      bench_fail("core_reset: no egress frame was cut by a reset");
    end

    // a second reset during the clear
    start_traffic("mixed", 2);
    cycles(300);
    core_reset(8);
    cycles(100);
    core_reset(8);
    stop_traffic();
    core_restart();
    drain();

    // a frame offered in the first cycle after rst_n rises waits for tready
    $display("BENCH core_reset: frames offered from the first cycle after rst_n rises");
    acc_source.enabled = 0;
    mesh_source.enabled = 0;
    send_native("r0", 200);
    send_mesh("r0", 2, 1, 200);
    send_native("r0", 100);
    send_mesh("r0", 2, 1, 100);
    @(posedge control.clk);
    #(period_ns * 0.3);
    control.rst_n = 0;
    repeat (8) @(posedge control.clk);
    #(period_ns * 0.6);
    control.rst_n = 1;
    acc_source.enabled = 1;
    mesh_source.enabled = 1;
    status_done = 0;
    fork
      begin
        logic [31:0] data;
        check_status(0, "while the core clears");
        reg_read(REG_ANCHOR_IPV4, data);
        if (data !== 32'h0) begin
          bench_fail($sformatf("ANCHOR_IPV4 reads %h after the core reset", data));
        end
        status_done = 1;
      end
    join_none
    discarded = discarded_frames;
    core_restart();
    drain();
    while (!status_done) begin
      @(posedge control.clk);
    end
    check_status(1, "after the clear");
    if (discarded_frames != discarded + 2) begin
      bench_fail("bench: the first frame on each ingress after the reset was not the one dropped");
    end

    // traffic recovers
    reset_tables();
    start_traffic("mixed", 2);
    cycles(500);
    stop_traffic();
    drain();
    check_counters('{2, 131});
  endtask

  //--------------------------------------------------------------------------------------------
  // core reset in each cycle of a register transfer

  task reset_during_transfer(logic [15:0] address, logic [31:0] value, int offset,
                                       output int outcome);
    logic [31:0] ignored;
    bit done;
    realtime request;
    realtime rise;
    done = 0;
    request = regs.request_time;
    fork
      regs.access(1, address, value, ignored, done);
    join_none
    while (regs.request_time == request) begin
      @(posedge control.clk);
    end
    repeat (offset) @(posedge control.clk);
    core_reset(8);
    for (int waited = 0; !done && waited < 20000; waited++) begin
      @(posedge control.clk);
    end
    if (!done) begin
      bench_fail($sformatf("no acknowledge for a write with the core reset %0d cycles into it", offset));
    end
    // Sort by the edge at which reg_ack rose: before rst_n fell (0, erased by the reset), up to 4
    // management cycles after it (1, either value), or later (2, kept).
    rise = regs.ack_time - (mgmt_half_high_ns + mgmt_half_low_ns);
    if (rise < core_fall_time) begin
      outcome = 0;
    end else if (rise <= core_fall_time + 4 * (mgmt_half_high_ns + mgmt_half_low_ns)) begin
      outcome = 1;
    end else begin
      outcome = 2;
    end
    while (core_in_reset && core_high_edges < 300) begin
      @(posedge control.clk);
    end
  endtask

  task run_core_reset_register();
    int length;
    int outcome;
    int counts[3];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] command;
    client_t client;
    realtime started;
    configure(0);

    // length of one core transfer
    started = $realtime;
    reg_write(REG_TABLE_DATA2, 32'h5555_0000);
    length = int'((regs.idle_time - started) / period_ns) + 4;
    $display("BENCH core_reset_reg: a core register write takes %0d core cycles", length);
    counts = '{0, 0, 0};

    // data register written with the core reset in each cycle of the transfer
    for (int offset = 0; offset <= length; offset++) begin
      value = 32'hA500_0000 | offset;
      reset_during_transfer(REG_TABLE_DATA2, value, offset, outcome);
      counts[outcome]++;
      reg_read(REG_TABLE_DATA2, data);
      if (outcome == 0 && data !== 32'h0) begin
        bench_fail($sformatf("reset %0d cycles into a write acknowledged before it: TABLE_DATA2 reads %h", offset, data));
      end else if (outcome == 2 && data !== value) begin
        bench_fail($sformatf("reset %0d cycles into a write acknowledged %0.1f ns after rst_n fell: TABLE_DATA2 reads %h",
                             offset, regs.ack_time - core_fall_time, data));
      end else if (outcome == 1 && data !== value && data !== 32'h0) begin
        bench_fail($sformatf("reset %0d cycles into a write: TABLE_DATA2 reads %h", offset, data));
      end
    end
    $display("BENCH core_reset_reg: data register, %0d acknowledged before the reset, %0d within 4 management cycles of it, %0d later",
             counts[0], counts[1], counts[2]);

    // table write command with the core reset in the transfer
    counts = '{0, 0, 0};
    model.core_reset();
    register_log.delete();
    define_client("c0", 12'd99, 48'h02_CC_00_00_00_01, KIND_ANCHOR, 2);
    client = clients["c0"];
    for (int offset = 0; offset <= length; offset += 3) begin
      logic [127:0] entry;
      entry = client_entry(client.vlan, client.mac, client.kind, client.peer);
      for (int w = 0; w < 4; w++) begin
        reg_write(REG_TABLE_DATA0 + 16'(4 * w), entry[32 * w +: 32]);
      end
      command = table_command(1, TABLE_CLIENT, client_index(client));
      reset_during_transfer(REG_TABLE_CMD, command, offset, outcome);
      counts[outcome]++;
      reg_read(REG_TABLE_CMD, data);
      if ((outcome == 0 && data !== 32'h0) || (outcome == 2 && data !== command) ||
          (data !== command && data !== 32'h0)) begin
        bench_fail($sformatf("reset %0d cycles into a table write (outcome %0d): TABLE_CMD reads %h",
                             offset, outcome, data));
      end
      reg_write(REG_TABLE_CMD, table_command(0, TABLE_CLIENT, client_index(client)));
      for (int w = 0; w < 4; w++) begin
        reg_read(REG_TABLE_DATA0 + 16'(4 * w), data);
        if (data !== 32'h0) begin
          bench_fail($sformatf("reset %0d cycles into a table write: entry word %0d reads %h", offset, w, data));
        end
      end
    end
    $display("BENCH core_reset_reg: table command, %0d acknowledged before the reset, %0d within 4 management cycles of it, %0d later",
             counts[0], counts[1], counts[2]);
    model.core_reset();
    register_log.delete();
    for (int w = 0; w < 8; w++) begin
      shadow_data[w] = 0;
      shadow_known[w] = 0;
    end

    // tables still work
    core_restart();
    reset_tables();
    start_traffic("mixed", 2);
    cycles(300);
    stop_traffic();
    drain();
  endtask

  //--------------------------------------------------------------------------------------------
  // management reset alone

  task run_mgmt_reset();
    int length;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    realtime started;
    reset_tables();
    $display("BENCH mgmt_reset: resets in mid-traffic");

    // traffic goes on through management resets
    start_traffic("mixed", 2);
    cycles(200);
    mgmt_reset(8);
    reg_read(REG_ANCHOR_IPV4, data);
    if (data !== ANCHOR_V4) begin
      bench_fail($sformatf("read raised in the first cycle after mgmt_rst_n rose gives %h", data));
    end
    cycles(300);
    mgmt_reset(11, 0.8);
    reg_check(REG_ID, "in the first cycle after the management reset");
    reg_check(REG_STATUS, "after the management reset");

    // length of one core transfer in management cycles
    started = $realtime;
    reg_write(REG_TABLE_DATA6, 32'h6666_0000);
    length = int'((regs.idle_time - started) / 4.0) + 2;
    $display("BENCH mgmt_reset: a core register write takes %0d management cycles", length);

    // management reset in each cycle of a transfer
    for (int offset = 0; offset <= length; offset++) begin
      logic [31:0] ignored;
      bit done;
      realtime request;
      reg_read(REG_TABLE_DATA6, previous);
      value = 32'h6600_0000 | offset;
      request = regs.request_time;
      done = 0;
      fork
        regs.access(1, REG_TABLE_DATA6, value, ignored, done);
      join_none
      while (regs.request_time == request) begin
        @(posedge control.mgmt_clk);
      end
      repeat (offset) @(posedge control.mgmt_clk);
      mgmt_reset(8);
      reg_read(REG_TABLE_DATA6, data);
      if (data !== previous && data !== value) begin
        bench_fail($sformatf("management reset %0d cycles into a write: TABLE_DATA6 reads %h", offset, data));
      end
      reg_write(REG_TABLE_DATA6, value);
      reg_check(REG_TABLE_DATA6, "after the write was issued again");
    end

    // a table command cut by a management reset, issued again
    for (int offset = 0; offset <= length; offset += 2) begin
      logic [31:0] ignored;
      bit done;
      realtime request;
      client_t client;
      logic [127:0] entry;
      client = clients["t4"];
      entry = client_entry(client.vlan, client.mac, client.kind, offset % 4 == 0 ? 2 : 131);
      for (int w = 0; w < 4; w++) begin
        if (!shadow_known[w] || shadow_data[w] != entry[32 * w +: 32]) begin
          reg_write(REG_TABLE_DATA0 + 16'(4 * w), entry[32 * w +: 32]);
        end
      end
      request = regs.request_time;
      done = 0;
      fork
        regs.access(1, REG_TABLE_CMD, table_command(1, TABLE_CLIENT, client_index(client)), ignored, done);
      join_none
      while (regs.request_time == request) begin
        @(posedge control.mgmt_clk);
      end
      repeat (offset) @(posedge control.mgmt_clk);
      mgmt_reset(8);
      reg_write(REG_TABLE_CMD, table_command(1, TABLE_CLIENT, client_index(client)));
      check_entry(TABLE_CLIENT, client_index(client));
    end

    // raise a request once the management reset acts, which must not be taken
    @(posedge control.mgmt_clk);
    #1.0;
    control.mgmt_rst_n = 0;
    regs.abandon = 1;
    repeat (RESET_EDGE - 1) @(posedge control.mgmt_clk);
    reg_port.reg_req <= 1'b1;
    reg_port.reg_we <= 1'b1;
    reg_port.reg_addr <= REG_TABLE_DATA5;
    reg_port.reg_wdata <= 32'hDEAD_BEEF;
    repeat (5) @(posedge control.mgmt_clk);
    reg_port.reg_req <= 1'b0;
    repeat (2) @(posedge control.mgmt_clk);
    #1.0;
    control.mgmt_rst_n = 1;
    regs.abandon = 0;
    reg_check(REG_TABLE_DATA5, "after a request raised during the management reset");
    stop_traffic();
    drain();
    check_counters('{2, 131});
  endtask

  //--------------------------------------------------------------------------------------------
  // both resets

  task run_both_resets();
    logic [31:0] data;
    reset_tables();
    $display("BENCH both_resets: both resets together at their minimum length in mid-traffic");

    // both together, with a register write in flight
    start_traffic("long", 2);
    wait_mid_frame();
    fork
      begin
        logic [31:0] ignored;
        bit done;
        regs.access(1, REG_TABLE_DATA4, 32'h4444_4444, ignored, done);
      end
    join_none
    mgmt_cycles(2);
    fork
      core_reset(8);
      mgmt_reset(8);
    join
    stop_traffic();
    reg_read(REG_TABLE_DATA3, data);
    if (data !== 32'h0) begin
      bench_fail($sformatf("TABLE_DATA3 reads %h after both resets", data));
    end
    reg_read(REG_TABLE_DATA4, data);
    if (data !== 32'h0 && data !== 32'h4444_4444) begin
      bench_fail($sformatf("TABLE_DATA4 reads %h after a write cut by both resets", data));
    end
    core_restart();
    drain();
    reset_tables();
    start_traffic("mixed", 2);
    cycles(300);
    stop_traffic();
    drain();

    // the management reset starts while the core clears
    $display("BENCH both_resets: management reset during the core clear");
    start_traffic("mixed", 2);
    cycles(200);
    core_reset(8);
    cycles(60);
    mgmt_reset(8);
    check_status(0, "during the core clear after a management reset");
    stop_traffic();
    core_restart();
    drain();
    check_status(1, "after the clear");

    // the core reset alone at the minimum length, with a request waiting
    reset_tables();
    start_traffic("mixed", 2);
    cycles(200);
    fork
      core_reset(8);
    join_none
    reg_check(REG_UDP_TTL, "while the core resets");
    stop_traffic();
    core_restart();
    drain();
    reset_tables();
    start_traffic("mixed", 2);
    cycles(300);
    stop_traffic();
    drain();
    check_counters('{2, 131});
  endtask
