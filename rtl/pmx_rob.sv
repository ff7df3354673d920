module pmx_rob (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              port_reset,
  input  logic              scan_en,

  input  logic [8:0]        config_credit_limit,

  input  logic [1:0]        next_valid,
  input  logic [1:0][7:0]   next_slot,
  input  logic [1:0]        write_valid,
  input  logic [1:0][7:0]   write_slot,
  input  logic [1:0][255:0] write_data,

  output logic [1:0]        pr_valid,
  output logic [511:0]      pr_data,
  input  logic [1:0]        pr_credit,

  output logic              error_credit_underflow,
  output logic [1:0]        prims_sent,
  output logic [8:0]        outstanding
);

  localparam int BANKS = 4;

  // credits
  // outstanding lags the port by two cycles, so that a credit is always compared with
  // the count before the sends of the cycle in which it was returned
  logic [1:0] credit_returned;
  logic [1:0] sent_before;
  logic [1:0] credit_count;
  logic       credit_surplus;
  logic [1:0] credit_accepted;
  logic [8:0] outstanding_next;
  logic       outstanding_zero;
  logic       outstanding_one;
  logic [2:0] room;
  logic [8:0] limit_before;
  logic       limit_changing;
  logic [1:0] send_room;
  logic [1:0] read_limit;
  logic [1:0] send_allowed;
  logic [1:0] send_count;
  logic [1:0] send_total;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_returned <= 2'b00;
      sent_before <= 2'd0;
      outstanding <= '0;
      outstanding_zero <= 1'b1;
      outstanding_one <= 1'b0;
      error_credit_underflow <= 1'b0;
    end else begin
      credit_returned <= port_reset ? 2'b00 : pr_credit;
      sent_before <= prims_sent;
      outstanding <= outstanding_next;
      outstanding_zero <= outstanding_next == 9'd0;
      outstanding_one <= outstanding_next == 9'd1;
      error_credit_underflow <= credit_surplus;
    end
  end

  assign credit_count = {1'b0, credit_returned[0]} + {1'b0, credit_returned[1]};
  // the surplus test needs only whether the count is 0 or 1, kept in flops
  assign credit_surplus = (outstanding_zero && credit_count != 2'd0) || (outstanding_one && credit_count == 2'd2);
  assign credit_accepted = credit_surplus ? outstanding[1:0] : credit_count;
  assign outstanding_next = outstanding + {7'd0, sent_before} - {7'd0, credit_accepted};

  // the room is formed a cycle ahead from registered counts and the registered limit,
  // and leaves out the credits of its own cycle. the cycle in which the limit changes and
  // the one after it send nothing, so that a lower limit holds from the next cycle's sends.
  // the room takes the sends allowed before the limit check, which can only be more
  // than those made, so the far limit register stays off the room arithmetic.
  logic [9:0] room_base;
  logic [9:0] room_credit;
  logic [2:0] room_after_none;
  logic [2:0] room_after_one;
  logic [2:0] room_after_two;

  function automatic logic [2:0] room_clamp(input logic [9:0] value);
    if (value[9]) begin
      room_clamp = 3'd0;
    end else if (value > 10'd4) begin
      room_clamp = 3'd4;
    end else begin
      room_clamp = value[2:0];
    end
  endfunction

  // the three outcomes of the cycle's sends are formed side by side, so that the sends,
  // which depend on the room itself, only select among them
  assign room_base = {1'b0, limit_before} - {1'b0, outstanding} - {8'd0, sent_before} - {8'd0, prims_sent};
  assign room_credit = room_base + {8'd0, credit_accepted};
  assign room_after_none = room_clamp(room_credit);
  assign room_after_one = room_clamp(room_credit - 10'd1);
  assign room_after_two = room_clamp(room_credit - 10'd2);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      room <= 3'd0;
    end else begin
      case (send_allowed)
        2'd0: room <= room_after_none;
        2'd1: room <= room_after_one;
        default: room <= room_after_two;
      endcase
    end
  end

  logic limit_settling;

  always_ff @(posedge clk) begin
    limit_before <= config_credit_limit;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      limit_settling <= 1'b1;
    end else begin
      limit_settling <= config_credit_limit != limit_before;
    end
  end

  assign limit_changing = config_credit_limit != limit_before;

  // send_room bounds the sends of the next cycle, read_limit those of the cycle after
  always_comb begin
    if (limit_settling) begin
      send_room = 2'd0;
      read_limit = 2'd0;
    end else begin
      send_room = room > 3'd2 ? 2'd2 : room[1:0];
      if (room <= {1'b0, send_total}) begin
        read_limit = 2'd0;
      end else if (room - {1'b0, send_total} >= 3'd2) begin
        read_limit = 2'd2;
      end else begin
        read_limit = 2'd1;
      end
    end
  end

  // send stage: the output registers take the slots read in the previous cycle
  logic send_cancel;

  assign send_allowed = send_total > send_room ? send_room : send_total;
  assign send_count = limit_changing ? 2'd0 : send_allowed;

  // a lower credit limit can stop slots that are already read; they are read again
  assign send_cancel = send_allowed != send_total;

  // read stage
  // lanes write slots in slot order, so the written slots are those below written_tail.
  // the pointers carry a wrap bit to tell a full buffer from an empty one. after a
  // bypass the read pointer runs up to two slots ahead of written_tail, and those slots
  // are not read from the banks.
  logic [8:0]       written_tail;
  logic [8:0]       written_tail_next;
  logic [8:0]       written_tail_second;
  logic [8:0]       written_tail_third;
  logic [8:0]       head;
  logic [8:0]       read_pointer;
  logic [8:0]       second_pointer;
  logic [8:0]       third_pointer;
  logic [8:0]       fourth_pointer;
  logic [8:0]       restart_pointer;
  logic [8:0]       read_pointer_next;
  logic [8:0]       second_pointer_next;
  logic [BANKS-1:0] bank_written;
  logic             fetch_first;
  logic             fetch_second;
  logic [1:0]       bypass_first;
  logic [1:0]       bypass_second;
  logic             take_first;
  logic             take_second;
  logic [1:0]       read_count;
  logic [5:0]       first_source;
  logic [5:0]       second_source;

  // bank writes are registered from the lanes' next slots, a cycle ahead of the write
  logic [BANKS-1:0] bank_from_lane1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_written <= '0;
      bank_from_lane1 <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_written[b] <= (next_valid[0] && next_slot[0][1:0] == 2'(b)) || (next_valid[1] && next_slot[1][1:0] == 2'(b));
        bank_from_lane1[b] <= next_valid[1] && next_slot[1][1:0] == 2'(b);
      end
    end
  end

  assign fetch_first = read_pointer != written_tail && read_pointer != written_tail_second && read_pointer != written_tail_third && !bank_written[read_pointer[1:0]];
  assign fetch_second = fetch_first && second_pointer != written_tail && !bank_written[second_pointer[1:0]];

  for (genvar l = 0; l < 2; l++) begin : g_bypass
    assign bypass_first[l] = next_valid[l] && next_slot[l] == read_pointer[7:0];
    assign bypass_second[l] = next_valid[l] && next_slot[l] == second_pointer[7:0];
  end

  assign take_first = (fetch_first || bypass_first != 2'b00) && read_limit != 2'd0;
  assign take_second = take_first && (fetch_second || bypass_second != 2'b00) && read_limit == 2'd2;
  assign read_count = {1'b0, take_first} + {1'b0, take_second};

  assign first_source = fetch_first ? {2'b00, 4'b0001 << read_pointer[1:0]} : {bypass_first, 4'b0000};
  assign second_source = fetch_second ? {2'b00, 4'b0001 << second_pointer[1:0]} : {bypass_second, 4'b0000};

  assign written_tail_next = written_tail + {8'd0, write_valid[0]} + {8'd0, write_valid[1]};

  // pointer update
  assign third_pointer = read_pointer + 9'd2;
  assign fourth_pointer = read_pointer + 9'd3;
  assign restart_pointer = head + {7'd0, send_allowed};

  // a limit change cancels every read slot, as the last select
  always_comb begin
    if (limit_changing) begin
      read_pointer_next = head;
      second_pointer_next = head + 9'd1;
    end else if (send_cancel) begin
      read_pointer_next = restart_pointer;
      second_pointer_next = restart_pointer + 9'd1;
    end else if (take_second) begin
      read_pointer_next = third_pointer;
      second_pointer_next = fourth_pointer;
    end else if (take_first) begin
      read_pointer_next = second_pointer;
      second_pointer_next = third_pointer;
    end else begin
      read_pointer_next = read_pointer;
      second_pointer_next = second_pointer;
    end
  end

  logic [5:0] send_first_source;
  logic [5:0] send_second_source;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      send_total <= 2'd0;
      written_tail <= '0;
      written_tail_second <= 9'd1;
      written_tail_third <= 9'd2;
      head <= '0;
      read_pointer <= '0;
      second_pointer <= 9'd1;
    end else begin
      send_total <= send_cancel || limit_changing ? 2'd0 : read_count;
      written_tail <= written_tail_next;
      written_tail_second <= written_tail_next + 9'd1;
      written_tail_third <= written_tail_next + 9'd2;
      head <= limit_changing ? head : restart_pointer;
      read_pointer <= read_pointer_next;
      second_pointer <= second_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    send_first_source <= first_source;
    send_second_source <= second_source;
  end

  // banks; lane writes have priority and a read only goes to a bank without a write
  logic [BANKS-1:0][255:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       bank_read;
    logic [5:0] row;

    assign bank_read = (take_first && fetch_first && read_pointer[1:0] == b) || (take_second && fetch_second && second_pointer[1:0] == b);

    always_comb begin
      if (bank_written[b]) begin
        row = bank_from_lane1[b] ? write_slot[1][7:2] : write_slot[0][7:2];
      end else if (read_pointer[1:0] == b) begin
        row = read_pointer[7:2];
      end else begin
        row = second_pointer[7:2];
      end
    end

    pmx_sram u_sram (
      .clk        (clk),
      .enable     (bank_written[b] || bank_read),
      .write      (bank_written[b]),
      .row        (row),
      .write_data (bank_from_lane1[b] ? write_data[1] : write_data[0]),
      .read_data  (bank_data[b])
    );
  end

  // output registers; only the source select sits between the banks and these flops
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic         first_clk;
  logic         second_clk;
  logic [255:0] first_primitive;
  logic [255:0] second_primitive;

  always_comb begin
    first_data = '0;
    second_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_data = first_data | (bank_data[b] & {256{send_first_source[b]}});
      second_data = second_data | (bank_data[b] & {256{send_second_source[b]}});
    end
    for (int l = 0; l < 2; l++) begin
      first_data = first_data | (write_data[l] & {256{send_first_source[BANKS + l]}});
      second_data = second_data | (write_data[l] & {256{send_second_source[BANKS + l]}});
    end
  end

  pmx_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (core_reset || send_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  pmx_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (core_reset || send_count == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_primitive <= first_data;
  end

  always_ff @(posedge second_clk) begin
    second_primitive <= second_data;
  end

  assign pr_data = {second_primitive, first_primitive};

  logic [1:0] send_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      send_valid <= 2'b00;
      prims_sent <= 2'd0;
    end else begin
      send_valid <= {send_count == 2'd2, send_count != 2'd0};
      prims_sent <= send_count;
    end
  end

  // port_reset gates pr_valid directly, so that the link closes in the cycle before
  // the core enters reset; the state of a send lost this way is cleared by the reset
  assign pr_valid = send_valid & ~{2{port_reset}};

endmodule
