module lmm_ring_link (
  input  wire clk,
  input  wire rst_n,
  input  wire other_request,
  input  wire other_acknowledge,
  output reg  request,
  output reg  acknowledge,
  output wire other_requesting,
  output wire run,
  output wire clear
);

  reg pending;
  reg running;

  wire other_request_seen;
  wire other_acknowledge_seen;

  // the other half's flags are sampled through a reset of this half, so that a
  // reset never hides a request or an answer of the other half
  lmm_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_request),
    .q     (other_request_seen)
  );

  lmm_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_acknowledge),
    .q     (other_acknowledge_seen)
  );

  assign other_requesting = other_request_seen;
  assign run = running && rst_n;

  // pointers clear only while the other half is known to be stopped: it is
  // requesting, or it answers this half's request, which it holds until it
  // sees the request fall
  assign clear = !running && (other_request_seen || (request && other_acknowledge_seen));

  // four-phase handshake: a request rises only while the answer is seen low
  // and falls only once the answer is seen high, and an answer follows the
  // other request. A reset that meets a raised request keeps it, and one that
  // meets a lowered request whose answer is still seen waits for that answer
  // to fall, so that neither half can miss an edge or take a stale answer
  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      running     <= 1'b0;
      if (request || !other_acknowledge_seen) begin
        request <= 1'b1;
        pending <= 1'b0;
      end else begin
        pending <= 1'b1;
      end
    end else begin
      if (other_request_seen)
        acknowledge <= 1'b1;
      else
        acknowledge <= 1'b0;

      if (request) begin
        if (other_acknowledge_seen)
          request <= 1'b0;
      end else if (pending && !other_acknowledge_seen) begin
        request <= 1'b1;
        pending <= 1'b0;
      end

      running <= !pending && !request && !other_request_seen && !other_acknowledge_seen;
    end
  end

endmodule
