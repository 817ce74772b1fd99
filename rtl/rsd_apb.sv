module rsd_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        power_on_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        select_soc,
  input  logic        hbm_on,
  input  logic        soc_on,
  input  logic        core_in_reset,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_done,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CLOCK_SELECT = 12'h004;
  localparam logic [11:0] ADDRESS_CLOCK_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5253_0001;

  logic        hbm_on_sync;
  logic        soc_on_sync;
  logic        waiting;
  logic        start;
  logic        core_access;
  logic        local_hit;
  logic [31:0] local_read_data;
  logic [31:0] clock_status;

  rsd_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_on_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d({soc_on, hbm_on}),
    .q({soc_on_sync, hbm_on_sync})
  );

  // A transfer starts in the first cycle that psel is seen while idle and
  // out of both resets, so a setup phase missed in reset only costs wait
  // states. The two resets can be released a cycle apart.
  assign start = apb_psel & ~apb_pready & ~waiting & rst_n & power_on_rst_n;
  assign core_access = apb_paddr[11:8] != 4'h0;
  assign bridge_request = start & core_access & ~core_in_reset;
  assign bridge_write = apb_pwrite;
  assign bridge_address = apb_paddr;
  assign bridge_write_data = apb_pwdata;

  // local read mux
  assign clock_status = {28'd0, core_in_reset, select_soc ? ~soc_on_sync : ~hbm_on_sync, soc_on_sync, hbm_on_sync};

  always_comb begin
    local_hit = 1'b1;
    local_read_data = 32'd0;
    case (apb_paddr)
      ADDRESS_ID: local_read_data = ID_VALUE;
      ADDRESS_CLOCK_SELECT: local_read_data = {31'd0, select_soc};
      ADDRESS_CLOCK_STATUS: local_read_data = clock_status;
      default: local_hit = 1'b0;
    endcase
  end

  // response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (apb_pready && apb_penable) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (waiting) begin
      if (bridge_done) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= bridge_error;
        apb_prdata <= bridge_error ? 32'd0 : bridge_read_data;
      end else if (core_in_reset) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end
    end else if (start) begin
      if (!core_access) begin
        apb_pready <= 1'b1;
        apb_pslverr <= ~local_hit;
        apb_prdata <= apb_pwrite ? 32'd0 : local_read_data;
      end else if (core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else begin
        waiting <= 1'b1;
      end
    end
  end

  // clock select, reset only at power-on
  always_ff @(posedge pclk) begin
    if (!power_on_rst_n) begin
      select_soc <= 1'b0;
    end else if (start && apb_pwrite && apb_paddr == ADDRESS_CLOCK_SELECT) begin
      select_soc <= apb_pwdata[0];
    end
  end

endmodule
