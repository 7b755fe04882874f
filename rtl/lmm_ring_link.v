module lmm_ring_link (
  input  wire clk,
  input  wire rst_n,
  input  wire other_up,
  output reg  up,
  output reg  initiator,
  output wire run,
  output wire clear
);

  localparam STOP  = 2'd0;
  localparam READY = 2'd1;
  localparam RUN   = 2'd2;

  reg [1:0] state;
  reg       cleared;
  reg       settled;

  wire other_up_sync;

  // the other half's flag is sampled through a reset of this half, so that a
  // reset never shows the other half as stopped when it is not
  lmm_sync u_other_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_up),
    .q     (other_up_sync)
  );

  // pointers clear only while the other half is seen stopped
  assign clear = (state == STOP) && !other_up_sync;
  assign run   = (state == RUN) && rst_n;

  wire stopped_clear = (state == STOP) && (cleared || !other_up_sync);
  wire stopped_settle = (state == STOP) && cleared;

  // a half that stopped on its own reset raises up once cleared; one that
  // stopped because the other went down waits for the other to come up first,
  // so the other is certain to have seen it stopped
  always @(posedge clk) begin
    if (!rst_n) begin
      state     <= STOP;
      up        <= 1'b0;
      initiator <= 1'b1;
      cleared   <= stopped_clear;
      settled   <= stopped_settle;
    end else begin
      case (state)
        STOP: begin
          cleared <= stopped_clear;
          settled <= stopped_settle;
          if (settled && (initiator || other_up_sync)) begin
            up <= 1'b1;
            if (other_up_sync) begin
              state     <= RUN;
              initiator <= 1'b0;
            end else begin
              state <= READY;
            end
          end
        end
        READY: begin
          if (other_up_sync) begin
            state     <= RUN;
            initiator <= 1'b0;
          end
        end
        default: begin
          if (!other_up_sync) begin
            state   <= STOP;
            up      <= 1'b0;
            cleared <= 1'b0;
            settled <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
