module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode holds both resets and every functional clock low.
  bongora_rsd dut (
    .clk_hbm(1'b0),
    .clk_soc(1'b0),
    .pclk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b0),
    .presetn(1'b0),
    .clk_core_out(),
    .rd_valid(1'b0),
    .rd_tag(12'h000),
    .rd_data(576'h0),
    .rel_valid(),
    .rel_tag(),
    .rel_status(),
    .rel_data(),
    .sch_credit(),
    .sch_reread_valid(),
    .sch_reread_tag(),
    .sch_reread_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int wrong [CHAINS];
  string first_wrong [CHAINS];

  task automatic stop(input string message);
    $error("FAIL scan shift: %s", message);
    $finish;
  endtask

  // chain lengths from the order the stitching wrote
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int position;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot read chain file %s", path));
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#" || line == "chain\tposition\tinstance") begin
        continue;
      end
      if ($sscanf(line, "%d\t%d\t%s", chain, position, name) != 3) begin
        stop($sformatf("unread line in %s: %s", path, line));
      end
      if (chain < 0 || chain >= CHAINS) begin
        stop($sformatf("chain %0d in %s, expected 0 to %0d", chain, path, CHAINS - 1));
      end
      if (position != length[chain]) begin
        stop($sformatf("chain %0d position %0d in %s follows position %0d", chain, position, path,
                       length[chain] - 1));
      end
      length[chain]++;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        stop($sformatf("chain %0d has no flops in %s", c, path));
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    int longest;
    int shortest;
    int edges;
    int failed;
    logic [CHAINS-1:0] sent [$];

    scan_clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      stop("no chain file given (+chains=FILE)");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains(path);
    longest = length[0];
    shortest = length[0];
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
    end

    // Bit j enters before rising edge j. Every SDFH stage inverts, so after
    // edge j + L - 1 a chain of L flops shows bit j, inverted when L is odd.
    edges = longest + CHECKED_BITS - 1;
    for (int e = 0; e < edges; e++) begin
      scan_in = CHAINS'($urandom());
      sent.push_back(scan_in);
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        int j;
        logic expected;
        j = e - length[c] + 1;
        if (j < 0 || j >= CHECKED_BITS) begin
          continue;
        end
        expected = sent[j][c] ^ length[c][0];
        if (scan_out[c] !== expected) begin
          if (wrong[c] == 0) begin
            first_wrong[c] = $sformatf("bit %0d after edge %0d is %b, expected %b", j, e + 1, scan_out[c],
                                       expected);
          end
          wrong[c]++;
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] != 0) begin
        $display("FAIL scan shift: chain %0d of %0d flops, %0d of %0d bits wrong, first %s", c, length[c],
                 wrong[c], CHECKED_BITS, first_wrong[c]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains of %0d to %0d flops, each gave %0d random bits out after exactly its length",
               CHAINS, shortest, longest, CHECKED_BITS);
    end
    $finish;
  end

endmodule
