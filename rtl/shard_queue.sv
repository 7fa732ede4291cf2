// Small queue that shifts toward its head, so the head is always a register
module shard_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] used,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] shifted [DEPTH];
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] write_here;

  // Entries after a pop, then the first free one takes the push
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i + 1 < DEPTH) begin
        shifted[i] = entry[i + 1];
        kept[i] = used[i + 1];
      end else begin
        shifted[i] = entry[i];
        kept[i] = pop ? 1'b0 : used[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_here[i] = push & ~kept[i] & ((i == 0) | kept[(i + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= kept | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= write_here[i] ? push_data : shifted[i];
    end
  end

  assign head = entry[0];

  // Checks wait for a first reset, since any state is legal before it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(push && !pop && used[DEPTH-1]));
    end
  end

endmodule
