// Four-state reset testbench

`timescale 1ns/1ps

module xstate_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.5;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ahb_hresetn = 1'b0;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire        ahb_hready;

  // Remaining ports, inputs held at 0 until driven
  `include "lht_ports.svh"

  lht dut (.*);

  assign ahb_hready = ahb_hreadyout;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Checked outputs
  bit check_core = 0;
  bit check_fabric = 0;
  bit traffic = 0;
  int unknown_count [string];
  realtime unknown_first [string];

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = $realtime;
        $display("xstate: %s is unknown at %0.3f ns", name, $realtime);
      end
      unknown_count[name]++;
    end
  endfunction

  // Check the control outputs
  // scan_out is left out: in functional mode it carries the last flop of each
  // chain, often a data register without reset, and nothing reads it.
  always @(negedge clk) begin
    if (check_core) begin
      expect_known("lk0_req_ready", lk0_req_ready);
      expect_known("lk1_req_ready", lk1_req_ready);
      expect_known("lk0_rsp_valid", lk0_rsp_valid);
      expect_known("lk1_rsp_valid", lk1_rsp_valid);
      expect_known("up0_ready", up0_ready);
      expect_known("up1_ready", up1_ready);
      expect_known("bu_ready", bu_ready);
      expect_known("bu_oldest_tag", bu_oldest_tag);
      expect_known("bu_inflight", bu_inflight);
    end
  end

  always @(negedge hclk) begin
    if (check_fabric) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // Reads of PEAK must return known data. Outlines without the register read 0 there.
  localparam logic [11:0] PEAK_ADDRESS = 12'h018;
  int peak_reads = 0;

  // Core traffic: lookups, update pairs, retirements and rare mispredicts
  int epoch = 0;
  bit lk0_taken = 0;
  bit lk1_taken = 0;
  bit up_taken = 0;
  int lookups = 0;
  int updates = 0;
  int retirements = 0;
  int mispredicts = 0;

  always @(negedge clk) begin
    if (!traffic) begin
      lk0_req_valid = 1'b0;
      lk1_req_valid = 1'b0;
      up0_valid = 1'b0;
      up1_valid = 1'b0;
      mp_valid = 1'b0;
      rt_valid = 1'b0;
    end else begin
      if (!lk0_req_valid || lk0_taken) begin
        lk0_req_valid = $urandom_range(99) < 30;
        lk0_req_addr = {$urandom, $urandom};
      end
      if (!lk1_req_valid || lk1_taken) begin
        lk1_req_valid = $urandom_range(99) < 30;
        lk1_req_addr = {$urandom, $urandom};
      end
      if (!up0_valid || up_taken) begin
        up0_valid = $urandom_range(99) < 20;
        up1_valid = up0_valid && $urandom_range(1);
        up0_index = $urandom;
        up1_index = $urandom;
        up0_row = {$urandom, $urandom};
        up1_row = {$urandom, $urandom};
        up0_epoch = epoch;
        up1_epoch = epoch;
      end
      mp_valid = bu_inflight > 0 && $urandom_range(99) < 2;
      mp_tag = bu_oldest_tag;
      mp_row = {$urandom, $urandom};
      rt_valid = bu_inflight > 0 && $urandom_range(99) < 15;
      rt_two = bu_inflight > 2 && $urandom_range(1);
    end

    // Note the transfers of this cycle, which happen at the next rising edge
    lk0_taken = lk0_req_valid && lk0_req_ready === 1'b1;
    lk1_taken = lk1_req_valid && lk1_req_ready === 1'b1;
    up_taken = up0_valid && up0_ready === 1'b1;
    lookups += lk0_taken + lk1_taken;
    updates += up_taken * (1 + up1_valid);
    if (rt_valid && bu_ready === 1'b1) retirements++;
    if (mp_valid && bu_ready === 1'b1) begin
      mispredicts++;
      epoch++;
    end
  end

  // Make one word access, each phase ending at the rising edge after hreadyout is seen at 1
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    while (ahb_hreadyout !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    $display("xstate: AHB %s 0x%03h at %0.3f ns, %s", write ? "write" : "read", address, $realtime,
             waited >= 64 ? "no response" : ahb_hresp === 1'b0 ? "OKAY" : ahb_hresp === 1'b1 ? "ERROR" : "unknown response");
    if (!write && address == PEAK_ADDRESS && ahb_hresp === 1'b0) begin
      expect_known("ahb_hrdata of PEAK", ahb_hrdata);
      peak_reads++;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int failed;

    failed = 0;

    // Start from X with both resets asserted
    $display("xstate: both resets asserted from time 0");
    core_cycles(8);

    // Release the core reset between edges and the fabric reset after an hclk edge
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    @(posedge clk);
    check_core = 1;
    $display("xstate: core reset released, checking core outputs from %0.3f ns", $realtime);
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    @(posedge hclk);
    check_fabric = 1;
    $display("xstate: fabric reset released, checking fabric outputs from %0.3f ns", $realtime);

    // Access in the first cycle after the fabric reset, then idle through the clearing sweep
    ahb_access(0, 12'h014, 0);
    core_cycles(300);
    $display("xstate: idle done, bu_ready %b, lk0_req_ready %b, up0_ready %b", bu_ready, lk0_req_ready, up0_ready);

    // Light traffic with register accesses
    traffic = 1;
    fork
      core_cycles(400);
      begin
        ahb_access(1, 12'h004, 32'd40);
        ahb_access(0, 12'h004, 0);
        ahb_access(0, 12'h014, 0);
        ahb_access(0, 12'h00C, 0);
        ahb_access(0, PEAK_ADDRESS, 0);
      end
    join

    // Core reset alone, in mid-traffic
    $display("xstate: core reset alone at %0.3f ns", $realtime);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    core_cycles(4);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    core_cycles(300);

    // Fabric reset alone, in mid-traffic and during an access
    $display("xstate: fabric reset alone at %0.3f ns", $realtime);
    fork
      ahb_access(0, 12'h010, 0);
      begin
        repeat (2) @(posedge hclk);
        #0.1;
        ahb_hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #0.1;
        ahb_hresetn = 1'b1;
      end
    join
    ahb_access(0, 12'h014, 0);
    ahb_access(0, PEAK_ADDRESS, 0);
    core_cycles(200);
    traffic = 0;
    core_cycles(20);

    // Report
    $display("xstate: %0d lookups, %0d updates, %0d retirements, %0d mispredicts taken", lookups, updates, retirements,
             mispredicts);
    foreach (unknown_count[name]) begin
      $display("xstate: %s unknown in %0d samples, first at %0.3f ns", name, unknown_count[name], unknown_first[name]);
      failed++;
    end
    if (lookups == 0 || updates == 0 || retirements == 0) begin
      $display("xstate: the traffic did not reach the block");
      failed++;
    end
    if (peak_reads == 0) begin
      $display("xstate: no read of PEAK was answered");
      failed++;
    end
    if (failed > 0) begin
      $error("xstate: FAIL, %0d problems", failed);
    end else begin
      $display("xstate: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
