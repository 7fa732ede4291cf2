// Four-state check: no control output of the top is unknown once the resets have acted
`timescale 1ns/1ps

module ferret_xprop_tb;

  import ferret_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_ready;
  logic [PORTS*REQ_BITS-1:0] req_data = '0;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS*RSP_BITS-1:0] rsp_data;
  logic [PORTS-1:0] exp_valid;
  logic [PORTS-1:0] exp_ready = '1;
  logic [PORTS*EVENT_BITS-1:0] exp_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  ferret_tmr dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.4165 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int unknowns = 0;
  int responses = 0;
  int events = 0;
  bit main_checked = 1'b0;
  bit apb_checked = 1'b0;

  // Main-domain controls, judged from 16 cycles into the reset on
  always @(posedge clk) begin
    if (main_checked && $isunknown({req_ready, rsp_valid, exp_valid, scan_out})) begin
      unknowns++;
      $error("unknown control output at %0t: req_ready %b rsp_valid %b exp_valid %b scan_out %b", $time,
             req_ready, rsp_valid, exp_valid, scan_out);
    end
    if (main_checked && rst_n) begin
      responses += $countones(rsp_valid);
      events += $countones(exp_valid & exp_ready);
    end
  end

  // The APB handshake outputs, and the error flag whenever the access completes
  always @(posedge pclk) begin
    if (apb_checked && ($isunknown(apb_pready) || (apb_pready && $isunknown(apb_pslverr)))) begin
      unknowns++;
      $error("unknown APB control at %0t: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] wdata);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 300);
    if (apb_pready !== 1'b1) begin
      $error("APB write to %03h did not complete", address);
      unknowns++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    repeat (16) @(posedge clk);
    main_checked = 1'b1;
    repeat (4) @(posedge pclk);
    apb_checked = 1'b1;
    #50.0;
    presetn = 1'b1;
    rst_n = 1'b1;

    // Bring the wheel up, then a few arms on every port with short delays
    repeat (300) @(posedge clk);
    apb_write(12'h004, 64);
    apb_write(12'h000, 32'h3);
    for (int p = 0; p < PORTS; p++) begin
      @(negedge clk);
      req_valid[p] = 1'b1;
      req_data[REQ_BITS*p +: REQ_BITS] = {1'b0, 5'(p), 8'(p % 3), 10'd0, 32'(p * 7 + 1), 3'(p), 37'(p + 100)};
    end
    repeat (40) @(posedge clk);
    req_valid = '0;
    repeat (8 * 64) @(posedge clk);

    $display("%0d responses, %0d events", responses, events);
    if (unknowns == 0 && responses >= PORTS && events >= PORTS) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown outputs", unknowns);
    end
    $finish;
  end

endmodule
