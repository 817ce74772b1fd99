package rsd_tb_traffic;

  timeunit 1ns;
  timeprecision 1ps;

  import rsd_tb_code::*;
  import rsd_tb_scoreboard::*;

  class traffic;

    read_t queue [$];
    logic [11:0] next_tag;

    function new(logic [11:0] first_tag);
      next_tag = first_tag;
    endfunction

    function void send_data(data_t data, codeword_t error, int gap = 0, int delay = 2);
      read_t item;
      item = scoreboard::make_read(next_tag, data, error);
      next_tag++;
      item.gap = gap;
      item.delay = delay;
      queue.push_back(item);
    endfunction

    function void send(codeword_t error, int gap = 0, int delay = 2);
      send_data(rand_data(), error, gap, delay);
    endfunction

    function void send_clean(int gap = 0);
      send('0, gap);
    endfunction

    // seven clean codewords in ten, the rest with one pin in error
    function void send_fast(int gap = 0);
      if (rand_below(10) < 3) begin
        send(random_pin_error(), gap);
      end else begin
        send('0, gap);
      end
    endfunction

    function void send_uncorrectable(int gap = 0, int delay = 2);
      send(uncorrectable_error(), gap, delay);
      queue[queue.size() - 1].expected = 3;
    endfunction

    // a read that the scheduler sends without a credit
    function void send_uncredited(bit on_credit = 1'b0);
      send('0, 0, 0);
      queue[queue.size() - 1].uncredited = 1'b1;
      queue[queue.size() - 1].on_credit = on_credit;
    endfunction

    // tops the queue up with a random mix
    function void keep(int depth, int slow_percent, int uncorrectable_percent, int long_percent,
                       int long_delay);
      int roll;
      int delay;
      while (queue.size() < depth) begin
        roll = rand_below(100);
        delay = rand_below(100) < long_percent ? rand_range(2, long_delay) : 2;
        if (roll < uncorrectable_percent) begin
          send_uncorrectable(rand_below(3), delay);
        end else if (roll < uncorrectable_percent + slow_percent) begin
          send(scattered_error(rand_range(2, 4)), rand_below(3), delay);
        end else if (roll < 70) begin
          send('0, rand_below(3), delay);
        end else begin
          send(random_pin_error(), rand_below(3), delay);
        end
      end
    endfunction

  endclass

endpackage
