// reproj_lane with the static offsets and the row's offset ramps at zero, for
// the out-of-context size of the lane without its plane offsets
module reproj_lane_zero #(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    row_load,
  input  bridge_pkg::row_record_t record,
  input  logic                    active,
  input  logic [23:0]             source_cx,
  input  logic [23:0]             source_cy,
  output logic                    sample_valid,
  output bridge_pkg::plane_positions_t positions
);

  bridge_pkg::row_record_t release_record;

  always_comb begin
    release_record = record;
    release_record.spare = '0;
  end

  reproj_lane #(.LANE(LANE)) lane (
    .clk,
    .rst,
    .row_load,
    .record(release_record),
    .active,
    .source_cx,
    .source_cy,
    .offsets('0),
    .static_saturated(1'b0),
    .sample_valid,
    .positions,
    // verilator lint_off PINCONNECTEMPTY
    .offset_saturated()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
