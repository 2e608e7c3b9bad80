// The testbench reads these eye_control outputs, which survive in the
// flattened netlist only as escaped names, so they are bound out under the
// names that it expects.
module eye_probe (
  input logic        row_load,
  input logic [10:0] row_index,
  input logic [11:0] row_n,
  input logic        frame_start
);
endmodule

bind bridge_top eye_probe left_probe (
  .row_load(\core.eye_left.control.row_load ),
  .row_index(\core.eye_left.control.row_index ),
  .row_n(\core.eye_left.control.row_n ),
  .frame_start(\core.eye_left.control.frame_start )
);

bind bridge_top eye_probe right_probe (
  .row_load(\core.eye_right.control.row_load ),
  .row_index(\core.eye_right.control.row_index ),
  .row_n(\core.eye_right.control.row_n ),
  .frame_start(\core.eye_right.control.frame_start )
);
