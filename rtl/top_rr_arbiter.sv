// Round-robin arbiter: one-hot grant, starting after the last requester served
module top_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;
  logic [WIDTH-1:0] above_grant;

  assign masked = request & after_last;

  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i] = masked[i] & ~masked_seen;
      plain_first[i] = request[i] & ~plain_seen;
      masked_seen = masked_seen | masked[i];
      plain_seen = plain_seen | request[i];
    end
  end

  assign grant = (|masked) ? masked_first : plain_first;

  // Requesters above the one granted get priority next time
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = seen;
      seen = seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (|request) begin
      after_last <= above_grant;
    end
  end

endmodule
