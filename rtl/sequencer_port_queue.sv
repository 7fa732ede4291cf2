// Port queue: one 128x64 SRAM behind a four-entry head in flops, and the east output register.
// The single SRAM port reads toward the head whenever the SRAM holds events and the head has room, so a
// backlogged port sends one event a cycle even while events for it arrive. An arrival is written only when
// that costs no read: straight into the head once the SRAM has run empty and no read is in flight, or into
// the SRAM while the head is full. Arrivals that must wait sit in a three-entry skid, and accept counts it.
module sequencer_port_queue
  import ferret_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic [EVENT_BITS-1:0] write_event,
  output logic                  accept,
  output logic                  exp_valid,
  input  logic                  exp_ready,
  output logic [EVENT_BITS-1:0] exp_data
);

  localparam int DEPTH = 128;
  localparam int HEAD = 4;
  localparam int SKID = 3;

  logic [7:0]            fill;
  logic [7:0]            fill_after;
  logic                  accept_q;
  logic [2:0]            in_flight;
  logic [2:0]            arrivals_ahead;
  logic [7:0]            fill_bound;
  logic                  fill_room;
  logic                  skid_room;
  logic [2:0]            skid_demand;
  logic [6:0]            write_pointer;
  logic [6:0]            read_pointer;
  logic [7:0]            sram_count;
  logic                  sram_empty;
  logic                  reads_in_flight;
  logic                  head_room;
  logic                  bypass;
  logic                  sram_write;
  logic                  sram_read;
  logic                  sram_enable;
  logic [6:0]            sram_address;
  logic [EVENT_BITS-1:0] sram_rdata;
  logic                  read_issued;
  logic                  read_returned;
  logic [EVENT_BITS-1:0] read_data;

  logic [EVENT_BITS-1:0] skid [SKID];
  logic [1:0]            skid_write;
  logic [1:0]            skid_read;
  logic [2:0]            skid_count;
  logic [2:0]            skid_after;
  logic                  skid_nonempty;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  write_pending;
  logic                  write_done;
  logic [EVENT_BITS-1:0] pending_event;
  logic [EVENT_BITS-1:0] skid_head;

  logic [EVENT_BITS-1:0] head [HEAD];
  logic [1:0]            head_write;
  logic [1:0]            head_read;
  logic [2:0]            head_count;
  logic [2:0]            head_reserved;
  logic                  head_push;
  logic [EVENT_BITS-1:0] head_push_event;
  logic                  head_nonempty;
  logic [EVENT_BITS-1:0] head_event;
  logic                  head_pop;
  logic                  pop_when_ready;
  logic                  pop_when_stalled;
  logic [EVENT_BITS-1:0] data_when_ready;
  logic [EVENT_BITS-1:0] data_when_stalled;
  logic [2:0]            count_after_push;
  logic [2:0]            count_after_pop;
  logic                  head_pop_q;

  // Read first, then the oldest waiting write, all from registered state
  assign reads_in_flight = read_issued | read_returned;
  assign head_reserved = head_count + 3'(read_issued) + 3'(read_returned);
  assign head_room = (head_reserved < 3'(HEAD));
  assign skid_nonempty = (skid_count != '0);
  assign write_pending = skid_nonempty | write_valid;
  assign pending_event = skid_nonempty ? skid_head : write_event;

  assign sram_read = ~sram_empty & head_room;
  assign bypass = write_pending & sram_empty & ~reads_in_flight & head_room;
  assign sram_write = write_pending & ~head_room;
  assign write_done = bypass | sram_write;

  // An arrival waits while the SRAM is empty and its last reads are still in flight. Written into the SRAM
  // it would cost a read later, and it can enter the head within two cycles instead.
  assign skid_push = write_valid & (skid_nonempty | ~write_done);
  assign skid_pop = skid_nonempty & write_done;

  // Queue SRAM
  assign sram_enable = sram_write | sram_read;
  assign sram_address = sram_write ? write_pointer : read_pointer;

  sram_128x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_enable),
    .we(sram_write),
    .addr(sram_address),
    .wdata(pending_event),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      sram_count <= '0;
      sram_empty <= 1'b1;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= sram_read;
      read_returned <= read_issued;
      if (sram_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (sram_write) begin
        sram_count <= sram_count + 1'b1;
      end else if (sram_read) begin
        sram_count <= sram_count - 1'b1;
      end
      if (sram_write) begin
        sram_empty <= 1'b0;
      end else if (sram_read) begin
        sram_empty <= (sram_count == 8'd1);
      end
    end
  end

  // Read data register, loaded straight from the macro
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= sram_rdata;
    end
  end

  // The pointers never reach 3, and reading entry 2 there keeps the mux free of unknowns
  assign skid_head = skid_read[1] ? skid[2] : (skid_read[0] ? skid[1] : skid[0]);

  // Skid for arrivals that wait. Every arrival is loaded at the write pointer, which keeps the write
  // decision off the entries' enables; only a push moves the pointer, so an arrival written at once leaves
  // nothing behind. A full skid points at its oldest entry, which is then leaving in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (write_valid && skid_write == 2'(i)) begin
        skid[i] <= write_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID - 1)) ? '0 : skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID - 1)) ? '0 : skid_read + 1'b1;
      end
      skid_count <= skid_after;
    end
  end

  // Cycle 8: head entries
  assign head_push = bypass | read_returned;
  assign head_push_event = read_returned ? read_data : pending_event;
  assign head_nonempty = (head_count != '0);
  assign head_event = head[head_read];

  always_ff @(posedge clk) begin
    if (head_push) begin
      head[head_write] <= head_push_event;
    end
  end

  // Cycle 9: east output register. Its next state is prepared for both values of exp_ready, so the pin, which
  // arrives late, only selects between them.
  assign pop_when_ready = head_nonempty;
  assign pop_when_stalled = head_nonempty & ~exp_valid;
  assign head_pop = exp_ready ? pop_when_ready : pop_when_stalled;
  assign data_when_ready = head_nonempty ? head_event : exp_data;
  assign data_when_stalled = exp_valid ? exp_data : data_when_ready;
  assign count_after_push = head_count + 3'(head_push);
  assign count_after_pop = count_after_push - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      exp_valid <= 1'b0;
    end else if (exp_ready) begin
      exp_valid <= head_nonempty;
    end else begin
      exp_valid <= exp_valid | head_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_ready) begin
      exp_data <= data_when_ready;
    end else begin
      exp_data <= data_when_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_write <= '0;
      head_read <= '0;
      head_count <= '0;
    end else begin
      if (head_push) begin
        head_write <= head_write + 1'b1;
      end
      if (head_pop) begin
        head_read <= head_read + 1'b1;
      end
      if (head_pop) begin
        head_count <= count_after_pop;
      end else begin
        head_count <= count_after_push;
      end
    end
  end

  // Admission. An accept reaches the queue as a write two cycles later, so the two accepts still on their
  // way and the one being decided must each find room in the queue and in the skid, even if no write is
  // done meanwhile. The pop is counted a cycle late, which only makes the count safe.
  assign fill_after = fill + 8'(write_valid) - 8'(head_pop_q);
  assign skid_after = skid_count + 3'(skid_push) - 3'(skid_pop);
  assign in_flight = 3'(accept) + 3'(accept_q);

  // The fill test takes the few bits that change the count into the bound, so the register itself goes
  // straight into one compare
  assign arrivals_ahead = 3'(write_valid) + in_flight;
  assign fill_bound = 8'(DEPTH - 1) - 8'(arrivals_ahead) + 8'(head_pop_q);
  assign fill_room = (fill <= fill_bound);

  // The skid test is the same sum before the write decision, which only picks the bound
  assign skid_demand = skid_count + 3'(write_valid) + in_flight;
  assign skid_room = write_done ? (skid_demand <= 3'(SKID)) : (skid_demand < 3'(SKID));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      head_pop_q <= 1'b0;
      accept <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      head_pop_q <= head_pop;
      fill <= fill_after;
      accept_q <= accept;
      accept <= fill_room & skid_room;
    end
  end

  // Checks wait for a first reset, since any state is legal before it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(skid_push && !skid_pop && skid_count == 3'(SKID)));
      assert (!(sram_write && sram_count == 8'(DEPTH)));
      assert (sram_empty == (sram_count == '0));
    end
  end

endmodule
