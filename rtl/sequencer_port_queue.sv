// Port queue: one 128x64 SRAM behind a four-entry head in flops, and the east output register.
// An event goes straight into the head when the SRAM is empty and no read is in flight, and into the
// SRAM otherwise. The single SRAM port reads one event a cycle toward the head while nothing is written,
// so a backlogged queue sends one event a cycle with no writes arriving.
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

  // A grant reaches the fill count three cycles after the accept it used, and the accept itself is a cycle
  // old, so up to four writes can be on their way that fill does not show yet.
  localparam int ACCEPT_LIMIT = DEPTH - 4;

  logic [7:0]            fill;
  logic [6:0]            write_pointer;
  logic [6:0]            read_pointer;
  logic [7:0]            sram_count;
  logic                  sram_empty;
  logic                  bypass;
  logic                  sram_write;
  logic                  sram_read;
  logic                  sram_enable;
  logic [6:0]            sram_address;
  logic [EVENT_BITS-1:0] sram_rdata;
  logic                  read_issued;
  logic                  read_returned;
  logic [EVENT_BITS-1:0] read_data;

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

  // Where the write goes, and whether a read fits this cycle
  assign sram_empty = (sram_count == '0);
  assign head_reserved = head_count + 3'(read_issued) + 3'(read_returned);
  assign bypass = write_valid & sram_empty & ~read_issued & ~read_returned & (head_count != 3'(HEAD));
  assign sram_write = write_valid & ~bypass;
  assign sram_read = ~write_valid & ~sram_empty & (head_reserved < 3'(HEAD));

  // Queue SRAM
  assign sram_enable = sram_write | sram_read;
  assign sram_address = sram_write ? write_pointer : read_pointer;

  sram_128x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_enable),
    .we(sram_write),
    .addr(sram_address),
    .wdata(write_event),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      sram_count <= '0;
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
    end
  end

  // Read data register, loaded straight from the macro
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= sram_rdata;
    end
  end

  // Cycle 8: head entries
  assign head_push = bypass | read_returned;
  assign head_push_event = read_returned ? read_data : write_event;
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

  // Fill and admission; the pop is counted a cycle late, which only makes the count safe
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      head_pop_q <= 1'b0;
      accept <= 1'b0;
    end else begin
      head_pop_q <= head_pop;
      fill <= fill + 8'(write_valid) - 8'(head_pop_q);
      accept <= (fill <= 8'(ACCEPT_LIMIT));
    end
  end

endmodule
