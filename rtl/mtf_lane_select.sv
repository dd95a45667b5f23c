// Client entry kind check and field select

module mtf_lane_select (
  input  logic [3:0]       first,
  input  logic [3:0][1:0]  way_kind,
  input  logic [3:0][7:0]  way_peer_index,
  input  logic [3:0][8:0]  way_ap_index,
  input  logic [3:0][7:0]  way_receive_peer,
  input  logic             access_ap,
  input  logic             access_native,
  input  logic             mesh_anchor,
  input  logic             mesh_foreign,
  output logic             hit,
  output logic             wrong_kind,
  output logic             to_peer,
  output logic             to_ap,
  output logic             deliver,
  output logic             moved,
  output logic [7:0]       peer_index,
  output logic [8:0]       ap_index,
  output logic [7:0]       receive_peer
);

  import mtf_pkg::*;

  logic [3:0] way_to_peer;
  logic [3:0] way_to_ap;
  logic [3:0] way_deliver;
  logic [3:0] way_moved;
  logic [3:0] way_usable;

  // decode what each way's kind allows
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_to_peer[w] = (access_ap & (way_kind[w] == KIND_FOREIGN)) | (access_native & (way_kind[w] == KIND_ANCHOR));
      way_to_ap[w] = mesh_foreign & (way_kind[w] == KIND_FOREIGN);
      way_deliver[w] = mesh_anchor & (way_kind[w] == KIND_ANCHOR);
      way_moved[w] = mesh_foreign & (way_kind[w] == KIND_MOVED);
      way_usable[w] = way_to_peer[w] | way_to_ap[w] | way_deliver[w] | way_moved[w];
    end
  end

  // select the outcome and fields of the hitting way
  always_comb begin
    hit = |first;
    wrong_kind = 1'b0;
    to_peer = 1'b0;
    to_ap = 1'b0;
    deliver = 1'b0;
    moved = 1'b0;
    peer_index = '0;
    ap_index = '0;
    receive_peer = '0;
    for (int w = 0; w < 4; w++) begin
      wrong_kind = wrong_kind | (first[w] & ~way_usable[w]);
      to_peer = to_peer | (first[w] & way_to_peer[w]);
      to_ap = to_ap | (first[w] & way_to_ap[w]);
      deliver = deliver | (first[w] & way_deliver[w]);
      moved = moved | (first[w] & way_moved[w]);
      peer_index = peer_index | ({8{first[w]}} & way_peer_index[w]);
      ap_index = ap_index | ({9{first[w]}} & way_ap_index[w]);
      receive_peer = receive_peer | ({8{first[w]}} & way_receive_peer[w]);
    end
  end

endmodule
