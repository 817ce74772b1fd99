package rsd_tb_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import rsd_tb_code::*;

  localparam int LATENCY = 7;

  typedef struct {
    logic [11:0] tag;
    data_t       data;
    codeword_t   received;
    int          expected;
    int          pin;
    int          epoch;
    int          delay;
    int          gap;
    int          return_cycle;
    int          entry_cycle;
    bit          behind_slow;
    bit          entered_empty;
    bit          uncredited;
    bit          on_credit;
  } read_t;

  class scoreboard;

    read_t       pending [$];
    logic [11:0] rereads [$];
    int          released;
    int          status_count [4];
    int          pin_count [PINS];
    int          fast_latency_max;
    int          slow_latency_max;
    int          entries_peak;
    int          rereads_taken;

    // the first status-3 release since the last reset or log clear
    bit          log_valid;
    logic [11:0] log_tag;
    codeword_t   log_word;

    // every status-3 release in order, for the log and clear checks
    logic [11:0] uncorrectable_tags [$];
    codeword_t   uncorrectable_words [$];

    function new();
      reset();
      released = 0;
      fast_latency_max = 0;
      slow_latency_max = 0;
      entries_peak = 0;
      rereads_taken = 0;
    endfunction

    // expected status for each error shape, -1 beyond four symbols
    static function automatic read_t make_read(logic [11:0] tag, data_t data, codeword_t error);
      read_t item;
      item.tag = tag;
      item.data = data;
      item.received = encode(data) ^ error;
      item.expected = status_for(error);
      item.pin = single_pin(error);
      item.epoch = 0;
      item.delay = 1;
      item.gap = 0;
      item.return_cycle = 0;
      item.entry_cycle = 0;
      item.behind_slow = 1'b0;
      item.entered_empty = 1'b0;
      item.uncredited = 1'b0;
      item.on_credit = 1'b0;
      return item;
    endfunction

    function void reset();
      pending.delete();
      rereads.delete();
      clear_counts();
      clear_log();
      uncorrectable_tags.delete();
      uncorrectable_words.delete();
    endfunction

    function void clear_counts();
      clear_classes();
      clear_pins();
    endfunction

    function void clear_classes();
      for (int i = 0; i < 4; i++) begin
        status_count[i] = 0;
      end
    endfunction

    function void clear_pins();
      for (int p = 0; p < PINS; p++) begin
        pin_count[p] = 0;
      end
    endfunction

    function void clear_log();
      log_valid = 1'b0;
      log_tag = '0;
      log_word = '0;
    endfunction

    function int occupied();
      return pending.size();
    endfunction

    // a slow codeword ahead, or a codeword that waited behind one
    function bit slow_pending();
      foreach (pending[i]) begin
        if ((pending[i].expected != 0 && pending[i].expected != 1) || pending[i].behind_slow) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void accept(read_t item, int cycle);
      item.entry_cycle = cycle;
      item.behind_slow = slow_pending();
      item.entered_empty = (pending.size() == 0);
      pending.push_back(item);
      if (pending.size() > entries_peak) begin
        entries_peak = pending.size();
      end
    endfunction

    // returns the reset epoch in which the released read was issued
    function int check_release(logic [11:0] tag, logic [1:0] status, data_t data, int cycle);
      read_t item;
      codeword_t difference;
      int latency;
      int pin;
      int found;

      if (pending.size() == 0) begin
        fail($sformatf("release of tag %h with nothing outstanding", tag));
        return -1;
      end
      if (tag !== pending[0].tag) begin
        found = -1;
        foreach (pending[i]) begin
          if (found < 0 && pending[i].tag === tag) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("release of tag %h, expected tag %h (not outstanding)", tag, pending[0].tag));
          return -1;
        end
        fail($sformatf("release of tag %h skips %0d older codewords from tag %h", tag, found, pending[0].tag));
        repeat (found) begin
          void'(pending.pop_front());
        end
      end
      item = pending.pop_front();
      released++;

      // status and data against the data as sent
      if (item.expected >= 0) begin
        if (status !== 2'(item.expected)) begin
          fail($sformatf("tag %h status %0d, expected %0d (error weight %0d)",
                         tag, status, item.expected, weight(item.received ^ encode(item.data))));
        end
        if (item.expected == 3) begin
          if (data !== item.received[511:0]) begin
            fail($sformatf("tag %h status 3 data is not the data as received", tag));
          end
        end else if (data !== item.data) begin
          fail($sformatf("tag %h data differs from the data as sent in %0d symbols",
                         tag, weight({64'd0, data ^ item.data})));
        end
        pin = item.pin;
      end else begin
        // beyond four symbols the release must be consistent with some codeword
        difference = encode(data) ^ item.received;
        pin = single_pin(difference);
        case (status)
          2'd0: begin
            if (weight(difference) != 0) begin
              fail($sformatf("tag %h status 0 but the word is %0d symbols from its release", tag, weight(difference)));
            end
          end
          2'd1: begin
            if (weight(difference) == 0 || pin < 0) begin
              fail($sformatf("tag %h status 1 but the correction is not one pin", tag));
            end
          end
          2'd2: begin
            if (weight(difference) < 1 || weight(difference) > 4 || pin >= 0) begin
              fail($sformatf("tag %h status 2 with a correction of %0d symbols", tag, weight(difference)));
            end
          end
          default: begin
            if (data !== item.received[511:0]) begin
              fail($sformatf("tag %h status 3 data is not the data as received", tag));
            end
          end
        endcase
      end

      // latency
      latency = cycle - item.entry_cycle;
      if (status === 2'd0 || status === 2'd1) begin
        if (latency != LATENCY && !item.behind_slow) begin
          fail($sformatf("tag %h latency %0d cycles with no slow codeword ahead", tag, latency));
        end
        if (item.entered_empty && latency > fast_latency_max) begin
          fast_latency_max = latency;
        end
      end else if (latency > slow_latency_max) begin
        slow_latency_max = latency;
      end
      if (latency < LATENCY) begin
        fail($sformatf("tag %h latency %0d cycles", tag, latency));
      end

      // counters, log and re-reads
      if (!$isunknown(status)) begin
        status_count[status]++;
      end
      if (status === 2'd1 && pin >= 0) begin
        pin_count[pin]++;
      end
      if (status === 2'd3) begin
        rereads.push_back(tag);
        uncorrectable_tags.push_back(tag);
        uncorrectable_words.push_back(item.received);
        if (!log_valid) begin
          log_valid = 1'b1;
          log_tag = tag;
          log_word = item.received;
        end
      end
      return item.epoch;
    endfunction

    function void check_reread(logic [11:0] tag);
      rereads_taken++;
      if (rereads.size() == 0) begin
        fail($sformatf("re-read of tag %h with no status-3 release owed one", tag));
        return;
      end
      if (tag !== rereads[0]) begin
        fail($sformatf("re-read of tag %h, expected tag %h", tag, rereads[0]));
      end
      void'(rereads.pop_front());
    endfunction

  endclass

endpackage
