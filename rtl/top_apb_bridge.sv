// APB bridge: each access crosses from pclk to the main clock and back with a four-phase handshake.
// The pclk side holds the access in flops and raises request. The main side performs it on the register
// block, holds the result and raises acknowledge, and each side drops its level once it sees the other's.
// While the main domain is in reset, which the pclk side learns through a synchroniser, accesses end at
// once with pslverr.
//
// We need each reset to last at least 40 ns for the handshake to recover from a reset of one side alone.
// The main side acts on a request only after it has seen request low since its own reset, so a request
// left over from before a main reset is never performed. A main reset of 40 ns keeps rst high for longer
// than that, which the pclk synchroniser always catches, so an access in flight is abandoned and request
// drops. A pclk reset of 40 ns holds request low for at least 40 ns, while the main side needs about eight
// clk cycles (7 ns) to drop acknowledge and the pclk side two edges (20 ns) to see it, so no stale
// acknowledge is left when the next request rises.
module top_apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  // An access starts on psel alone and pready cannot rise before the access phase, so penable is not
  // needed. No register uses write data above bit 12, so those bits are not carried across.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [12:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    DONE
  } apb_state_t;

  apb_state_t  state;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [12:0] hold_wdata;
  logic        request;
  logic        acknowledge_p;
  logic        main_reset_p;

  logic        request_c;
  logic        armed;
  logic        busy;
  logic        acknowledge;
  logic [31:0] result_data;
  logic        result_error;

  // Crossings
  sync_2ff u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_c)
  );

  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_p)
  );

  sync_2ff u_main_reset_sync (
    .clk(pclk),
    .async_in(rst),
    .sync_out(main_reset_p)
  );

  // pclk side
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            state <= START;
          end
        end
        START: begin
          if (main_reset_p) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (!acknowledge_p) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (main_reset_p) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (acknowledge_p) begin
            // The main side holds its result stable while acknowledge is high
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= result_error;
            apb_prdata <= result_data;
            state <= DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
          state <= IDLE;
        end
      endcase
    end
  end

  // The access is held from its setup phase until the next one starts
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata[12:0];
    end
  end

  // Main side
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= armed & request_c & ~acknowledge & ~busy;
      if (!request_c) begin
        armed <= 1'b1;
      end
      if (armed & request_c & ~acknowledge & ~busy) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_c) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The pclk side holds its access stable while request is high, so it is captured here once the
  // synchronised request is seen.
  always_ff @(posedge clk) begin
    if (armed & request_c & ~acknowledge & ~busy) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      result_data <= access_rdata;
      result_error <= access_error;
    end
  end

endmodule
