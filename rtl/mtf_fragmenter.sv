// Inner IPv4 fragmenter

module mtf_fragmenter
  import mtf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        result_valid,
  input  logic [TEMPLATE_BYTES*8-1:0] template_bytes,
  input  logic [6:0]                  skip,
  input  logic [11:0]                 slice_bytes,
  input  logic                        outer_ipv6,
  input  logic                        outer_capwap,
  input  logic [16:0]                 outer_partial_checksum,
  input  logic [15:0]                 inner_total_length,
  input  logic [159:0]                inner_header,

  output logic                        piece_valid,
  input  logic                        piece_take,
  output logic                        piece_first,
  output logic                        piece_last,
  output logic [6:0]                  piece_header_length,
  output logic [1023:0]               piece_header,
  output logic [11:0]                 piece_payload_start,
  output logic [11:0]                 piece_payload_end
);

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_SLICE = 3'd1;
  localparam logic [2:0] STEP_LENGTH = 3'd2;
  localparam logic [2:0] STEP_SUM = 3'd3;
  localparam logic [2:0] STEP_READY = 3'd4;

  // fold a ones' complement sum to 16 bits and invert it
  function automatic logic [15:0] checksum_of(input logic [19:0] sum);
    logic [16:0] once;
    logic [15:0] twice;
    once = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    twice = once[15:0] + {15'd0, once[16]};
    return ~twice;
  endfunction

  // read a 16-bit word of the inner IPv4 header
  function automatic logic [15:0] inner_word(input logic [159:0] header, input int index);
    return header[159-16*index -: 16];
  endfunction

  logic [2:0]  step;
  logic [11:0] offset;
  logic        first;
  logic [11:0] slice;
  logic        last;
  logic [15:0] inner_words [8];
  logic [17:0] inner_pair [3];
  logic [19:0] inner_base;
  logic [15:0] inner_total;
  logic [15:0] fragment_word;
  logic [15:0] outer_total;
  logic [19:0] outer_sum;
  logic [15:0] inner_checksum;
  logic [15:0] outer_checksum;
  logic [11:0] payload_start;
  logic [11:0] payload_end;

  logic        ipv6;
  logic        capwap;
  logic [11:0] slice_limit;
  logic [11:0] remaining;
  logic [11:0] start_base;
  logic [11:0] piece_base;
  logic [16:0] partial_checksum;
  logic        slice_short;
  logic [6:0]  template_length;
  logic [6:0]  outer_bytes;
  logic [15:0] original_fragment;

  assign slice_short = remaining <= slice_limit;
  assign original_fragment = inner_words[7];

  // size the template and the outer IP and tunnel headers
  always_comb begin
    case ({ipv6, capwap})
      2'b00: template_length = 7'd56;
      2'b01: template_length = 7'd70;
      2'b10: template_length = 7'd76;
      default: template_length = 7'd90;
    endcase
    outer_bytes = template_length - 7'd34;
  end

  // step through slice, lengths and checksums for each piece
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (result_valid) begin
            step <= STEP_SLICE;
          end
        end
        STEP_SLICE: begin
          step <= STEP_LENGTH;
        end
        STEP_LENGTH: begin
          step <= STEP_SUM;
        end
        STEP_SUM: begin
          step <= STEP_READY;
        end
        default: begin
          if (piece_take) begin
            step <= last ? STEP_IDLE : STEP_SLICE;
          end
        end
      endcase
    end
  end

  // compute the fields of the piece
  // The result's fields are copied while idle, because they arrive late from the result queue and
  // hold still until the last piece is taken. The bytes still to send count down beside the
  // offset, so that a slice needs only a compare.
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE) begin
      offset <= 12'd0;
      first <= 1'b1;
      remaining <= 12'(inner_total_length - 16'd20);
    end
    if (step == STEP_READY && piece_take) begin
      offset <= offset + slice_limit;
      first <= 1'b0;
      remaining <= remaining - slice_limit;
    end

    // take the outer layout and the inner header words that every piece shares
    if (step == STEP_IDLE) begin
      ipv6 <= outer_ipv6;
      capwap <= outer_capwap;
      slice_limit <= slice_bytes;
      start_base <= {5'd0, skip} + 12'd22;
      partial_checksum <= outer_partial_checksum;
      inner_words[0] <= inner_word(inner_header, 0);
      inner_words[1] <= inner_word(inner_header, 2);
      inner_words[2] <= inner_word(inner_header, 4);
      inner_words[3] <= inner_word(inner_header, 6);
      inner_words[4] <= inner_word(inner_header, 7);
      inner_words[5] <= inner_word(inner_header, 8);
      inner_words[6] <= inner_word(inner_header, 9);
      inner_words[7] <= inner_word(inner_header, 3);
    end

    // cut the slice and sum the shared header words
    if (step == STEP_SLICE) begin
      last <= slice_short;
      slice <= slice_short ? remaining : slice_limit;
      piece_base <= start_base + offset;
      inner_pair[0] <= {2'd0, inner_words[0]} + {2'd0, inner_words[1]} + {2'd0, inner_words[2]};
      inner_pair[1] <= {2'd0, inner_words[3]} + {2'd0, inner_words[4]};
      inner_pair[2] <= {2'd0, inner_words[5]} + {2'd0, inner_words[6]};
    end

    // set the lengths and the fragment offset
    if (step == STEP_LENGTH) begin
      inner_base <= {2'd0, inner_pair[0]} + {2'd0, inner_pair[1]} + {2'd0, inner_pair[2]};
      inner_total <= 16'd20 + {4'd0, slice};
      fragment_word <= {original_fragment[15:14], last ? original_fragment[13] : 1'b1,
                        original_fragment[12:0] + {4'd0, offset[11:3]}};
      outer_total <= {9'd0, outer_bytes} + 16'd38 + {4'd0, slice};
      outer_sum <= {3'd0, partial_checksum} + {13'd0, outer_bytes} + 20'd38 + {8'd0, slice};
      payload_start <= piece_base;
      payload_end <= piece_base + slice;
    end

    // fold the checksums
    if (step == STEP_SUM) begin
      inner_checksum <= checksum_of(inner_base + {4'd0, inner_total} + {4'd0, fragment_word});
      outer_checksum <= checksum_of(outer_sum);
    end
  end

  assign piece_valid = step == STEP_READY;
  assign piece_first = first;
  assign piece_last = last;
  assign piece_header_length = template_length + 7'd22;
  assign piece_payload_start = payload_start;
  assign piece_payload_end = payload_end;

  // patch the outer lengths and checksum into the template
  logic [7:0] outer [TEMPLATE_BYTES];
  logic [15:0] outer_payload;

  assign outer_payload = outer_total - (ipv6 ? 16'd40 : 16'd20);

  always_comb begin
    for (int k = 0; k < TEMPLATE_BYTES; k++) begin
      outer[k] = template_bytes[8*k +: 8];
    end
    if (ipv6) begin
      outer[22] = outer_payload[15:8];
      outer[23] = outer_payload[7:0];
      if (capwap) begin
        outer[62] = outer_payload[15:8];
        outer[63] = outer_payload[7:0];
      end
    end else begin
      outer[20] = outer_total[15:8];
      outer[21] = outer_total[7:0];
      outer[28] = outer_checksum[15:8];
      outer[29] = outer_checksum[7:0];
      if (capwap) begin
        outer[42] = outer_payload[15:8];
        outer[43] = outer_payload[7:0];
      end
    end
  end

  // build the EtherType and the inner IPv4 header of the piece
  logic [7:0] inner [22];

  always_comb begin
    inner[0] = 8'h08;
    inner[1] = 8'h00;
    for (int k = 0; k < 20; k++) begin
      inner[2+k] = inner_header[159-8*k -: 8];
    end
    inner[4] = inner_total[15:8];
    inner[5] = inner_total[7:0];
    inner[8] = fragment_word[15:8];
    inner[9] = fragment_word[7:0];
    inner[12] = inner_checksum[15:8];
    inner[13] = inner_checksum[7:0];
  end

  // place the inner header right after the template
  always_comb begin
    piece_header = '0;
    for (int k = 0; k < TEMPLATE_BYTES; k++) begin
      if (7'(k) < template_length) begin
        piece_header[8*k +: 8] = outer[k];
      end
    end
    for (int k = 0; k < 22; k++) begin
      case ({ipv6, capwap})
        2'b00: piece_header[8*(56+k) +: 8] = inner[k];
        2'b01: piece_header[8*(70+k) +: 8] = inner[k];
        2'b10: piece_header[8*(76+k) +: 8] = inner[k];
        default: piece_header[8*(90+k) +: 8] = inner[k];
      endcase
    end
  end

endmodule
