// Access-to-mesh payload path

module mtf_payload_a2m
  import mtf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        a2m_result_valid,
  input  result_t                     a2m_result,
  output logic                        a2m_result_pop,

  output logic                        acc_rd_enable,
  output logic [BUFFER_ADDR_BITS-1:0] acc_rd_address,
  input  logic [DATA_BITS-1:0]        acc_rd_data,
  input  logic                        acc_rd_last,
  input  logic [5:0]                  acc_rd_bytes,
  input  logic [7:0]                  acc_rd_written,
  output logic [7:0]                  acc_rd_tail,

  output logic                        recirc_rd_enable,
  output logic [BUFFER_ADDR_BITS-1:0] recirc_rd_address,
  input  logic [DATA_BITS-1:0]        recirc_rd_data,
  input  logic                        recirc_rd_last,
  input  logic [5:0]                  recirc_rd_bytes,
  input  logic [7:0]                  recirc_rd_written,
  output logic [7:0]                  recirc_rd_tail,

  output logic                        a2m_mesh_valid,
  input  logic                        a2m_mesh_ready,
  output logic [DATA_BITS-1:0]        a2m_mesh_data,
  output logic [KEEP_BITS-1:0]        a2m_mesh_keep,
  output logic                        a2m_mesh_last,
  output logic [31:0]                 a2m_mesh_user,

  output logic                        a2m_host_valid,
  input  logic                        a2m_host_ready,
  output logic [DATA_BITS-1:0]        a2m_host_data,
  output logic [KEEP_BITS-1:0]        a2m_host_keep,
  output logic                        a2m_host_last,
  output logic [31:0]                 a2m_host_user,

  output logic                        tx_update_valid,
  output logic [7:0]                  tx_update_peer,
  output logic [11:0]                 tx_update_bytes,
  output logic                        fragment_sent,
  output logic                        acc_length_error
);

  // frame tag carried on every output beat
  typedef struct packed {
    logic        tx_count;
    logic [7:0]  tx_peer;
    logic        fragment;
    logic        access;
  } tag_t;

  localparam logic [1:0] STREAM_MESH = 2'd0;
  localparam logic [1:0] STREAM_HOST = 2'd1;

  // The receive counter and recirculation fields belong to the other direction.
  /* verilator lint_off UNUSEDSIGNAL */
  result_t       result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          fragment;
  logic          open;
  logic          job_valid;
  logic          job_take;
  logic [6:0]    header_length;
  logic [1023:0] header;
  logic [11:0]   payload_start;
  logic [11:0]   payload_end;
  logic          new_frame;
  logic          end_frame;
  tag_t          tag;

  logic          piece_valid;
  logic          piece_first;
  logic          piece_last;
  logic [6:0]    piece_header_length;
  logic [1023:0] piece_header;
  logic [11:0]   piece_payload_start;
  logic [11:0]   piece_payload_end;

  assign result = a2m_result;
  assign fragment = result.fragment;
  assign open = result.use_received_length;

  // cut fragmented results into pieces
  mtf_fragmenter u_fragmenter (
    .clk                    (clk),
    .rst                    (rst),
    .result_valid           (a2m_result_valid && fragment),
    .template_bytes         (result.template_bytes),
    .skip                   (result.skip),
    .slice_bytes            (result.slice_bytes),
    .outer_ipv6             (result.outer_ipv6),
    .outer_capwap           (result.outer_capwap),
    .outer_partial_checksum (result.outer_partial_checksum),
    .inner_total_length     (result.inner_ip.total_length),
    .inner_header           (result.inner_ip.header),
    .piece_valid            (piece_valid),
    .piece_take             (job_take && fragment),
    .piece_first            (piece_first),
    .piece_last             (piece_last),
    .piece_header_length    (piece_header_length),
    .piece_header           (piece_header),
    .piece_payload_start    (piece_payload_start),
    .piece_payload_end      (piece_payload_end)
  );

  // offer the whole frame, or the next piece of it
  // The piece fields are chosen by the fragmenter's own ready flag, which comes from a flop, rather than
  // by the fragment bit of the result, which would fan out late across the whole header.
  always_comb begin
    job_valid = a2m_result_valid && (!fragment || piece_valid);
    if (piece_valid) begin
      header_length = piece_header_length;
      header = piece_header;
      payload_start = piece_payload_start;
      payload_end = piece_payload_end;
      new_frame = piece_first;
      end_frame = piece_last;
    end else begin
      header_length = result.template_length;
      header = {256'd0, result.template_bytes};
      payload_start = {5'd0, result.skip};
      payload_end = result.frame_end;
      new_frame = 1'b1;
      end_frame = 1'b1;
    end
    tag.tx_count = result.tx_count;
    tag.tx_peer = result.tx_peer;
    tag.fragment = piece_valid;
    tag.access = result.source == SOURCE_ACCESS;
  end

  assign a2m_result_pop = job_take && (!fragment || piece_last);

  logic                 read_enable;
  logic                 read_source;
  logic [6:0]           read_address;
  logic                 read_select;
  logic                 out_valid;
  logic                 out_ready;
  logic [255:0]         out_data;
  logic [31:0]          out_keep;
  logic                 out_last;
  logic [31:0]          out_user;
  logic [1:0]           out_dest;
  tag_t                 out_tag;
  logic [11:0]          out_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 emit_valid;
  logic                 emit_first;
  logic [1:0]           emit_dest;
  logic                 active_extra;
  logic [11:0]          active_length;
  logic [1023:0]        active_header;
  /* verilator lint_on UNUSEDSIGNAL */

  // realign the frames of both buffers
  mtf_realign #(
    .SOURCES    (2),
    .TAG_BITS   ($bits(tag_t)),
    .EXTRA_BITS (1)
  ) u_realign (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_take          (job_take),
    .job_source        (result.source == SOURCE_RECIRC),
    .job_start         (result.buffer_start),
    .job_new_frame     (new_frame),
    .job_end_frame     (end_frame),
    .job_open          (open),
    .job_check         (!open && end_frame),
    .job_mark_excess   (result.mark_excess),
    .job_header_length (header_length),
    .job_header        (header),
    .job_payload_start (payload_start),
    .job_payload_end   (payload_end),
    .job_stated_end    (result.frame_end),
    .job_user          (result.tuser),
    .job_dest          ((result.dest == DEST_MESH) ? STREAM_MESH : STREAM_HOST),
    .job_wait_start    (1'b0),
    .job_tag           (tag),
    .job_extra         (1'b0),
    .read_enable       (read_enable),
    .read_source       (read_source),
    .read_address      (read_address),
    .read_select       (read_select),
    .read_data         (read_select ? recirc_rd_data : acc_rd_data),
    .read_last         (read_select ? recirc_rd_last : acc_rd_last),
    .read_bytes        (read_select ? recirc_rd_bytes : acc_rd_bytes),
    .written           ({recirc_rd_written, acc_rd_written}),
    .tail              ({recirc_rd_tail, acc_rd_tail}),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_user          (out_user),
    .out_dest          (out_dest),
    .out_tag           (out_tag),
    .out_length        (out_length),
    .start_block       (1'b0),
    .emit_valid        (emit_valid),
    .emit_first        (emit_first),
    .emit_dest         (emit_dest),
    .active_extra      (active_extra),
    .active_length     (active_length),
    .active_header     (active_header)
  );

  assign acc_rd_enable = read_enable && !read_source;
  assign acc_rd_address = read_address;
  assign recirc_rd_enable = read_enable && read_source;
  assign recirc_rd_address = read_address;

  // steer beats to the mesh egress or to the host
  assign a2m_mesh_valid = out_valid && out_dest == STREAM_MESH;
  assign a2m_mesh_data = out_data;
  assign a2m_mesh_keep = out_keep;
  assign a2m_mesh_last = out_last;
  assign a2m_mesh_user = out_user;
  assign a2m_host_valid = out_valid && out_dest == STREAM_HOST;
  assign a2m_host_data = out_data;
  assign a2m_host_keep = out_keep;
  assign a2m_host_last = out_last;
  assign a2m_host_user = out_user;
  assign out_ready = (out_dest == STREAM_MESH) ? a2m_mesh_ready : a2m_host_ready;

  logic frame_sent;

  assign frame_sent = out_valid && out_ready && out_last;

  // count each frame as its last beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_update_valid <= 1'b0;
      fragment_sent <= 1'b0;
      acc_length_error <= 1'b0;
    end else begin
      tx_update_valid <= frame_sent && out_dest == STREAM_MESH && out_tag.tx_count;
      fragment_sent <= frame_sent && out_dest == STREAM_MESH && out_tag.fragment;
      acc_length_error <= frame_sent && out_tag.access && out_user[31];
    end
  end

  always_ff @(posedge clk) begin
    tx_update_peer <= out_tag.tx_peer;
    tx_update_bytes <= out_length;
  end

endmodule
