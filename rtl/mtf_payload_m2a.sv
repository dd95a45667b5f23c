// Mesh-to-access payload path

module mtf_payload_m2a
  import mtf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        m2a_result_valid,
  input  result_t                     m2a_result,
  output logic                        m2a_result_pop,

  output logic                        mesh_rd_enable,
  output logic [BUFFER_ADDR_BITS-1:0] mesh_rd_address,
  input  logic [DATA_BITS-1:0]        mesh_rd_data,
  input  logic                        mesh_rd_last,
  input  logic [5:0]                  mesh_rd_bytes,
  input  logic [7:0]                  mesh_rd_written,
  output logic [7:0]                  mesh_rd_tail,

  output logic                        recirc_wr_valid,
  output logic [DATA_BITS-1:0]        recirc_wr_data,
  output logic                        recirc_wr_last,
  output logic [5:0]                  recirc_wr_bytes,
  input  logic [BUFFER_POINTER_BITS-1:0] recirc_wr_pointer,
  input  logic [7:0]                  recirc_wr_free,

  output logic                        recirc_head_valid,
  output head_t                       recirc_head,
  input  logic                        recirc_head_ready,

  output logic                        m2a_access_valid,
  input  logic                        m2a_access_ready,
  output logic [DATA_BITS-1:0]        m2a_access_data,
  output logic [KEEP_BITS-1:0]        m2a_access_keep,
  output logic                        m2a_access_last,
  output logic [31:0]                 m2a_access_user,

  output logic                        rx_update_valid,
  output logic [7:0]                  rx_update_peer,
  output logic [11:0]                 rx_update_bytes,
  output logic                        mesh_length_error
);

  // frame tag carried on every output beat
  typedef struct packed {
    logic        rx_count;
    logic [7:0]  rx_peer;
    logic [11:0] rx_bytes;
  } tag_t;

  // head fields kept with the job for pass two
  typedef struct packed {
    inner_ip_t   inner_ip;
    logic [7:0]  peer;
    logic [11:0] vlan;
  } extra_t;

  localparam logic [1:0] STREAM_ACCESS = 2'd0;
  localparam logic [1:0] STREAM_RECIRC = 2'd1;

  // The transmit counter and fragment fields belong to the other direction.
  /* verilator lint_off UNUSEDSIGNAL */
  result_t      result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         open;
  tag_t         tag;
  extra_t       extra;

  assign result = m2a_result;

  // A host frame from the mesh side ends at its own last beat and is never marked.
  assign open = result.use_received_length || result.host;

  // collect the counter tag and the pass-two fields
  always_comb begin
    tag.rx_count = result.rx_count;
    tag.rx_peer = result.rx_peer;
    tag.rx_bytes = result.rx_bytes;
    extra.inner_ip = result.inner_ip;
    extra.peer = result.recirc_peer;
    extra.vlan = result.recirc_vlan;
  end

  logic          job_take;
  logic          out_valid;
  logic          out_ready;
  logic [255:0]  out_data;
  logic [31:0]   out_keep;
  logic          out_last;
  logic [31:0]   out_user;
  logic [1:0]    out_dest;
  tag_t          out_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]   out_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          start_block;
  logic          emit_valid;
  logic          emit_first;
  logic [1:0]    emit_dest;
  extra_t        active_extra;
  logic [11:0]   active_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1023:0] active_header;
  logic          read_source;
  logic          read_select;
  /* verilator lint_on UNUSEDSIGNAL */

  // realign the frames of the mesh buffer
  mtf_realign #(
    .SOURCES     (1),
    .TAG_BITS    ($bits(tag_t)),
    .EXTRA_BITS  ($bits(extra_t)),
    .HEADER_BITS (TEMPLATE_BYTES * 8)
  ) u_realign (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .job_valid         (m2a_result_valid),
    .job_take          (job_take),
    .job_source        (1'b0),
    .job_start         (result.buffer_start),
    .job_new_frame     (1'b1),
    .job_end_frame     (1'b1),
    .job_open          (open),
    .job_check         (!open),
    .job_mark_excess   (result.mark_excess),
    .job_header_length (result.template_length),
    .job_header        ({256'd0, result.template_bytes}),
    .job_payload_start ({5'd0, result.skip}),
    .job_payload_end   (result.frame_end),
    .job_stated_end    (result.frame_end),
    .job_user          ({result.tuser[30:12], 12'd0}),
    .job_dest          ((result.dest == DEST_RECIRC) ? STREAM_RECIRC : STREAM_ACCESS),
    .job_wait_start    (result.dest == DEST_RECIRC),
    .job_tag           (tag),
    .job_extra         (extra),
    .read_enable       (mesh_rd_enable),
    .read_source       (read_source),
    .read_address      (mesh_rd_address),
    .read_select       (read_select),
    .read_data         (mesh_rd_data),
    .read_last         (mesh_rd_last),
    .read_bytes        (mesh_rd_bytes),
    .written           (mesh_rd_written),
    .tail              (mesh_rd_tail),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_user          (out_user),
    .out_dest          (out_dest),
    .out_tag           (out_tag),
    .out_length        (out_length),
    .start_block       (start_block),
    .emit_valid        (emit_valid),
    .emit_first        (emit_first),
    .emit_dest         (emit_dest),
    .active_extra      (active_extra),
    .active_length     (active_length),
    .active_header     (active_header)
  );

  assign m2a_result_pop = job_take;

  // count the bytes of a contiguous keep
  function automatic logic [5:0] keep_bytes(input logic [31:0] keep);
    logic [5:0] count;
    count = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (keep[lane]) begin
        count = 6'(lane + 1);
      end
    end
    return count;
  endfunction

  logic recirc_write;

  // A short frame is written one byte short, so that pass two finds it short and marks it too. The
  // byte dropped is past the received end and was sent as zero, so pass two restores it exactly.
  assign recirc_write = out_valid && out_dest == STREAM_RECIRC && recirc_wr_free >= 8'd2;
  assign recirc_wr_valid = recirc_write;
  assign recirc_wr_data = out_data;
  assign recirc_wr_last = out_last;
  assign recirc_wr_bytes = keep_bytes(out_keep) - {5'd0, out_last && out_user[31]};

  // steer beats to the access egress
  assign m2a_access_valid = out_valid && out_dest == STREAM_ACCESS;
  assign m2a_access_data = out_data;
  assign m2a_access_keep = out_keep;
  assign m2a_access_last = out_last;
  assign m2a_access_user = out_user;
  assign out_ready = (out_dest == STREAM_RECIRC) ? recirc_write : m2a_access_ready;

  // count recirculation beats merged but not yet written
  logic [1:0] recirc_queued;
  logic       head_push;
  logic [1:0] head_count;
  logic       head_pop;
  head_t      head;

  assign head_push = emit_valid && emit_first && emit_dest == STREAM_RECIRC;
  assign head_pop = recirc_head_valid && recirc_head_ready;
  assign start_block = head_count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      recirc_queued <= 2'd0;
      head_count <= 2'd0;
    end else begin
      recirc_queued <= recirc_queued + 2'(emit_valid && emit_dest == STREAM_RECIRC) - 2'(recirc_write);
      head_count <= head_count + 2'(head_push) - 2'(head_pop);
    end
  end

  // build the pass-two head as the first beat is merged
  always_comb begin
    head.source = SOURCE_RECIRC;
    head.head_class = CLASS_RECIRC;
    head.buffer_start = recirc_wr_pointer + {6'd0, recirc_queued};
    head.stated_length = active_length;
    head.use_received_length = 1'b0;
    head.reason = REASON_NONE;
    for (int k = 0; k < 6; k++) begin
      head.inner_destination[47-8*k -: 8] = active_header[8*k +: 8];
      head.inner_source[47-8*k -: 8] = active_header[8*(6+k) +: 8];
    end
    head.key = {active_extra.vlan, head.inner_destination};
    head.vlan = active_extra.vlan;
    head.rest_offset = 7'd12;
    head.inner_length = active_length;
    head.inner_ip = active_extra.inner_ip;
    head.peer_q = active_extra.peer;
    head.tuser = 32'd0;
  end

  mtf_head_fifo #(
    .WIDTH       ($bits(head_t)),
    .DEPTH       (2),
    .EARLY_GATES (1'b1)
  ) u_head_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (head_push),
    .push_data (head),
    .valid     (recirc_head_valid),
    .data      (recirc_head),
    .pop       (head_pop)
  );

  logic frame_sent;

  assign frame_sent = out_valid && out_ready && out_last;

  // count each frame as it is delivered or written
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_update_valid <= 1'b0;
      mesh_length_error <= 1'b0;
    end else begin
      rx_update_valid <= frame_sent && out_tag.rx_count;
      mesh_length_error <= frame_sent && out_user[31];
    end
  end

  always_ff @(posedge clk) begin
    rx_update_peer <= out_tag.rx_peer;
    rx_update_bytes <= out_tag.rx_bytes;
  end

endmodule
