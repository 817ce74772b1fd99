module rsd_ingress
  import rsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rd_valid,
  input  logic [TAG_BITS-1:0]      rd_tag,
  input  logic [CODEWORD_BITS-1:0] rd_data,
  input  logic                     credit_grant,
  output logic                     s0_valid,
  output logic [TAG_BITS-1:0]      s0_tag,
  output logic [CODEWORD_BITS-1:0] s0_data,
  output logic [ENTRY_BITS-1:0]    s0_entry,
  output logic                     read_dropped,
  output logic [7:0]               credits_held,
  output logic                     clock_enable
);

  logic                  have_credit;
  logic                  accept;
  logic                  drop;
  logic [ENTRY_BITS-1:0] tail;

  // every register below changes only in these cycles
  assign clock_enable = rd_valid | credit_grant | s0_valid | read_dropped | ~rst_n;

  // a grant counts from the next cycle on
  assign have_credit = credits_held != 8'd0;
  assign accept = rd_valid & have_credit & rst_n;
  assign drop = rd_valid & ~have_credit;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      read_dropped <= 1'b0;
      tail <= '0;
      s0_entry <= '0;
      credits_held <= 8'd0;
    end else begin
      s0_valid <= accept;
      read_dropped <= drop;
      if (accept) begin
        tail <= tail + 1'b1;
        s0_entry <= tail;
      end
      if (credit_grant && !accept) begin
        credits_held <= credits_held + 8'd1;
      end else if (accept && !credit_grant) begin
        credits_held <= credits_held - 8'd1;
      end
    end
  end

  // codeword and tag, loaded only on an accepted read
  always_ff @(posedge clk) begin
    if (accept) begin
      s0_tag <= rd_tag;
      s0_data <= rd_data;
    end
  end

  // the buffer grants at most one credit for each of its 128 entries
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n) credits_held <= 8'd128);

endmodule
