// Scan shift testbench

`timescale 1ns/1ps

module mtf_scan_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 128;
  localparam real SHIFT_PERIOD = 5.0;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic acc_in_tready;
  logic [255:0] acc_out_tdata;
  logic [31:0] acc_out_tkeep;
  logic acc_out_tlast;
  logic [31:0] acc_out_tuser;
  logic acc_out_tvalid;
  logic mesh_in_tready;
  logic [255:0] mesh_out_tdata;
  logic [31:0] mesh_out_tkeep;
  logic mesh_out_tlast;
  logic [31:0] mesh_out_tuser;
  logic mesh_out_tvalid;
  logic [31:0] reg_rdata;
  logic reg_ack;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int errors = 0;
  int checked = 0;
  int longest = 0;

  mtf dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (1'b1),
    .acc_in_tdata    (256'h0),
    .acc_in_tkeep    (32'h0),
    .acc_in_tlast    (1'b0),
    .acc_in_tuser    (32'h0),
    .acc_in_tvalid   (1'b0),
    .acc_in_tready   (acc_in_tready),
    .acc_out_tdata   (acc_out_tdata),
    .acc_out_tkeep   (acc_out_tkeep),
    .acc_out_tlast   (acc_out_tlast),
    .acc_out_tuser   (acc_out_tuser),
    .acc_out_tvalid  (acc_out_tvalid),
    .acc_out_tready  (1'b1),
    .mesh_in_tdata   (256'h0),
    .mesh_in_tkeep   (32'h0),
    .mesh_in_tlast   (1'b0),
    .mesh_in_tuser   (32'h0),
    .mesh_in_tvalid  (1'b0),
    .mesh_in_tready  (mesh_in_tready),
    .mesh_out_tdata  (mesh_out_tdata),
    .mesh_out_tkeep  (mesh_out_tkeep),
    .mesh_out_tlast  (mesh_out_tlast),
    .mesh_out_tuser  (mesh_out_tuser),
    .mesh_out_tvalid (mesh_out_tvalid),
    .mesh_out_tready (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (16'h0),
    .reg_wdata       (32'h0),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks come from the tester, in phase
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    mgmt_clk = ~mgmt_clk;
  end

  // Read the traced chains
  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: bad entry for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "SCAN FAIL: %0d chains in %s, %0d expected", count, path, CHAINS);
    end
  endtask

  // Pattern bit for one chain and shift cycle
  // Alternating bits come first, then a single one that walks in from a place of its own in each
  // chain, then a pseudo-random stream seeded by the chain number.
  function automatic bit pattern_bit(int chain, int cycle);
    int phase = cycle / PATTERN_BITS;
    int offset = cycle % PATTERN_BITS;
    logic [31:0] state;
    case (phase)
      0: return bit'((offset + chain) % 2);
      1: return offset == 8 + 4 * chain;
      2: begin
        state = 32'h9e3779b9 ^ (chain * 32'h01000193) ^ (offset * 32'h85ebca6b);
        state = state ^ (state >> 15);
        state = state * 32'h2c1b3c6d;
        state = state ^ (state >> 12);
        return state[7];
      end
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    string path;
    int total_cycles;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    read_chains(path);
    total_cycles = 3 * PATTERN_BITS + longest;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, total_cycles, SHIFT_PERIOD);

    // Shift and compare
    // scan_in changes at the falling edge. The bit driven before rising edge n leaves the chain after
    // edge n + length - 1, so scan_out is read at the falling edge that follows.
    @(negedge clk);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int source = cycle - length[chain];
          if (source >= 0 && source < 3 * PATTERN_BITS) begin
            automatic bit expected = sent[chain][source] ^ inverted[chain];
            checked++;
            if (scan_out[chain] !== expected) begin
              errors++;
              if (errors <= 20) begin
                $display("SCAN FAIL: chain %0d shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                         chain, cycle, scan_out[chain], expected, source);
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = pattern_bit(chain, cycle);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      if (cycle % 200 == 0) begin
        $display("scan: shift %0d of %0d, %0d bits compared, %0d wrong", cycle, total_cycles, checked, errors);
      end
      @(negedge clk);
    end

    $display("scan: %0d bits compared at scan_out, %0d wrong", checked, errors);
    if (errors == 0 && checked == CHAINS * 3 * PATTERN_BITS) begin
      $display("SCAN PASS: %0d chains shifted alternating, walking-one and random patterns", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
