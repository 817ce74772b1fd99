module rsd_clock_mux_side #(
  parameter bit SIDE_IS_SOC = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic select_soc,
  input  logic other_want,
  input  logic other_on,
  input  logic other_grant,
  output logic want,
  output logic on,
  output logic grant
);

  typedef enum logic [1:0] {
    SIDE_OFF = 2'b00,
    SIDE_READY = 2'b10,
    SIDE_ON = 2'b11
  } side_state_t;

  side_state_t state;
  side_state_t state_next;
  logic grant_state;
  logic select_soc_seen;
  logic selected;
  logic other_want_seen;
  logic other_on_seen;
  logic other_grant_seen;
  logic other_ready;

  // select and other side's state, in this side's clock; after power-on
  // the other side reads as off and granting, so that the first claim
  // needs no answer from a source that may be stopped
  rsd_sync #(.WIDTH(4), .RESET_VALUE({!SIDE_IS_SOC, 3'b001})) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({select_soc, other_want, other_on, other_grant}),
    .q({select_soc_seen, other_want_seen, other_on_seen, other_grant_seen})
  );

  assign selected = SIDE_IS_SOC ? select_soc_seen : !select_soc_seen;
  assign other_ready = other_want_seen && !other_on_seen;

  // A side that has claimed the clock completes the switch once the other
  // side has let go, whatever the select does next, so a withdrawn select
  // can never enable both gates. A claim is dropped only while the other
  // side still runs and the select has gone back to it, because a claim
  // left standing would turn the other side off later even if this source
  // had stopped meanwhile. The soc side also gives up a claim to a
  // claiming hbm side, which breaks the tie when both claim at once.
  always_comb begin
    state_next = state;
    case (state)
      SIDE_OFF: begin
        if (selected && !other_ready) begin
          state_next = SIDE_READY;
        end
      end
      SIDE_READY: begin
        if (other_grant_seen) begin
          state_next = SIDE_ON;
        end else if (!selected && other_on_seen) begin
          state_next = SIDE_OFF;
        end else if (SIDE_IS_SOC && other_ready) begin
          state_next = SIDE_OFF;
        end
      end
      SIDE_ON: begin
        if (!selected && other_want_seen) begin
          state_next = SIDE_OFF;
        end
      end
      default: begin
        state_next = SIDE_OFF;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SIDE_OFF;
      grant_state <= 1'b1;
    end else begin
      state <= state_next;
      grant_state <= (state == SIDE_OFF) && other_want_seen;
    end
  end

  // The outputs also follow the reset level, so that a side whose source
  // is stopped shows off and granting during power-on even where its
  // registers never see a reset edge or a clock edge.
  assign want = state[1] & rst_n;
  assign on = state[0] & rst_n;
  assign grant = grant_state | ~rst_n;

endmodule
