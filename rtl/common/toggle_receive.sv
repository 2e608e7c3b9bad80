module toggle_receive (
  input  logic clk,
  input  logic rst,
  input  logic toggle,
  output logic pulse
);

  logic synced;
  logic last_seen;

  initial last_seen = 1'b0;

  sync_bits #(.WIDTH(1)) sync (.clk(clk), .d(toggle), .q(synced));

  // the last-seen copy tracks the synchronizer through reset, so a
  // toggle that arrived during reset is dropped rather than replayed
  always_ff @(posedge clk) last_seen <= synced;

  assign pulse = (synced != last_seen) && !rst;

endmodule
