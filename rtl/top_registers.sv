// Register block: control, status, sticky errors and event counters, accessed through the APB bridge.
// An access takes two cycles after its start: the address is decoded into a registered select, then the
// write is applied and the read data and error are registered together with done.
module top_registers
  import ferret_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   access_start,
  input  logic                   access_write,
  input  logic [11:0]            access_addr,
  input  logic [12:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   access_error,
  input  logic [SHARDS*8-1:0]    shard_stat_event,
  input  logic [SHARDS-1:0]      shard_error_event,
  input  logic [SHARDS-1:0]      shard_ready,
  input  logic [PORTS-1:0]       cancel_taken,
  input  logic [3:0]             stat_expired,
  input  logic                   error_owed_sat,
  input  logic [TICK_BITS-1:0]   tick_value,
  input  logic [OWED_BITS-1:0]   tick_owed,
  input  logic                   tick_is_open,
  output logic                   tick_enable,
  output logic                   accept_enable,
  output logic [12:0]            prescale
);

  // Register map, by word address
  localparam int REGS = 15;
  localparam int R_CTRL = 0;
  localparam int R_PRESCALE = 1;
  localparam int R_TICK = 2;
  localparam int R_OWED = 3;
  localparam int R_STATUS = 4;
  localparam int R_ERROR = 5;
  localparam int R_ARMS = 6;
  localparam int R_MIGRATIONS = 7;
  localparam int R_CANCELS = 8;
  localparam int R_MISSES = 9;
  localparam int R_DROPS = 10;
  localparam int R_EXPIRIES = 11;
  localparam int R_LATE = 12;
  localparam int R_SEARCHES = 13;
  localparam int R_RETRIES = 14;

  localparam logic [9:0] WORD_ADDRESS [REGS] = '{
    10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005,
    10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010
  };

  logic [REGS-1:0]    decode;
  logic               decode_valid;
  logic [REGS-1:0]    select;
  logic               select_valid;
  logic               stage_valid;
  logic               stage_write;
  logic               prescale_in_range;
  logic               prescale_ok;
  logic               write_error;

  logic [1:0]         ctrl;
  logic [2:0]         error_bits;
  logic [2:0]         error_set;
  logic [SHARDS*8-1:0] stat_q;
  logic [SHARDS-1:0]  error_event_q;
  logic [SHARDS-1:0]  ready_q;
  logic [PORTS-1:0]   cancel_q;
  logic               owed_sat_q;

  logic [3:0]         increment [R_ARMS:REGS-1];
  logic [31:0]        counter [R_ARMS:REGS-1];
  logic [31:0]        value [REGS];
  logic [31:0]        read_mux;

  // Decode
  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      decode[r] = (access_addr[1:0] == 2'b00) && (access_addr[11:2] == WORD_ADDRESS[r]);
    end
  end

  assign decode_valid = |decode;
  assign prescale_in_range = (access_wdata[12:0] >= 13'd64) && (access_wdata[12:0] <= 13'd4096);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      select <= decode;
      select_valid <= decode_valid;
      stage_write <= access_write;
      prescale_ok <= prescale_in_range;
    end
  end

  // Writes
  assign write_error = stage_write & select[R_PRESCALE] & ~prescale_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= '0;
      prescale <= 13'd4096;
    end else if (stage_valid & stage_write) begin
      if (select[R_CTRL]) begin
        ctrl <= access_wdata[1:0];
      end
      if (select[R_PRESCALE] & prescale_ok) begin
        prescale <= access_wdata[12:0];
      end
    end
  end

  assign tick_enable = ctrl[0];

  // Status inputs, registered before use
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_q <= '0;
      error_event_q <= '0;
      ready_q <= '0;
      cancel_q <= '0;
      owed_sat_q <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      stat_q <= shard_stat_event;
      error_event_q <= shard_error_event;
      ready_q <= shard_ready;
      cancel_q <= cancel_taken;
      owed_sat_q <= error_owed_sat;
      accept_enable <= ctrl[1] & (&ready_q);
    end
  end

  // Sticky errors, write one to clear; a new error wins over the clear
  always_comb begin
    error_set[0] = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      error_set[0] = error_set[0] | stat_q[s*8 + STAT_DROP];
    end
    error_set[1] = |error_event_q;
    error_set[2] = owed_sat_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else if (stage_valid & stage_write & select[R_ERROR]) begin
      error_bits <= (error_bits & ~access_wdata[2:0]) | error_set;
    end else begin
      error_bits <= error_bits | error_set;
    end
  end

  // Counters: the shard counts sum the four shards, CANCELS counts at the west pins
  always_comb begin
    for (int r = R_ARMS; r < REGS; r++) begin
      increment[r] = '0;
    end
    for (int s = 0; s < SHARDS; s++) begin
      increment[R_ARMS] = increment[R_ARMS] + 4'(stat_q[s*8 + STAT_ARMED]);
      increment[R_MIGRATIONS] = increment[R_MIGRATIONS] + 4'(stat_q[s*8 + STAT_MIGRATION]);
      increment[R_MISSES] = increment[R_MISSES] + 4'(stat_q[s*8 + STAT_MISS]);
      increment[R_DROPS] = increment[R_DROPS] + 4'(stat_q[s*8 + STAT_DROP]);
      increment[R_LATE] = increment[R_LATE] + 4'(stat_q[s*8 + STAT_LATE]);
      increment[R_SEARCHES] = increment[R_SEARCHES] + 4'(stat_q[s*8 + STAT_SEARCH]);
      increment[R_RETRIES] = increment[R_RETRIES] + 4'(stat_q[s*8 + STAT_RETRY]);
    end
    for (int p = 0; p < PORTS; p++) begin
      increment[R_CANCELS] = increment[R_CANCELS] + 4'(cancel_q[p]);
    end
    increment[R_EXPIRIES] = stat_expired;
  end

  // Shard sums step by at most 4, the pin and east counts by at most 8
  for (genvar r = R_ARMS; r < REGS; r++) begin : g_counter
    localparam int STEP_BITS = (r == R_CANCELS || r == R_EXPIRIES) ? 4 : 3;

    top_event_counter #(
      .STEP_BITS(STEP_BITS)
    ) u_counter (
      .clk(clk),
      .rst(rst),
      .increment(increment[r][STEP_BITS-1:0]),
      .count(counter[r])
    );
  end

  // Read values
  always_comb begin
    for (int r = R_ARMS; r < REGS; r++) begin
      value[r] = counter[r];
    end
    value[R_CTRL] = {30'd0, ctrl};
    value[R_PRESCALE] = {19'd0, prescale};
    value[R_TICK] = {8'd0, tick_value};
    value[R_OWED] = {16'd0, tick_owed};
    value[R_STATUS] = {30'd0, tick_is_open, &ready_q};
    value[R_ERROR] = {29'd0, error_bits};
  end

  always_comb begin
    read_mux = '0;
    for (int r = 0; r < REGS; r++) begin
      read_mux = read_mux | ({32{select[r]}} & value[r]);
    end
  end

  // Result, with zero data on an error and on every write
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      access_error <= ~select_valid | write_error;
      if (select_valid & ~stage_write) begin
        access_rdata <= read_mux;
      end else begin
        access_rdata <= '0;
      end
    end
  end

endmodule
