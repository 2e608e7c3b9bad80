package bridge_pkg;

  // VERSION register: release major, release minor, capabilities (bit 0
  // chromatic correction, bit 1 panel test)
  localparam logic [31:0] VERSION_WORD = {8'd2, 8'd3, 16'h0003};

  // strip geometry
  localparam int COLS = 1344;
  localparam int COL_WORDS = COLS / 4;
  localparam int STRIP_SLOTS = 36;
  localparam int BANK_WORDS = 3072;
  localparam int ROW_WORDS_PER_BANK = 168;

  // host link word; bit 48 is reserved and 1 only in the sync word
  localparam int BIT_SYNC_ONLY = 48;
  localparam int BIT_DE = 49;
  localparam int BIT_HS = 50;
  localparam int BIT_VS = 51;
  localparam int BIT_HDR = 52;

  typedef struct packed {
    logic signed [31:0] w;
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic signed [31:0] z;
  } quat_t;

  // plane offsets against green, 1/64 pixel, saturated to +/-128 across and +/-80 down
  typedef struct packed {
    logic signed [8:0] red_x;
    logic signed [8:0] red_y;
    logic signed [8:0] blue_x;
    logic signed [8:0] blue_y;
  } plane_offsets_t;

  // sample position of one plane, s14.6
  typedef struct packed {
    logic signed [20:0] x;
    logic signed [20:0] y;
  } position_t;

  // index 0 red, 1 green, 2 blue
  typedef position_t [2:0] plane_positions_t;

  // frame parameters of one eye, copied to the active buffer at frame start
  typedef struct packed {
    quat_t start_pose;
    quat_t end_pose;
    quat_t render_pose;
    logic [23:0] focal_x;
    logic [23:0] focal_y;
    logic [23:0] panel_cx;
    logic [23:0] panel_cy;
    logic [23:0] source_cx;
    logic [23:0] source_cy;
    logic [23:0] row_time_step;
    logic signed [8:0][13:0] color;
    plane_offsets_t offsets;
    logic [23:0] lens_cx;
    logic [23:0] lens_cy;
    logic signed [13:0] red_scale;
    logic signed [13:0] blue_scale;
  } eye_params_t;

  // live registers shared by both eyes
  typedef struct packed {
    logic [11:0] h_total;
    logic [11:0] h_active;
    logic [11:0] h_sync_start;
    logic [11:0] h_sync_end;
    logic [11:0] v_total;
    logic [11:0] v_active;
    logic [11:0] v_sync_start;
    logic [11:0] v_sync_end;
    logic [11:0] host_rows;
    logic [15:0] watchdog_row;
    logic [15:0] watchdog_frame;
  } timing_regs_t;

  // row-parameter record from row setup
  typedef struct packed {
    logic [10:0] row;
    logic signed [35:0] x0;
    logic signed [35:0] y0;
    logic signed [35:0] w0;
    logic signed [35:0] dx;
    logic signed [35:0] dy;
    logic signed [35:0] dw;
    logic signed [7:0][15:0] spare;
  } row_record_t;

  // receiver eye search, pix_clk side controls
  typedef struct packed {
    logic use_deskew;    // taps from DESKEW_LOW and DESKEW_HIGH, no sweep
    logic sweep_toggle;  // changes once for every sweep request
  } eye_search_control_t;

  // receiver eye search results, rx clock domain, stable between changes of update_toggle
  typedef struct packed {
    logic [7:0][6:0] taps;
    logic [7:0][6:0] widths;
    logic [7:0]      found;
    logic [1:0]      phase;
    logic [7:0]      sweeps;
    logic            update_toggle;
  } eye_search_status_t;

  // eye request copy for the panel test unit, register offsets 0x30 to 0x3F
  typedef struct packed {
    logic        write;
    logic [3:0]  offset;
    logic [23:0] data;
  } test_request_t;

endpackage
