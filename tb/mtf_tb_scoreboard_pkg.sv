// Egress scoreboard

package mtf_tb_scoreboard_pkg;

  import mtf_tb_pkg::*;
  import mtf_tb_stream_pkg::*;
  import mtf_model_pkg::mtf_model;
  import mtf_model_pkg::expected_frame_t;

  localparam int PORT_ACC = 0;
  localparam int PORT_MESH = 1;

  typedef struct {
    int              port;
    expected_frame_t frame;
  } prediction_t;

  typedef prediction_t prediction_list_t[$];

  typedef struct {
    expected_frame_t frame;
    int              group;
    int              choice;
    int              order;
  } slot_t;

  // Keep each queue in an object of its own, reached through a plain handle: queue methods called
  // on an array element picked by a variable index are lost in Verilator 5.046.
  class slot_queue;
    slot_t items[$];
  endclass

  typedef struct {
    int choices;
    int chosen;
    int ingress;
    int ingress_sequence;
    bit ordered;
  } group_t;

  class scoreboard;
    slot_queue queues[6];
    group_t groups[int];
    int next_group;
    int next_order;
    int last_matched[2][3];
    int old_latest[2];
    int new_earliest[2];
    longint matched[2];
    longint new_choices;
    longint old_choices;
    bit resync;

    function new();
      foreach (queues[i]) begin
        queues[i] = new();
      end
      next_group = 0;
      next_order = 0;
      matched[0] = 0;
      matched[1] = 0;
      new_choices = 0;
      old_choices = 0;
      resync = 0;
      reset_order();
    endfunction

    function void reset_order();
      for (int p = 0; p < 2; p++) begin
        for (int o = 0; o < 3; o++) begin
          last_matched[p][o] = -1;
        end
      end
      new_window();
    endfunction

    // start the old-then-new order check of another table write
    function void new_window();
      for (int p = 0; p < 2; p++) begin
        old_latest[p] = -1;
        new_earliest[p] = 32'h7FFF_FFFF;
      end
    endfunction

    static function string port_name(int port);
      return port == PORT_ACC ? "acc_out" : "mesh_out";
    endfunction

    static function bit same(expected_frame_t expected, seen_frame_t seen);
      if (expected.data.size() != seen.data.size()) begin
        return 0;
      end
      if (expected.tuser[30:0] != seen.tuser[30:0] || expected.bad != seen.bad) begin
        return 0;
      end
      foreach (expected.data[i]) begin
        if (expected.data[i] != seen.data[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function bit same_lists(prediction_list_t first, prediction_list_t second);
      if (first.size() != second.size()) begin
        return 0;
      end
      foreach (first[i]) begin
        seen_frame_t probe;
        if (first[i].port != second[i].port || first[i].frame.origin != second[i].frame.origin) begin
          return 0;
        end
        probe.data = second[i].frame.data;
        probe.tuser = second[i].frame.tuser;
        probe.bad = second[i].frame.bad;
        if (!same(first[i].frame, probe)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // add the outputs of one ingress frame; alternatives are old and new table contents
    function void expect_outcome(prediction_list_t old_outputs, prediction_list_t new_outputs,
                                 bit has_new, int ingress, int ingress_sequence, bit ordered = 1);
      group_t group;
      int id;
      id = next_group++;
      group.choices = (has_new && !same_lists(old_outputs, new_outputs)) ? 2 : 1;
      group.chosen = group.choices == 1 ? 0 : -1;
      group.ingress = ingress;
      group.ingress_sequence = ingress_sequence;
      group.ordered = ordered;
      groups[id] = group;
      add_slots(old_outputs, id, 0);
      if (group.choices == 2) begin
        add_slots(new_outputs, id, 1);
      end
    endfunction

    function void add_slots(prediction_list_t outputs, int group, int choice);
      foreach (outputs[i]) begin
        slot_t slot;
        slot_queue queue;
        int port;
        int origin;
        slot.frame = outputs[i].frame;
        slot.group = group;
        slot.choice = choice;
        slot.order = next_order++;
        port = outputs[i].port;
        origin = outputs[i].frame.origin;
        queue = queues[3 * port + origin];
        queue.items.push_back(slot);
      end
    endfunction

    // settle a group on one alternative and hold the old-then-new order of its ingress
    function void choose(int id, int choice);
      group_t group;
      group = groups[id];
      if (group.chosen == choice) begin
        return;
      end
      group.chosen = choice;
      groups[id] = group;
      if (choice == 0) begin
        old_choices++;
      end else begin
        new_choices++;
      end
      if (!group.ordered) begin
        return;
      end
      if (choice == 0) begin
        if (group.ingress_sequence > new_earliest[group.ingress]) begin
          bench_fail($sformatf("frame %0d saw the old entry after an earlier frame saw the new one",
                               group.ingress_sequence));
        end
        if (group.ingress_sequence > old_latest[group.ingress]) begin
          old_latest[group.ingress] = group.ingress_sequence;
        end
      end else begin
        if (group.ingress_sequence < old_latest[group.ingress]) begin
          bench_fail($sformatf("frame %0d saw the new entry before a later frame saw the old one",
                               group.ingress_sequence));
        end
        if (group.ingress_sequence < new_earliest[group.ingress]) begin
          new_earliest[group.ingress] = group.ingress_sequence;
        end
      end
    endfunction

    function bit dead(slot_t slot);
      int chosen;
      chosen = groups[slot.group].chosen;
      return chosen != -1 && chosen != slot.choice;
    endfunction

    // match one observed frame against the heads of the port's queues
    function bit match(int port, seen_frame_t seen, output int origin);
      origin = -1;
      for (int o = 0; o < 3; o++) begin
        slot_queue queue;
        int i;
        queue = queues[3 * port + o];
        i = 0;
        while (i < queue.items.size()) begin
          slot_t slot;
          slot = queue.items[i];
          if (dead(slot)) begin
            queue.items.delete(i);
            continue;
          end
          if (same(slot.frame, seen)) begin
            if (slot.order < last_matched[port][o]) begin
              bench_fail($sformatf("%s: frame left out of order within its source", port_name(port)));
            end
            last_matched[port][o] = slot.order;
            choose(slot.group, slot.choice);
            queue.items.delete(i);
            matched[port]++;
            origin = o;
            return 1;
          end
          if (groups[slot.group].chosen == -1) begin
            i++;
            continue;
          end
          break;
        end
      end
      report_mismatch(port, seen);
      if (resync) begin
        drop_head(port, seen);
      end
      return 0;
    endfunction

    // Drop the expected frame that a mismatched frame most likely stood for, so that the frames
    // behind it are judged against their own predictions. That is the queue head of the same
    // size, else the oldest head.
    function void drop_head(int port, seen_frame_t seen);
      int chosen_origin;
      int oldest;
      chosen_origin = -1;
      oldest = 32'h7FFF_FFFF;
      for (int o = 0; o < 3; o++) begin
        slot_queue queue;
        queue = queues[3 * port + o];
        while (queue.items.size() > 0 && dead(queue.items[0])) begin
          queue.items.delete(0);
        end
        if (queue.items.size() == 0) begin
          continue;
        end
        if (queue.items[0].frame.data.size() == seen.data.size()) begin
          chosen_origin = o;
          break;
        end
        if (queue.items[0].order < oldest) begin
          oldest = queue.items[0].order;
          chosen_origin = o;
        end
      end
      if (chosen_origin >= 0) begin
        slot_queue queue;
        queue = queues[3 * port + chosen_origin];
        queue.items.delete(0);
      end
    endfunction

    function void report_mismatch(int port, seen_frame_t seen);
      string text;
      text = $sformatf("%s: frame of %0d bytes, tuser %h, bad %0d, matches no expected frame\n  seen     %s",
                       port_name(port), seen.data.size(), seen.tuser, seen.bad, hex(seen.data));
      for (int o = 0; o < 3; o++) begin
        slot_queue queue;
        queue = queues[3 * port + o];
        foreach (queue.items[i]) begin
          slot_t slot;
          int first;
          slot = queue.items[i];
          if (dead(slot)) begin
            continue;
          end
          first = -1;
          for (int k = 0; k < slot.frame.data.size() && k < seen.data.size(); k++) begin
            if (slot.frame.data[k] != seen.data[k]) begin
              first = k;
              break;
            end
          end
          text = {text, $sformatf("\n  origin %0d: %0d bytes, tuser %h, bad %0d, first differing byte %0d\n  expected %s",
                                  o, slot.frame.data.size(), slot.frame.tuser, slot.frame.bad, first,
                                  hex(slot.frame.data))};
          break;
        end
      end
      bench_fail(text);
    endfunction

    // expected frames that must still leave
    function int outstanding();
      int count;
      count = 0;
      foreach (queues[q]) begin
        slot_queue queue;
        queue = queues[q];
        foreach (queue.items[i]) begin
          if (!dead(queue.items[i])) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int outstanding_on(int port);
      int count;
      count = 0;
      for (int o = 0; o < 3; o++) begin
        slot_queue queue;
        queue = queues[3 * port + o];
        foreach (queue.items[i]) begin
          if (!dead(queue.items[i])) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function void flush();
      foreach (queues[q]) begin
        slot_queue queue;
        queue = queues[q];
        queue.items.delete();
      end
      groups.delete();
      reset_order();
    endfunction

    function void final_check();
      for (int p = 0; p < 2; p++) begin
        for (int o = 0; o < 3; o++) begin
          slot_queue queue;
          queue = queues[3 * p + o];
          foreach (queue.items[i]) begin
            slot_t slot;
            slot = queue.items[i];
            if (dead(slot)) begin
              continue;
            end
            if (groups[slot.group].chosen == -1) begin
              bench_fail($sformatf("%s: neither the old nor the new outcome of a frame left", port_name(p)));
            end else begin
              bench_fail($sformatf("%s: expected frame of %0d bytes (origin %0d) never left\n  expected %s",
                                   port_name(p), slot.frame.data.size(), o, hex(slot.frame.data)));
            end
          end
        end
      end
    endfunction
  endclass

endpackage
