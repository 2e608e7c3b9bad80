module eye_control
  import bridge_pkg::*;
#(
  // 0 left, 1 right
  parameter bit EYE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  timing_regs_t timing,
  input  logic [11:0] lead,
  input  logic enable,
  input  logic [11:0] row_count_gray,
  input  logic [127:0] mailbox_quat,
  input  logic [11:0] mailbox_c0,
  input  logic mailbox_toggle,
  input  logic link_up,
  input  logic crc_error_toggle,
  input  logic sequence_error_toggle,
  input  logic align_lost_toggle,
  output logic rx_enable,
  output logic row_load,
  output logic [10:0] row_index,
  output logic [11:0] row_n,
  output logic active,
  output logic de,
  output logic hs,
  output logic vs,
  output logic setup_req,
  output logic [10:0] setup_row,
  output logic frame_start,
  output quat_t render_pose,
  output logic video,
  output logic [1:0] state,
  output logic receiver_up,
  input  logic flag_valid,
  input  logic strip_flag_0,
  input  logic strip_flag_1,
  input  logic image_flag_0,
  input  logic image_flag_1,
  input  logic saturation_flag_0,
  input  logic saturation_flag_1,
  input  logic [10:0] counter_clear,
  output logic [10:0][31:0] counters,
  input  logic [1:0] global_rules,
  input  logic status_clear,
  output logic [6:0] param_status
);

  // cycles from row_load to the first active cycle
  localparam int LATENCY = 1;

  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] UP = 2'd2;

  localparam int STRIP_CLAMPS = 0;
  localparam int IMAGE_CLAMPS = 1;
  localparam int CRC_ERRORS = 2;
  localparam int SEQUENCE_ERRORS = 3;
  localparam int ALIGN_LOSSES = 4;
  localparam int WATCHDOG_TRIPS = 5;
  localparam int SCHEDULE_MISSES = 6;
  localparam int LINK_DOWNS = 7;
  localparam int FRAMES_SHOWN = 8;
  localparam int RECEIVER_DOWNS = 9;
  localparam int OFFSET_SATURATIONS = 10;

  function automatic logic [11:0] gray_to_binary(input logic [11:0] gray);
    logic [11:0] binary;
    binary[11] = gray[11];
    for (int i = 10; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // receiver crossings
  logic [11:0] count_gray;
  logic mailbox_event;
  logic crc_event;
  logic sequence_event;
  logic align_event;

  sync_bits #(.WIDTH(12)) count_sync (.clk(clk), .d(row_count_gray), .q(count_gray));
  sync_bits #(.WIDTH(1)) link_sync (.clk(clk), .d(link_up), .q(receiver_up));

  toggle_receive mailbox_receive (.clk(clk), .rst(rst), .toggle(mailbox_toggle), .pulse(mailbox_event));
  toggle_receive crc_receive (.clk(clk), .rst(rst), .toggle(crc_error_toggle), .pulse(crc_event));
  toggle_receive sequence_receive (.clk(clk), .rst(rst), .toggle(sequence_error_toggle), .pulse(sequence_event));
  toggle_receive align_receive (.clk(clk), .rst(rst), .toggle(align_lost_toggle), .pulse(align_event));

  // these follow the synchronizers and are never reset, so a reset
  // cannot fake a row or a fall of receiver up
  logic [11:0] row_count;
  logic [11:0] row_count_last;
  logic receiver_up_last;

  initial begin
    row_count = '0;
    row_count_last = '0;
    receiver_up_last = 1'b0;
  end

  always_ff @(posedge clk) begin
    row_count <= gray_to_binary(count_gray);
    row_count_last <= row_count;
    receiver_up_last <= receiver_up;
  end

  // event E and mailbox
  logic event_accept;
  logic [11:0] frame_c0;

  assign event_accept = mailbox_event && enable && receiver_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_c0 <= '0;
      render_pose <= '0;
    end else if (event_accept) begin
      frame_c0 <= mailbox_c0;
      render_pose.w <= mailbox_quat[31:0];
      render_pose.x <= mailbox_quat[63:32];
      render_pose.y <= mailbox_quat[95:64];
      render_pose.z <= mailbox_quat[127:96];
    end
  end

  // rows of the current host frame
  logic [11:0] rows_done;
  logic frame_rows_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_done <= '0;
      frame_rows_done <= 1'b0;
    end else begin
      rows_done <= row_count - frame_c0;
      frame_rows_done <= rows_done >= timing.host_rows;
    end
  end

  // row watchdog
  logic [15:0] idle_cycles;
  logic watchdog_trip;

  // both limits are compared and the result selected, to keep the mux out of the carry chain
  assign watchdog_trip = state != DOWN && (frame_rows_done ? idle_cycles >= timing.watchdog_frame
                                                           : idle_cycles >= timing.watchdog_row);

  always_ff @(posedge clk) begin
    if (rst || state == DOWN || event_accept || row_count != row_count_last) idle_cycles <= '0;
    else if (idle_cycles != '1) idle_cycles <= idle_cycles + 16'd1;
  end

  // derived timing limits, from the eye's own copy of the two totals. The
  // copies follow the global registers in every cycle, so their initial
  // values are never used; the values differ by eye only to keep synthesis
  // from merging the two eyes' copies, and the subtractions after them, into
  // one that would drive both eyes.
  logic [11:0] h_total;
  logic [11:0] v_total;
  logic [11:0] h_last;
  logic [11:0] v_last;
  logic [11:0] load_line;
  logic [13:0] relock_line;
  logic [11:0] frame_start_line;

  initial begin
    h_total = {12{EYE}};
    v_total = {12{EYE}};
  end

  always_ff @(posedge clk) begin
    h_total <= timing.h_total;
    v_total <= timing.v_total;
    h_last <= h_total - 12'd1;
    v_last <= v_total - 12'd1;
    relock_line <= {2'b00, v_total} - {2'b00, lead} + 14'd1;
    frame_start_line <= v_total - 12'd2;
  end

  assign load_line = relock_line[11:0];

  // line and clock counters
  logic [11:0] h_count;
  logic [11:0] line_count;
  logic load_pending;
  logic line_end;
  logic line_load;
  logic line_wrap;
  logic [11:0] next_line;

  assign line_end = h_count >= h_last;
  assign line_load = load_pending || event_accept;
  assign line_wrap = line_count >= v_last;

  always_comb begin
    if (line_load) next_line = load_line;
    else if (line_wrap) next_line = '0;
    else next_line = line_count + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_count <= '0;
      line_count <= '0;
      load_pending <= 1'b0;
    end else if (line_end) begin
      h_count <= '0;
      line_count <= next_line;
      load_pending <= 1'b0;
    end else begin
      h_count <= h_count + 12'd1;
      if (event_accept) load_pending <= 1'b1;
    end
  end

  // Schedule limits. The check at the start of line v is n < v + LEAD - 1
  // or n > v + LEAD + 1. Both limits are formed for each line that can
  // follow and taken at the line end, so the row start only compares
  // registers. LEAD and V_TOTAL reach them one or two cycles later.
  logic [13:0] needed_low;
  logic [13:0] needed_high;
  logic [13:0] next_low, next_high;
  logic [13:0] wrap_low, wrap_high;
  logic [13:0] load_low, load_high;

  function automatic logic [13:0] low_limit(input logic [13:0] needed);
    return needed == '0 ? '0 : needed - 14'd1;
  endfunction

  always_ff @(posedge clk) begin
    next_low <= {2'b00, line_count} + {2'b00, lead};
    next_high <= {2'b00, line_count} + {2'b00, lead} + 14'd2;
    wrap_low <= low_limit({2'b00, lead});
    wrap_high <= {2'b00, lead} + 14'd1;
    load_low <= low_limit({2'b00, load_line} + {2'b00, lead});
    load_high <= {2'b00, load_line} + {2'b00, lead} + 14'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      needed_low <= low_limit({2'b00, lead});
      needed_high <= {2'b00, lead} + 14'd1;
    end else if (line_end) begin
      needed_low <= line_load ? load_low : line_wrap ? wrap_low : next_low;
      needed_high <= line_load ? load_high : line_wrap ? wrap_high : next_high;
    end
  end

  // line decode
  logic line_active;
  logic line_first;

  assign line_active = line_count < timing.v_active;
  assign line_first = h_count == '0;

`ifndef SYNTHESIS
  // the limits follow the line counter while LEAD and V_TOTAL hold still
  logic [3:0][23:0] limit_inputs;

  always_ff @(posedge clk) begin
    limit_inputs <= {limit_inputs[2:0], lead, timing.v_total};
    if (!rst && line_first && limit_inputs == {4{lead, timing.v_total}})
      assert (needed_low == low_limit({2'b00, line_count} + {2'b00, lead})
              && needed_high == {2'b00, line_count} + {2'b00, lead} + 14'd1)
        else $error("schedule limits do not match line %0d", line_count);
  end
`endif

  logic schedule_short, schedule_long;
  logic [LATENCY:0][4:0] flags;
  logic [LATENCY:0][10:0] setup_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_load <= 1'b0;
      row_index <= '0;
      row_n <= '0;
      schedule_short <= 1'b0;
      schedule_long <= 1'b0;
      flags <= '0;
      setup_rows <= '0;
    end else begin
      row_load <= line_first && line_active;
      if (line_first && line_active) begin
        row_index <= line_count[10:0];
        row_n <= rows_done;
        schedule_short <= {2'b00, rows_done} < needed_low;
        schedule_long <= {2'b00, rows_done} > needed_high;
      end

      flags[0][0] <= h_count < timing.h_active && line_active;
      flags[0][1] <= h_count >= timing.h_sync_start && h_count < timing.h_sync_end;
      flags[0][2] <= line_count >= timing.v_sync_start && line_count < timing.v_sync_end;
      flags[0][3] <= line_first && line_count == frame_start_line;
      flags[0][4] <= line_first && (line_count == v_last || line_count + 12'd1 < timing.v_active);
      setup_rows[0] <= line_count == v_last ? 11'd0 : line_count[10:0] + 11'd1;

      for (int i = 1; i <= LATENCY; i++) begin
        flags[i] <= flags[i - 1];
        setup_rows[i] <= setup_rows[i - 1];
      end
    end
  end

  assign active = flags[LATENCY][0];
  assign de = flags[LATENCY][0];
  assign hs = flags[LATENCY][1];
  assign vs = flags[LATENCY][2];
  assign frame_start = flags[LATENCY][3];
  assign setup_req = flags[LATENCY][4];
  assign setup_row = setup_rows[LATENCY];

  // eye state
  logic event_fault;
  logic schedule_fault;
  logic fault;
  logic first_row;
  logic [1:0] next_state;

  // In ARMED only row 0 is checked, because a row loaded just after E
  // would compare the new frame's n against an old row and drop the relock.
  assign first_row = row_load && row_index == '0;
  assign event_fault = crc_event || sequence_event || align_event;
  // n above v + LEAD + 1 means a stale C0, whose rows would lie past the
  // old frame's last row
  assign schedule_fault = row_load && (schedule_short || schedule_long)
                          && (state == UP || (state == ARMED && row_index == '0));
  assign fault = !receiver_up || event_fault || watchdog_trip || schedule_fault;

  always_comb begin
    next_state = state;
    case (state)
      DOWN: if (event_accept) next_state = ARMED;
      // a mailbox taken in a fault cycle still arms the next frame, or a
      // late row 0 that trips the watchdog would lose that frame
      ARMED: begin
        if (fault) next_state = event_accept ? ARMED : DOWN;
        else if (first_row) next_state = UP;
      end
      UP: if (fault) next_state = event_accept ? ARMED : DOWN;
      default: next_state = DOWN;
    endcase
    if (!enable) next_state = DOWN;
  end

  // rx_enable reaches the receiver, which can leave reset before pix_clk
  // runs, so it starts at its reset value
  initial rx_enable = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DOWN;
      video <= 1'b0;
      rx_enable <= 1'b0;
    end else begin
      state <= next_state;
      video <= next_state == UP;
      rx_enable <= enable;
    end
  end

  // counters

  logic [1:0][1:0] clamp_step;
  logic [1:0] saturation_step;
  logic [9:2] event_seen;
  logic [10:0][1:0] counter_step;

  always_comb begin
    clamp_step = '0;
    saturation_step = '0;
    if (video && flag_valid) begin
      clamp_step[STRIP_CLAMPS] = 2'(strip_flag_0) + 2'(strip_flag_1);
      clamp_step[IMAGE_CLAMPS] = 2'(image_flag_0) + 2'(image_flag_1);
      saturation_step = 2'(saturation_flag_0) + 2'(saturation_flag_1);
    end
    event_seen[CRC_ERRORS] = crc_event;
    event_seen[SEQUENCE_ERRORS] = sequence_event;
    event_seen[ALIGN_LOSSES] = align_event;
    event_seen[WATCHDOG_TRIPS] = watchdog_trip;
    event_seen[SCHEDULE_MISSES] = schedule_fault;
    event_seen[LINK_DOWNS] = state != DOWN && (next_state == DOWN || fault);
    event_seen[FRAMES_SHOWN] = first_row && next_state == UP;
    event_seen[RECEIVER_DOWNS] = receiver_up_last && !receiver_up;

    counter_step[STRIP_CLAMPS] = clamp_step[STRIP_CLAMPS];
    counter_step[IMAGE_CLAMPS] = clamp_step[IMAGE_CLAMPS];
    for (int i = 2; i < 10; i++) counter_step[i] = {1'b0, event_seen[i]};
    counter_step[OFFSET_SATURATIONS] = saturation_step;
  end

  // Each counter stops at 2^32 - 1. Once bits 31:1 are all set, only bit 0
  // can still change, so the upper bits need an enable and no multiplexer.
  // The events depend on the state and the faults and arrive late, so they
  // enable a finished sum instead of entering the carry chain.
  for (genvar i = 0; i < 11; i++) begin : counter
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (rst || counter_clear[i]) count <= '0;
      else if (&count[31:1]) count[0] <= count[0] || counter_step[i] != '0;
      else if (counter_step[i] != '0) count <= count + 32'(counter_step[i]);
    end

    assign counters[i] = count;
  end

  // Value rules E0 to E3, from the eye's own copy of V_TOTAL. The relock
  // line keeps its sign, so no 12-bit value wraps.
  logic [3:0] rules;
  logic [1:0] global_copy;
  logic rules_sticky;

  // the eye's copy of G0 and G1 differs by eye only in its initial value, as
  // for the totals, so the two eyes' read words and sticky bits stay apart
  initial global_copy = {2{EYE}};

  always_ff @(posedge clk) begin
    rules[0] <= lead[11:2] != 10'd12;
    rules[1] <= {1'b0, timing.v_active} + {1'b0, lead} + 13'd1 >= {1'b0, timing.host_rows};
    rules[2] <= relock_line[13] || {1'b0, timing.v_active} > relock_line[12:0];
    rules[3] <= !relock_line[13] && {1'b0, timing.v_sync_start} < relock_line[12:0];
    global_copy <= global_rules;
  end

  // The copies and the rules follow the registers three cycles late, and
  // pix_clk may run for fewer cycles than that in a board reset, so the
  // sticky bit ignores the rules until they have settled. The initial value
  // differs by eye only to keep the two eyes' delays apart.
  logic [2:0] settled;

  initial settled = {3{EYE}};

  always_ff @(posedge clk) begin
    if (rst) settled <= '0;
    else settled <= {settled[1:0], 1'b1};
  end

  // a set wins over the clearing write, so no broken cycle goes unseen
  always_ff @(posedge clk) begin
    if (rst) rules_sticky <= 1'b0;
    else if (enable && settled[2] && (rules != '0 || global_copy != '0)) rules_sticky <= 1'b1;
    else if (status_clear) rules_sticky <= 1'b0;
  end

  assign param_status = {rules_sticky, global_copy, rules};

endmodule
