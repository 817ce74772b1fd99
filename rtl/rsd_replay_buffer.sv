module rsd_replay_buffer
  import rsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     s0_valid,
  input  logic [ENTRY_BITS-1:0]    s0_entry,
  input  logic [CODEWORD_BITS-1:0] s0_data,
  input  logic                     s2_valid,
  input  logic [ENTRY_BITS-1:0]    s2_entry,
  input  logic [SYNDROME_BITS-1:0] s2_syndrome,
  input  logic                     tag_write_enable,
  input  logic [ENTRY_BITS-1:0]    tag_write_address,
  input  logic [63:0]              tag_write_data,
  input  logic                     s4_valid,
  input  logic [ENTRY_BITS-1:0]    s4_entry,
  input  logic [1:0]               s4_class,

  output logic                     head_known,
  output logic                     head_slow,
  input  logic                     release_read,
  output logic [CODEWORD_BITS-1:0] codeword_read_data,
  output logic [63:0]              tag_read_data,

  output logic [POINTER_BITS-1:0]  known_pointer,
  output logic [ENTRIES-1:0]       slow_flags,
  input  logic                     syndrome_read_enable,
  input  logic [ENTRY_BITS-1:0]    syndrome_read_address,
  output logic [SYNDROME_BITS-1:0] syndrome_read_data,

  output logic [7:0]               occupancy,
  output logic                     sch_credit
);

  localparam logic [1:0] CLASS_SLOW = 2'd2;

  logic [POINTER_BITS-1:0] head_pointer;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [POINTER_BITS-1:0] head_after;
  logic [POINTER_BITS-1:0] known_after;
  logic                    s4_slow;
  logic                    head_classified;
  logic                    head_flag;
  logic                    stay_classified;
  logic                    advance_classified;
  logic                    stay_flag;
  logic                    advance_flag;
  logic [2:0]              credit_start;
  logic [7:0]              credits_owed;
  logic                    credit_now;

  assign head_entry = head_pointer[ENTRY_BITS-1:0];
  assign known_after = known_pointer + POINTER_BITS'(s4_valid);
  assign s4_slow = s4_class == CLASS_SLOW;

  // Whether the head is classified, and its flag, are registered a cycle
  // ahead for both possible next heads, so that release decides from flops
  // instead of through the 128-way flag select. The entry classified in this
  // cycle bypasses the flags.
  assign head_known = head_classified | s4_valid;
  assign head_slow = head_classified ? head_flag : s4_slow;

  assign stay_classified = head_pointer != known_after;
  assign advance_classified = head_after != known_after;
  assign stay_flag = s4_valid && s4_entry == head_entry ? s4_slow : slow_flags[head_entry];
  assign advance_flag = s4_valid && s4_entry == head_after[ENTRY_BITS-1:0] ? s4_slow : slow_flags[head_after[ENTRY_BITS-1:0]];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      head_after <= POINTER_BITS'(1);
      known_pointer <= '0;
      head_classified <= 1'b0;
      head_flag <= 1'b0;
    end else begin
      if (release_read) begin
        head_pointer <= head_after;
        head_after <= head_after + 1'b1;
      end
      known_pointer <= known_after;
      head_classified <= release_read ? advance_classified : stay_classified;
      head_flag <= release_read ? advance_flag : stay_flag;
    end
  end

  // Slow flags have no reset. A flag is read only behind the known pointer,
  // where it has been written for the entry's current codeword.
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      slow_flags[s4_entry] <= s4_slow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 8'(s0_valid) - 8'(release_read);
    end
  end

  // The first credit follows the fourth edge out of reset, so that a
  // scheduler leaving its own reset a cycle later still sees every credit.
  assign credit_now = credit_start[2] & (credits_owed != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_start <= '0;
      credits_owed <= 8'(ENTRIES);
      sch_credit <= 1'b0;
    end else begin
      credit_start <= {credit_start[1:0], 1'b1};
      credits_owed <= credits_owed + 8'(release_read) - 8'(credit_now);
      sch_credit <= credit_now;
    end
  end

  // codeword slices
  for (genvar slice = 0; slice < RAM_SLICES; slice++) begin : g_codeword
    rsd_sram_2p u_ram (
      .clk(clk),
      .write_enable(s0_valid),
      .write_address(s0_entry),
      .write_data(s0_data[64*slice +: 64]),
      .read_enable(release_read),
      .read_address(head_entry),
      .read_data(codeword_read_data[64*slice +: 64])
    );
  end

  rsd_sram_2p u_syndrome_ram (
    .clk(clk),
    .write_enable(s2_valid),
    .write_address(s2_entry),
    .write_data(s2_syndrome),
    .read_enable(syndrome_read_enable),
    .read_address(syndrome_read_address),
    .read_data(syndrome_read_data)
  );

  rsd_sram_2p u_tag_ram (
    .clk(clk),
    .write_enable(tag_write_enable),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .read_enable(release_read),
    .read_address(head_entry),
    .read_data(tag_read_data)
  );

  // pipeline order and occupancy
  assert property (@(posedge clk) disable iff (!rst_n)
    s4_valid |-> s4_entry == known_pointer[ENTRY_BITS-1:0]);
  assert property (@(posedge clk) disable iff (!rst_n)
    release_read |-> head_known && occupancy != 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    head_after == head_pointer + 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n)
    head_classified == (head_pointer != known_pointer));
  assert property (@(posedge clk) disable iff (!rst_n)
    head_classified |-> head_flag == slow_flags[head_entry]);
  assert property (@(posedge clk) disable iff (!rst_n)
    s0_valid && !release_read |-> occupancy < 8'(ENTRIES));

endmodule
