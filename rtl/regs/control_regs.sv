module control_regs
  import bridge_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic spi_miso_oe,
  output timing_regs_t timing,
  output logic [1:0] enable,
  output logic [11:0] lead_left,
  output logic [11:0] lead_right,
  output logic [55:0] deskew_left,
  output logic [55:0] deskew_right,
  output eye_search_control_t search_control_left,
  output eye_search_control_t search_control_right,
  input  eye_search_status_t search_status_left,
  input  eye_search_status_t search_status_right,
  input  logic frame_start_left,
  input  logic frame_start_right,
  output logic frame_copy_left,
  output logic frame_copy_right,
  input  quat_t render_pose_left,
  input  quat_t render_pose_right,
  output eye_params_t params_left,
  output eye_params_t params_right,
  input  logic [1:0] state_left,
  input  logic [1:0] state_right,
  input  logic link_up_left,
  input  logic link_up_right,
  input  logic [10:0][31:0] counters_left,
  input  logic [10:0][31:0] counters_right,
  output logic [10:0] counter_clear_left,
  output logic [10:0] counter_clear_right,
  input  logic [6:0] param_status_left,
  input  logic [6:0] param_status_right,
  output logic status_clear_left,
  output logic status_clear_right,
  output logic static_saturated_left,
  output logic static_saturated_right,
  input  logic [8:0] setup_worst,
  output logic setup_worst_clear,
  output logic [1:0] global_rules,
  output logic gamma_we_left,
  output logic gamma_we_right,
  output logic [1:0] gamma_channel,
  output logic [9:0] gamma_index,
  output logic [7:0] gamma_data,
  output test_request_t test_request_left,
  output test_request_t test_request_right,
  input  logic [31:0] test_word_left,
  input  logic [31:0] test_word_right
);

  localparam logic [31:0] IDENTIFIER = 32'h4252_4447;
  localparam logic [31:0] UNIT_W = 32'h4000_0000;

  localparam logic [1:0] COMMAND = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] DUMMY = 2'd2;
  localparam logic [1:0] DATA = 2'd3;

  localparam logic [1:0] UP = 2'd2;

  // FOCAL_X at index 0 to ROW_TIME_STEP at index 6
  localparam logic [167:0] FRAME_VALUES_RESET = {24'h004000, 24'h21F800, 24'h29F800, 24'h1FF800,
                                                 24'h27F800, 24'h1D5296, 24'h280000};
  localparam logic [125:0] COLOR_RESET = {14'h400, 42'd0, 14'h400, 42'd0, 14'h400};
  localparam logic [23:0] LENS_CX_RESET = 24'h27F800;
  localparam logic [23:0] LENS_CY_RESET = 24'h1FF800;

  // plane offset limits in 1/64 pixel
  localparam logic signed [8:0] HORIZONTAL_LIMIT = 9'sd128;
  localparam logic signed [8:0] VERTICAL_LIMIT = 9'sd80;

  function automatic logic signed [8:0] saturate(input logic signed [8:0] value, input logic signed [8:0] limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // shared with the SPI side
  logic [31:0] read_data;
  logic [1:0] video_status;

  // transfer fields and request mailbox, kept between transfers
  logic read_transfer;
  logic [14:0] address;
  logic request_toggle;
  logic request_write;
  logic [14:0] request_address;
  logic [15:0] request_data;

  initial begin
    read_transfer = 1'b0;
    address = '0;
    request_toggle = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
  end

  // SPI bit counter and shift registers
  logic [1:0] phase;
  logic [4:0] bit_count;
  logic [30:0] shift_in;
  logic [31:0] out_shift;
  logic [31:0] word_in;
  logic last_bit;

  // chip select may be high from configuration without an edge
  initial begin
    phase = COMMAND;
    bit_count = '0;
    shift_in = '0;
    out_shift = '0;
  end

  assign word_in = {shift_in, spi_mosi};
  assign last_bit = phase == DATA ? bit_count == 5'd31 : bit_count == 5'd7;

  // read_data and video_status are taken without a synchronizer. The
  // holding register changes 2 to 5 pix_clk cycles after a read request,
  // which is at least 8 spi_sck periods before its load and one period
  // after the load before it. Reads give zero in reset even without pix_clk.
  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      phase <= COMMAND;
      bit_count <= '0;
      shift_in <= '0;
      out_shift <= '0;
    end else begin
      shift_in <= word_in[30:0];
      bit_count <= last_bit ? 5'd0 : bit_count + 5'd1;
      out_shift <= {out_shift[30:0], 1'b0};

      case (phase)
        COMMAND: begin
          if (bit_count == 5'd0) out_shift <= {5'd0, video_status, 25'd0};
          if (last_bit) phase <= ADDRESS;
        end
        ADDRESS: if (last_bit) phase <= read_transfer ? DUMMY : DATA;
        DUMMY: begin
          if (last_bit) begin
            phase <= DATA;
            out_shift <= rst ? '0 : read_data;
          end
        end
        DATA: if (last_bit && read_transfer) out_shift <= rst ? '0 : read_data;
        default: ;
      endcase
    end
  end

  // next request
  // Each following word is read at the first bit of the word before,
  // one edge after the holding register was loaded, so the load never
  // meets a change of the holding register.
  logic request_load;
  logic request_next_write;
  logic [14:0] request_next_address;

  always_comb begin
    request_load = 1'b0;
    request_next_write = 1'b0;
    request_next_address = address;
    if (phase == ADDRESS && last_bit && read_transfer) begin
      request_load = 1'b1;
      request_next_address = {address[14:8], word_in[7:0]};
    end
    if (phase == DATA && read_transfer && bit_count == 5'd0) begin
      request_load = 1'b1;
      request_next_address = address + 15'd1;
    end
    if (phase == DATA && last_bit && !read_transfer) begin
      request_load = 1'b1;
      request_next_write = 1'b1;
    end
  end

  always_ff @(posedge spi_sck) begin
    if (phase == COMMAND && last_bit) begin
      read_transfer <= word_in[7];
      address[14:8] <= word_in[6:0];
    end

    if (phase == ADDRESS && last_bit) address[7:0] <= word_in[7:0];
    if (phase == DATA && last_bit) address <= address + 15'd1;

    if (request_load) begin
      request_write <= request_next_write;
      request_address <= request_next_address;
      request_toggle <= !request_toggle;
      if (request_next_write) request_data <= word_in[15:0];
    end
  end

  // miso changes on the falling edge as SPI mode 0 requires
  logic miso_bit;
  logic miso_started;

  initial begin
    miso_bit = 1'b0;
    miso_started = 1'b0;
  end

  always_ff @(negedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      miso_bit <= 1'b0;
      miso_started <= 1'b0;
    end else begin
      miso_bit <= out_shift[31];
      miso_started <= 1'b1;
    end
  end

  // the not-ready bit leads before the first falling edge
  assign spi_miso = miso_started ? miso_bit : rst;
  assign spi_miso_oe = !spi_cs_n;

  // request crossing. The mailbox stays still for at least 9 spi_sck
  // periods after each toggle, so pix_clk reads it without a synchronizer.
  logic request_pulse;
  logic write_strobe;
  logic read_strobe;

  toggle_receive request_receive (.clk(clk), .rst(rst), .toggle(request_toggle), .pulse(request_pulse));

  assign write_strobe = request_pulse && request_write;
  assign read_strobe = request_pulse && !request_write;

  // address decode
  logic global_space;
  logic [1:0] eye_space;
  logic [1:0] gamma_space;

  assign global_space = request_address[14:5] == '0;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      eye_space[e] = request_address[14:8] == 7'(e + 1) && request_address[7:6] == 2'd0;
      gamma_space[e] = request_address[14:12] == 3'(e + 1) && request_address[11:10] != 2'd3;
    end
  end

  // global registers
  logic [1:0] control;

  // HOST_ROWS reaches both receivers, which can leave reset before pix_clk
  // runs, so it starts at its reset value
  initial timing.host_rows = 12'd1088;

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b11;
      timing.h_total <= 12'd720;
      timing.h_active <= 12'd640;
      timing.h_sync_start <= 12'd660;
      timing.h_sync_end <= 12'd680;
      timing.v_total <= 12'd1100;
      timing.v_active <= 12'd1024;
      timing.v_sync_start <= 12'd1080;
      timing.v_sync_end <= 12'd1084;
      timing.host_rows <= 12'd1088;
      timing.watchdog_row <= 16'd900;
      timing.watchdog_frame <= 16'd9540;
    end else if (write_strobe && global_space) begin
      case (request_address[4:0])
        5'h02: control <= request_data[1:0];
        5'h10: timing.h_total <= request_data[11:0];
        5'h11: timing.h_active <= request_data[11:0];
        5'h12: timing.h_sync_start <= request_data[11:0];
        5'h13: timing.h_sync_end <= request_data[11:0];
        5'h14: timing.v_total <= request_data[11:0];
        5'h15: timing.v_active <= request_data[11:0];
        5'h16: timing.v_sync_start <= request_data[11:0];
        5'h17: timing.v_sync_end <= request_data[11:0];
        5'h18: timing.host_rows <= request_data[11:0];
        5'h19: timing.watchdog_row <= request_data[15:0];
        5'h1A: timing.watchdog_frame <= request_data[15:0];
        default: ;
      endcase
    end
  end

  assign enable = control;

  // eye registers, index 0 left and 1 right
  wire [1:0] frame_start = {frame_start_right, frame_start_left};
  wire [1:0][127:0] render_words = {render_pose_right, render_pose_left};
  wire [1:0][351:0] counter_words = {counters_right, counters_left};
  wire [1:0][6:0] status_words = {param_status_right, param_status_left};
  wire eye_search_status_t [1:0] search_status = {search_status_right, search_status_left};
  wire [1:0][31:0] test_words = {test_word_right, test_word_left};
  wire [1:0][31:0] eye_word;
  eye_search_control_t [1:0] search_control;

  for (genvar e = 0; e < 2; e++) begin : eye

    // pose words in register order, w x y z of the start then of the end
    logic [7:0][31:0] shadow;
    logic [7:0][31:0] committed;
    logic [15:0] committed_tag;
    logic [15:0] taken_tag;
    logic pending;
    logic [31:0] pose_frame;
    logic [31:0] frame_count;
    logic [6:0][23:0] frame_values;
    logic [11:0] lead;
    logic [7:0][6:0] deskew;
    logic [8:0][13:0] color;
    logic [1:0][17:0] plane;
    logic [23:0] lens_cx;
    logic [23:0] lens_cy;
    logic [13:0] red_scale;
    logic [13:0] blue_scale;
    logic use_deskew;
    logic sweep_toggle;
    quat_t active_start;
    quat_t active_end;
    quat_t active_render;
    logic [6:0][23:0] active_values;
    logic [8:0][13:0] active_color;
    plane_offsets_t active_offsets;
    logic [23:0] active_lens_cx;
    logic [23:0] active_lens_cy;
    logic [13:0] active_red_scale;
    logic [13:0] active_blue_scale;
    logic commit;
    logic copy;
    logic [3:0][31:0] render;
    logic [10:0][31:0] counters;
    logic [10:0] clears;
    logic status_clear;
    logic [6:0] status;
    logic active_static_saturated;
    logic [31:0] word;
    eye_params_t params;

    // The eye keeps its own copy of every request to it, loaded at the same
    // spi_sck edge as the mailbox and placed with its registers, so the
    // decode and read multiplexers do not fan out from the shared region.
    // The offset is kept once for each group of 16 registers (offset bits
    // 5:4), loaded only for requests to that group, so each copy drives only
    // its group's decode and read multiplexer, and the different loads keep
    // synthesis from merging the copies with each other or with the mailbox.
    logic [3:0] group_here;
    logic [3:0][3:0] group_offset;
    logic [31:0] request_word;
    logic next_here;
    logic [3:0] next_group;
    logic [3:0] group_write;

    initial begin
      group_here = '0;
      group_offset = '0;
      request_word = '0;
    end

    // the override and its taps reach the receiver, which can leave reset
    // before pix_clk runs, so they start at their reset values
    initial begin
      deskew = {8{7'd41}};
      use_deskew = 1'b0;
    end

    assign next_here = request_next_address[14:8] == 7'(e + 1) && request_next_address[7:6] == 2'd0;

    always_comb
      for (int g = 0; g < 4; g++) next_group[g] = next_here && request_next_address[5:4] == 2'(g);

    always_ff @(posedge spi_sck) begin
      if (request_load) begin
        group_here <= next_group;
        for (int g = 0; g < 4; g++)
          if (next_group[g]) group_offset[g] <= request_next_address[3:0];
        if (next_here && request_next_write) request_word <= word_in;
      end
    end

    assign group_write = write_strobe ? group_here : '0;
    assign commit = group_write[0] && group_offset[0] == 4'h8;
    assign render = render_words[e];
    assign counters = counter_words[e];
    assign status = status_words[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        shadow <= '0;
        shadow[0] <= UNIT_W;
        shadow[4] <= UNIT_W;
        committed <= '0;
        committed[0] <= UNIT_W;
        committed[4] <= UNIT_W;
        committed_tag <= '0;
        taken_tag <= '0;
        pending <= 1'b0;
        pose_frame <= '0;
        frame_count <= '0;
        frame_values <= FRAME_VALUES_RESET;
        lead <= 12'd50;
        deskew <= {8{7'd41}};
        color <= COLOR_RESET;
        plane <= '0;
        lens_cx <= LENS_CX_RESET;
        lens_cy <= LENS_CY_RESET;
        red_scale <= '0;
        blue_scale <= '0;
        use_deskew <= 1'b0;
        active_start <= {UNIT_W, 96'd0};
        active_end <= {UNIT_W, 96'd0};
        active_render <= '0;
        active_values <= FRAME_VALUES_RESET;
        active_color <= COLOR_RESET;
        active_offsets <= '0;
        active_lens_cx <= LENS_CX_RESET;
        active_lens_cy <= LENS_CY_RESET;
        active_red_scale <= '0;
        active_blue_scale <= '0;
        active_static_saturated <= 1'b0;
        copy <= 1'b0;
      end else begin
        copy <= frame_start[e];

        // register writes, offsets 0x00 to 0x0F, 0x10 to 0x1F and 0x20 to 0x2F
        if (group_write[0]) begin
          case (group_offset[0])
            4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7:
              shadow[group_offset[0][2:0]] <= request_word;
            default: ;
          endcase
        end
        if (group_write[1]) begin
          case (group_offset[1])
            4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6:
              frame_values[group_offset[1][2:0]] <= request_word[23:0];
            4'h7: lead <= request_word[11:0];
            4'h8: deskew[3:0] <= {request_word[30:24], request_word[22:16],
                                  request_word[14:8], request_word[6:0]};
            4'h9: deskew[7:4] <= {request_word[30:24], request_word[22:16],
                                  request_word[14:8], request_word[6:0]};
            4'hA, 4'hB: plane[group_offset[1][0]] <= {request_word[24:16], request_word[8:0]};
            4'hC: use_deskew <= request_word[0];
            default: ;
          endcase
        end
        if (group_write[2]) begin
          case (group_offset[2])
            4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8:
              color[group_offset[2]] <= request_word[13:0];
            4'hB: lens_cx <= request_word[23:0];
            4'hC: lens_cy <= request_word[23:0];
            4'hD: red_scale <= request_word[13:0];
            4'hE: blue_scale <= request_word[13:0];
            default: ;
          endcase
        end

        // The copy runs one cycle after frame start and reads the committed
        // buffer, which by then holds a commit from the frame-start cycle.
        // This equals a copy at frame start with a bypass from the shadow
        // and saves a 256-bit multiplexer.
        if (copy) begin
          frame_count <= frame_count + 32'd1;
          active_render <= render;
          active_values <= frame_values;
          active_color <= color;
          active_offsets <= {saturate(plane[0][8:0], HORIZONTAL_LIMIT), saturate(plane[0][17:9], VERTICAL_LIMIT),
                             saturate(plane[1][8:0], HORIZONTAL_LIMIT), saturate(plane[1][17:9], VERTICAL_LIMIT)};
          active_lens_cx <= lens_cx;
          active_lens_cy <= lens_cy;
          active_red_scale <= red_scale;
          active_blue_scale <= blue_scale;
          active_static_saturated <= saturate(plane[0][8:0], HORIZONTAL_LIMIT) != plane[0][8:0]
                                     || saturate(plane[0][17:9], VERTICAL_LIMIT) != plane[0][17:9]
                                     || saturate(plane[1][8:0], HORIZONTAL_LIMIT) != plane[1][8:0]
                                     || saturate(plane[1][17:9], VERTICAL_LIMIT) != plane[1][17:9];
          if (pending) begin
            active_start <= {committed[0], committed[1], committed[2], committed[3]};
            active_end <= {committed[4], committed[5], committed[6], committed[7]};
            taken_tag <= committed_tag;
            pose_frame <= frame_count + 32'd1;
            pending <= 1'b0;
          end
        end

        if (commit) begin
          committed <= shadow;
          committed_tag <= request_word[15:0];
          pending <= 1'b1;
        end
      end
    end

    // A sweep request is a toggle, kept through a pix_clk reset like the
    // other toggle crossings. A request in a write that sets the override
    // is dropped here, because the receiver would never run it.
    initial sweep_toggle = 1'b0;

    always_ff @(posedge clk) begin
      if (group_write[1] && group_offset[1] == 4'hC && request_word[1] && !request_word[0])
        sweep_toggle <= !sweep_toggle;
    end

    assign search_control[e] = {use_deskew, sweep_toggle};

    // Eye search status mailbox. The copy is never reset and is taken in
    // reset too, so the registers always show the receiver's last report.
    logic [7:0][6:0] taps;
    logic [7:0][6:0] widths;
    logic [7:0] found;
    logic [1:0] search_phase;
    logic [7:0] sweeps;
    logic status_update;

    // configuration values of the receiver's status
    initial begin
      taps = {8{7'd41}};
      widths = '0;
      found = '0;
      search_phase = '0;
      sweeps = '0;
    end

    toggle_receive status_receive (.clk(clk), .rst(1'b0), .toggle(search_status[e].update_toggle),
                                   .pulse(status_update));

    always_ff @(posedge clk) begin
      if (status_update) begin
        taps <= search_status[e].taps;
        widths <= search_status[e].widths;
        found <= search_status[e].found;
        search_phase <= search_status[e].phase;
        sweeps <= search_status[e].sweeps;
      end
    end

    // counter clears
    always_comb begin
      for (int i = 0; i < 11; i++) clears[i] = group_write[3] && group_offset[3] == 4'(i);
    end

    assign status_clear = group_write[3] && group_offset[3] == 4'hB;

    // read selection, one multiplexer for each group of 16 registers, and
    // the word of the group that the request is for
    logic [3:0][31:0] group_word;

    always_comb begin
      case (group_offset[0])
        4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7:
          group_word[0] = shadow[group_offset[0][2:0]];
        4'h9: group_word[0] = {15'd0, pending, taken_tag};
        4'hA: group_word[0] = pose_frame;
        4'hB: group_word[0] = frame_count;
        4'hC: group_word[0] = render[3];
        4'hD: group_word[0] = render[2];
        4'hE: group_word[0] = render[1];
        4'hF: group_word[0] = render[0];
        default: group_word[0] = '0;
      endcase

      case (group_offset[1])
        4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6:
          group_word[1] = {8'd0, frame_values[group_offset[1][2:0]]};
        4'h7: group_word[1] = {20'd0, lead};
        4'h8: group_word[1] = {1'b0, deskew[3], 1'b0, deskew[2], 1'b0, deskew[1], 1'b0, deskew[0]};
        4'h9: group_word[1] = {1'b0, deskew[7], 1'b0, deskew[6], 1'b0, deskew[5], 1'b0, deskew[4]};
        4'hA: group_word[1] = {7'd0, plane[0][17:9], 7'd0, plane[0][8:0]};
        4'hB: group_word[1] = {7'd0, plane[1][17:9], 7'd0, plane[1][8:0]};
        4'hC: group_word[1] = {31'd0, use_deskew};
        4'hD: group_word[1] = {8'd0, found, sweeps, 6'd0, search_phase};
        4'hE: group_word[1] = {1'b0, taps[3], 1'b0, taps[2], 1'b0, taps[1], 1'b0, taps[0]};
        4'hF: group_word[1] = {1'b0, taps[7], 1'b0, taps[6], 1'b0, taps[5], 1'b0, taps[4]};
        default: group_word[1] = '0;
      endcase

      case (group_offset[2])
        4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8:
          group_word[2] = {18'd0, color[group_offset[2]]};
        4'h9: group_word[2] = {1'b0, widths[3], 1'b0, widths[2], 1'b0, widths[1], 1'b0, widths[0]};
        4'hA: group_word[2] = {1'b0, widths[7], 1'b0, widths[6], 1'b0, widths[5], 1'b0, widths[4]};
        4'hB: group_word[2] = {8'd0, lens_cx};
        4'hC: group_word[2] = {8'd0, lens_cy};
        4'hD: group_word[2] = {18'd0, red_scale};
        4'hE: group_word[2] = {18'd0, blue_scale};
        default: group_word[2] = '0;
      endcase

      case (group_offset[3])
        4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA:
          group_word[3] = counters[group_offset[3]];
        4'hB: group_word[3] = {23'd0, status[6], 2'd0, status[5:0]};
        4'hC, 4'hD, 4'hE: group_word[3] = test_words[e];
        default: group_word[3] = '0;
      endcase

      word = '0;
      for (int g = 0; g < 4; g++)
        if (group_here[g]) word |= group_word[g];
    end

    assign eye_word[e] = word;

    // same order as eye_params_t
    assign params = {active_start, active_end, active_render,
                     active_values[0], active_values[1], active_values[2], active_values[3],
                     active_values[4], active_values[5], active_values[6], active_color, active_offsets,
                     active_lens_cx, active_lens_cy, active_red_scale, active_blue_scale};

  end

  assign frame_copy_left = eye[0].copy;
  assign frame_copy_right = eye[1].copy;
  assign params_left = eye[0].params;
  assign params_right = eye[1].params;
  assign lead_left = eye[0].lead;
  assign lead_right = eye[1].lead;
  assign deskew_left = eye[0].deskew;
  assign deskew_right = eye[1].deskew;
  assign search_control_left = search_control[0];
  assign search_control_right = search_control[1];
  assign counter_clear_left = eye[0].clears;
  assign counter_clear_right = eye[1].clears;
  assign status_clear_left = eye[0].status_clear;
  assign status_clear_right = eye[1].status_clear;
  assign static_saturated_left = eye[0].active_static_saturated;
  assign test_request_left = {eye[0].group_write[3], eye[0].group_offset[3], eye[0].request_word[23:0]};
  assign test_request_right = {eye[1].group_write[3], eye[1].group_offset[3], eye[1].request_word[23:0]};
  assign static_saturated_right = eye[1].active_static_saturated;

  // gamma writes
  always_ff @(posedge clk) begin
    if (rst) begin
      gamma_we_left <= 1'b0;
      gamma_we_right <= 1'b0;
      gamma_channel <= '0;
      gamma_index <= '0;
      gamma_data <= '0;
    end else begin
      gamma_we_left <= write_strobe && gamma_space[0];
      gamma_we_right <= write_strobe && gamma_space[1];
      if (write_strobe && gamma_space != 2'b00) begin
        gamma_channel <= request_address[11:10];
        gamma_index <= request_address[9:0];
        gamma_data <= request_data[7:0];
      end
    end
  end

  assign setup_worst_clear = write_strobe && global_space && request_address[4:0] == 5'h05;

  // value rules G0 and G1, which both eyes' sticky bits take
  assign global_rules = {timing.v_sync_end <= timing.v_sync_start, timing.h_total < 12'd360};

  // global read selection
  logic [31:0] global_word;

  always_comb begin
    case (request_address[4:0])
      5'h00: global_word = IDENTIFIER;
      5'h01: global_word = {22'd0, link_up_right, link_up_left, 4'd0, state_right, state_left};
      5'h02: global_word = {30'd0, control};
      5'h03: global_word = VERSION_WORD;
      5'h04: global_word = {30'd0, global_rules};
      5'h05: global_word = {23'd0, setup_worst};
      5'h10: global_word = {20'd0, timing.h_total};
      5'h11: global_word = {20'd0, timing.h_active};
      5'h12: global_word = {20'd0, timing.h_sync_start};
      5'h13: global_word = {20'd0, timing.h_sync_end};
      5'h14: global_word = {20'd0, timing.v_total};
      5'h15: global_word = {20'd0, timing.v_active};
      5'h16: global_word = {20'd0, timing.v_sync_start};
      5'h17: global_word = {20'd0, timing.v_sync_end};
      5'h18: global_word = {20'd0, timing.host_rows};
      5'h19: global_word = {16'd0, timing.watchdog_row};
      5'h1A: global_word = {16'd0, timing.watchdog_frame};
      default: global_word = '0;
    endcase
  end

  // read pipeline into the holding register
  logic read_pending;
  logic [1:0] read_source;
  logic [31:0] read_global;
  logic [1:0][31:0] read_eye;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_source <= '0;
      read_global <= '0;
      read_eye <= '0;
      read_data <= '0;
      video_status <= '0;
    end else begin
      read_pending <= read_strobe;
      if (read_strobe) begin
        read_global <= global_word;
        read_eye <= eye_word;
        read_source <= global_space ? 2'd1 : eye_space[0] ? 2'd2 : eye_space[1] ? 2'd3 : 2'd0;
      end

      if (read_pending) begin
        case (read_source)
          2'd1: read_data <= read_global;
          2'd2: read_data <= read_eye[0];
          2'd3: read_data <= read_eye[1];
          default: read_data <= '0;
        endcase
      end

      video_status <= {state_right == UP, state_left == UP};
    end
  end

endmodule
