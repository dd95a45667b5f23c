// Four-state reset check

`timescale 1ns/1ps

module mtf_reset_x_tb;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  logic [255:0] acc_in_tdata;
  logic [31:0] acc_in_tkeep;
  logic acc_in_tlast;
  logic [31:0] acc_in_tuser;
  logic acc_in_tvalid = 1'b0;
  logic acc_in_tready;
  logic [255:0] acc_out_tdata;
  logic [31:0] acc_out_tkeep;
  logic acc_out_tlast;
  logic [31:0] acc_out_tuser;
  logic acc_out_tvalid;
  logic acc_out_tready = 1'b1;
  logic [255:0] mesh_in_tdata;
  logic [31:0] mesh_in_tkeep;
  logic mesh_in_tlast;
  logic [31:0] mesh_in_tuser;
  logic mesh_in_tvalid = 1'b0;
  logic mesh_in_tready;
  logic [255:0] mesh_out_tdata;
  logic [31:0] mesh_out_tkeep;
  logic mesh_out_tlast;
  logic [31:0] mesh_out_tuser;
  logic mesh_out_tvalid;
  logic mesh_out_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [23:0] scan_out;

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  mtf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .acc_in_tdata    (acc_in_tdata),
    .acc_in_tkeep    (acc_in_tkeep),
    .acc_in_tlast    (acc_in_tlast),
    .acc_in_tuser    (acc_in_tuser),
    .acc_in_tvalid   (acc_in_tvalid),
    .acc_in_tready   (acc_in_tready),
    .acc_out_tdata   (acc_out_tdata),
    .acc_out_tkeep   (acc_out_tkeep),
    .acc_out_tlast   (acc_out_tlast),
    .acc_out_tuser   (acc_out_tuser),
    .acc_out_tvalid  (acc_out_tvalid),
    .acc_out_tready  (acc_out_tready),
    .mesh_in_tdata   (mesh_in_tdata),
    .mesh_in_tkeep   (mesh_in_tkeep),
    .mesh_in_tlast   (mesh_in_tlast),
    .mesh_in_tuser   (mesh_in_tuser),
    .mesh_in_tvalid  (mesh_in_tvalid),
    .mesh_in_tready  (mesh_in_tready),
    .mesh_out_tdata  (mesh_out_tdata),
    .mesh_out_tkeep  (mesh_out_tkeep),
    .mesh_out_tlast  (mesh_out_tlast),
    .mesh_out_tuser  (mesh_out_tuser),
    .mesh_out_tvalid (mesh_out_tvalid),
    .mesh_out_tready (mesh_out_tready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'h0),
    .scan_out        (scan_out)
  );

  // clocks, with no phase relation
  always #0.34 clk = ~clk;
  always #2.0 mgmt_clk = ~mgmt_clk;

  // check the control outputs
  task automatic check_known(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("XCHECK FAIL: %s unknown at %0t", name, $time);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_known("acc_in_tready", acc_in_tready);
      check_known("mesh_in_tready", mesh_in_tready);
      check_known("acc_out_tvalid", acc_out_tvalid);
      check_known("mesh_out_tvalid", mesh_out_tvalid);
      if (acc_out_tvalid === 1'b1) begin
        check_known("acc_out_tlast", acc_out_tlast);
        check_known("acc_out_tkeep", ^acc_out_tkeep);
        check_known("acc_out_tuser", ^acc_out_tuser);
      end
      if (mesh_out_tvalid === 1'b1) begin
        check_known("mesh_out_tlast", mesh_out_tlast);
        check_known("mesh_out_tkeep", ^mesh_out_tkeep);
        check_known("mesh_out_tuser", ^mesh_out_tuser);
      end
    end
  end

  always @(posedge mgmt_clk) begin
    if (checking) begin
      check_known("reg_ack", reg_ack);
      if (reg_ack === 1'b1) begin
        check_known("reg_rdata", ^reg_rdata);
      end
    end
  end

  initial begin
    // leave every data input unknown while the resets are held
    acc_in_tdata = 'x;
    acc_in_tkeep = 'x;
    acc_in_tlast = 1'bx;
    acc_in_tuser = 'x;
    mesh_in_tdata = 'x;
    mesh_in_tkeep = 'x;
    mesh_in_tlast = 1'bx;
    mesh_in_tuser = 'x;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    // hold both resets for their minimum length
    repeat (8) @(posedge mgmt_clk);
    $display("xcheck: resets held for 8 cycles of mgmt_clk");

    // check from the synchronizers' output on
    checking = 1'b1;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    $display("xcheck: resets released, checking control outputs");

    // read the ID register once the management side is up
    repeat (6) @(posedge mgmt_clk);
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge mgmt_clk);
    reg_req = 1'b0;
    $display("xcheck: ID read %h", reg_rdata);

    // wait through the post-reset clear and the abort beats
    repeat (400) @(posedge clk);
    if (acc_in_tready !== 1'b1 || mesh_in_tready !== 1'b1) begin
      errors++;
      $display("XCHECK FAIL: ingress not ready 400 cycles after reset");
    end

    $display("xcheck: %0d checks, %0d unknown", checked, errors);
    if (errors == 0 && checked > 1000) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
