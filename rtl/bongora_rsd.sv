module bongora_rsd #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk_hbm,
  input  logic         clk_soc,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  output logic         clk_core_out,

  input  logic         rd_valid,
  input  logic [11:0]  rd_tag,
  input  logic [575:0] rd_data,

  output logic         rel_valid,
  output logic [11:0]  rel_tag,
  output logic [1:0]   rel_status,
  output logic [511:0] rel_data,

  output logic         sch_credit,
  output logic         sch_reread_valid,
  output logic [11:0]  sch_reread_tag,
  input  logic         sch_reread_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import rsd_pkg::*;

  // clocks
  logic clk_core;
  logic pclk_muxed;
  logic hbm_on;
  logic soc_on;
  logic select_soc;
  logic power_on_reset_n;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_power_on_rst_n;
  logic core_reset_seen_in_pclk_n;
  logic apb_reset_seen_in_core_n;
  logic bridge_pclk_rst_n;
  logic bridge_core_rst_n;

  // pipeline
  logic                     s0_valid;
  logic [TAG_BITS-1:0]      s0_tag;
  logic [CODEWORD_BITS-1:0] s0_data;
  logic [ENTRY_BITS-1:0]    s0_entry;
  logic                     s2_valid;
  logic [TAG_BITS-1:0]      s2_tag;
  logic [ENTRY_BITS-1:0]    s2_entry;
  logic [SYNDROME_BITS-1:0] s2_syndrome;
  logic                     s3_valid;
  logic [TAG_BITS-1:0]      s3_tag;
  logic [ENTRY_BITS-1:0]    s3_entry;
  logic [NUM_PINS-1:0]      s3_pin_match;
  logic                     s3_zero;
  logic [15:0]              s3_syndrome01;
  logic                     tag_write_enable;
  logic [ENTRY_BITS-1:0]    tag_write_address;
  logic [63:0]              tag_write_data;
  logic                     s4_valid;
  logic [ENTRY_BITS-1:0]    s4_entry;
  logic [1:0]               s4_class;

  // replay buffer
  logic                     head_known;
  logic                     head_slow;
  logic                     release_read;
  logic [CODEWORD_BITS-1:0] codeword_read_data;
  logic [63:0]              tag_read_data;
  logic [POINTER_BITS-1:0]  known_pointer;
  logic [ENTRIES-1:0]       slow_flags;
  logic                     syndrome_read_enable;
  logic [ENTRY_BITS-1:0]    syndrome_read_address;
  logic [SYNDROME_BITS-1:0] syndrome_read_data;
  logic [7:0]               occupancy;
  logic [7:0]               credits_held;
  logic                     read_dropped;

  // slow path
  logic [NUM_ENGINES-1:0]    engine_idle;
  logic [NUM_ENGINES-1:0]    engine_start;
  logic [SYNDROME_BITS-1:0]  engine_syndrome;
  logic [NUM_ENGINES-1:0]    engine_done;
  logic [NUM_ENGINES-1:0]    engine_uncorrectable;
  logic [NUM_ENGINES*3-1:0]  engine_error_count;
  logic [NUM_ENGINES*28-1:0] engine_error_position;
  logic [NUM_ENGINES*32-1:0] engine_error_value;
  logic [NUM_ENGINES-1:0]    engine_release_ack;

  // release events
  logic                     event_valid;
  logic [1:0]               event_status;
  logic [5:0]               event_pin;
  logic [TAG_BITS-1:0]      event_tag;

  // register access
  logic        bridge_request;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_done;
  logic [31:0] bridge_read_data;
  logic        bridge_error;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  // gated clocks
  logic ingress_clock_enable;
  logic ingress_clk;
  logic syndrome_busy;
  logic locator_busy;
  logic error_value_busy;
  logic datapath_clk;
  logic release_busy;
  logic release_clk;
  logic counters_busy;
  logic counters_clk;

  // clock mux and test clocks
  assign power_on_reset_n = rst_n | presetn;

  rsd_clock_mux u_clock_mux (
    .clk_hbm(clk_hbm),
    .clk_soc(clk_soc),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .power_on_reset_n(power_on_reset_n),
    .select_soc(select_soc),
    .clk_core(clk_core),
    .pclk_muxed(pclk_muxed),
    .hbm_on(hbm_on),
    .soc_on(soc_on)
  );

  BUFx6f_ASAP7_75t_R u_clk_core_out (
    .A(clk_core),
    .Y(clk_core_out)
  );

  // reset synchronizers
  rsd_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  rsd_reset_sync u_apb_reset (
    .clk(pclk_muxed),
    .rst_in_n(presetn),
    .rst_out_n(apb_rst_n)
  );

  rsd_reset_sync u_apb_power_on_reset (
    .clk(pclk_muxed),
    .rst_in_n(power_on_reset_n),
    .rst_out_n(apb_power_on_rst_n)
  );

  // The other domain's reset reaches each half of the bridge through a
  // plain synchronizer, so that it asserts on a clock edge there as well.
  rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_in_pclk (
    .clk(pclk_muxed),
    .rst_n(apb_rst_n),
    .d(rst_n),
    .q(core_reset_seen_in_pclk_n)
  );

  rsd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_in_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(presetn),
    .q(apb_reset_seen_in_core_n)
  );

  assign bridge_pclk_rst_n = apb_rst_n & core_reset_seen_in_pclk_n;
  assign bridge_core_rst_n = core_rst_n & apb_reset_seen_in_core_n;

  // root clock gates, one a register group
  rsd_clock_gate u_ingress_gate (
    .clk(clk_core),
    .enable(ingress_clock_enable),
    .scan_en(scan_en),
    .gclk(ingress_clk)
  );

  rsd_clock_gate u_datapath_gate (
    .clk(clk_core),
    .enable(s0_valid | syndrome_busy | locator_busy | error_value_busy | ~core_rst_n),
    .scan_en(scan_en),
    .gclk(datapath_clk)
  );

  rsd_clock_gate u_release_gate (
    .clk(clk_core),
    .enable(head_known | release_busy | ~core_rst_n),
    .scan_en(scan_en),
    .gclk(release_clk)
  );

  rsd_clock_gate u_counters_gate (
    .clk(clk_core),
    .enable(event_valid | read_dropped | access_valid | counters_busy | ~core_rst_n),
    .scan_en(scan_en),
    .gclk(counters_clk)
  );

  // fast path
  rsd_ingress u_ingress (
    .clk(ingress_clk),
    .rst_n(core_rst_n),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .credit_grant(sch_credit),
    .s0_valid(s0_valid),
    .s0_tag(s0_tag),
    .s0_data(s0_data),
    .s0_entry(s0_entry),
    .read_dropped(read_dropped),
    .credits_held(credits_held),
    .clock_enable(ingress_clock_enable)
  );

  rsd_syndrome u_syndrome (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .s0_valid(s0_valid),
    .s0_tag(s0_tag),
    .s0_entry(s0_entry),
    .s0_data(s0_data),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s2_entry(s2_entry),
    .s2_syndrome(s2_syndrome),
    .busy(syndrome_busy)
  );

  rsd_locator u_locator (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s2_entry(s2_entry),
    .s2_syndrome(s2_syndrome),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s3_entry(s3_entry),
    .s3_pin_match(s3_pin_match),
    .s3_zero(s3_zero),
    .s3_syndrome01(s3_syndrome01),
    .busy(locator_busy)
  );

  rsd_error_value u_error_value (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s3_entry(s3_entry),
    .s3_pin_match(s3_pin_match),
    .s3_zero(s3_zero),
    .s3_syndrome01(s3_syndrome01),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .s4_valid(s4_valid),
    .s4_entry(s4_entry),
    .s4_class(s4_class),
    .busy(error_value_busy)
  );

  // replay buffer and credits
  rsd_replay_buffer u_replay_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .s0_valid(s0_valid),
    .s0_entry(s0_entry),
    .s0_data(s0_data),
    .s2_valid(s2_valid),
    .s2_entry(s2_entry),
    .s2_syndrome(s2_syndrome),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .s4_valid(s4_valid),
    .s4_entry(s4_entry),
    .s4_class(s4_class),
    .head_known(head_known),
    .head_slow(head_slow),
    .release_read(release_read),
    .codeword_read_data(codeword_read_data),
    .tag_read_data(tag_read_data),
    .known_pointer(known_pointer),
    .slow_flags(slow_flags),
    .syndrome_read_enable(syndrome_read_enable),
    .syndrome_read_address(syndrome_read_address),
    .syndrome_read_data(syndrome_read_data),
    .occupancy(occupancy),
    .sch_credit(sch_credit)
  );

  // slow path
  rsd_slow_dispatch #(.NUM_ENGINES(NUM_ENGINES)) u_slow_dispatch (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .known_pointer(known_pointer),
    .slow_flags(slow_flags),
    .syndrome_read_enable(syndrome_read_enable),
    .syndrome_read_address(syndrome_read_address),
    .syndrome_read_data(syndrome_read_data),
    .engine_idle(engine_idle),
    .engine_start(engine_start),
    .engine_syndrome(engine_syndrome)
  );

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic engine_clk;

    rsd_clock_gate u_engine_gate (
      .clk(clk_core),
      .enable(engine_start[engine] | ~engine_idle[engine] | ~core_rst_n),
      .scan_en(scan_en),
      .gclk(engine_clk)
    );

    rsd_slow_engine u_engine (
      .clk(engine_clk),
      .rst_n(core_rst_n),
      .start(engine_start[engine]),
      .syndrome(engine_syndrome),
      .idle(engine_idle[engine]),
      .done(engine_done[engine]),
      .uncorrectable(engine_uncorrectable[engine]),
      .error_count(engine_error_count[engine*3 +: 3]),
      .error_position(engine_error_position[engine*28 +: 28]),
      .error_value(engine_error_value[engine*32 +: 32]),
      .release_ack(engine_release_ack[engine])
    );
  end

  // release and re-read queue
  rsd_release #(.NUM_ENGINES(NUM_ENGINES)) u_release (
    .clk(release_clk),
    .rst_n(core_rst_n),
    .head_known(head_known),
    .head_slow(head_slow),
    .release_read(release_read),
    .codeword_read_data(codeword_read_data[DATA_BITS-1:0]),
    .tag_read_data(tag_read_data),
    .engine_done(engine_done),
    .engine_uncorrectable(engine_uncorrectable),
    .engine_error_count(engine_error_count),
    .engine_error_position(engine_error_position),
    .engine_error_value(engine_error_value),
    .engine_release_ack(engine_release_ack),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_status(rel_status),
    .rel_data(rel_data),
    .sch_reread_valid(sch_reread_valid),
    .sch_reread_tag(sch_reread_tag),
    .sch_reread_ready(sch_reread_ready),
    .event_valid(event_valid),
    .event_status(event_status),
    .event_pin(event_pin),
    .event_tag(event_tag),
    .busy(release_busy)
  );

  // registers, counters and error log
  rsd_counters u_counters (
    .clk(counters_clk),
    .rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_status(event_status),
    .event_pin(event_pin),
    .event_tag(event_tag),
    .event_codeword(codeword_read_data),
    .read_dropped(read_dropped),
    .occupancy(occupancy),
    .credits_held(credits_held),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .busy(counters_busy)
  );

  rsd_apb u_apb (
    .pclk(pclk_muxed),
    .rst_n(apb_rst_n),
    .power_on_rst_n(apb_power_on_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .select_soc(select_soc),
    .hbm_on(hbm_on),
    .soc_on(soc_on),
    .core_in_reset(~core_reset_seen_in_pclk_n),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_done(bridge_done),
    .bridge_read_data(bridge_read_data),
    .bridge_error(bridge_error)
  );

  rsd_apb_bridge u_apb_bridge (
    .pclk(pclk_muxed),
    .pclk_rst_n(bridge_pclk_rst_n),
    .clk_core(clk_core),
    .core_rst_n(bridge_core_rst_n),
    .request(bridge_request),
    .request_write(bridge_write),
    .request_address(bridge_address),
    .request_write_data(bridge_write_data),
    .request_done(bridge_done),
    .request_read_data(bridge_read_data),
    .request_error(bridge_error),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
