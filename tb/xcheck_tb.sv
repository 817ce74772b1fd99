module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic          clk_hbm = 1'b0;
  logic          clk_soc = 1'b0;
  logic          pclk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          clk_core_out;
  logic          rd_valid;
  logic [11:0]   rd_tag;
  logic [575:0]  rd_data;
  logic          rel_valid;
  logic [11:0]   rel_tag;
  logic [1:0]    rel_status;
  logic [511:0]  rel_data;
  logic          sch_credit;
  logic          sch_reread_valid;
  logic [11:0]   sch_reread_tag;
  logic          sch_reread_ready;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  int  errors = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking = 1'b0;
  bit  clock_started = 1'b0;
  int  credits = 0;
  int  releases = 0;

  always #0.44445 clk_hbm = ~clk_hbm;
  always #0.6667 clk_soc = ~clk_soc;
  always #5.0 pclk = ~pclk;

  bongora_rsd dut (
    .clk_hbm(clk_hbm),
    .clk_soc(clk_soc),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .clk_core_out(clk_core_out),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_status(rel_status),
    .rel_data(rel_data),
    .sch_credit(sch_credit),
    .sch_reread_valid(sch_reread_valid),
    .sch_reread_tag(sch_reread_tag),
    .sch_reread_ready(sch_reread_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // control outputs, from the first clk_core edge after power-on
  always @(negedge clk_core_out) begin
    if (core_checking) begin
      if ($isunknown(rel_valid) || $isunknown(sch_credit) || $isunknown(sch_reread_valid)) begin
        report($sformatf("rel_valid %b sch_credit %b sch_reread_valid %b", rel_valid, sch_credit, sch_reread_valid));
      end
      credits += sch_credit === 1'b1;
      releases += rel_valid === 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      report($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  always @(clk_core_out) begin
    if (clock_started && $isunknown(clk_core_out)) begin
      report("clk_core_out unknown");
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_states = 0; wait_states < 20; wait_states++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    rd_valid = 1'b0;
    rd_tag = '0;
    rd_data = '0;
    sch_reread_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // power-on reset at its minimum length
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(negedge pclk);
    apb_checking = 1'b1;

    fork
      begin
        @(posedge clk_core_out);
        clock_started = 1'b1;
        @(negedge clk_core_out);
        core_checking = 1'b1;
      end
      begin
        #500.0;
      end
    join_any
    if (!clock_started) begin
      report("clk_core_out does not start after power-on");
    end

    // one clean read against the first credit, and two register reads
    for (int cycle = 0; cycle < 400 && credits == 0; cycle++) begin
      @(negedge clk_core_out);
    end
    @(negedge clk_core_out);
    rd_valid = 1'b1;
    rd_tag = 12'h5A5;
    @(negedge clk_core_out);
    rd_valid = 1'b0;
    apb_read(12'h000);
    apb_read(12'h104);

    // rst_n alone, then presetn alone
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #100.0;
    presetn = 1'b0;
    #50.0;
    presetn = 1'b1;
    apb_read(12'h104);
    #300.0;

    if (releases != 1) begin
      report($sformatf("%0d releases of the one read", releases));
    end
    if (credits < 128) begin
      report($sformatf("only %0d credits returned", credits));
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown or missing outputs", errors);
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
