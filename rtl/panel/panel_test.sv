module panel_test
  import bridge_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          enable,
  input  logic          video,
  input  logic          frame_start,
  input  logic [11:0]   v_active,
  input  test_request_t request,
  input  logic [12:0]   lens_cx_halves,
  input  logic [12:0]   lens_cy_halves,
  input  logic          de,
  input  logic          vs,
  input  logic [23:0]   video_0,
  input  logic [23:0]   video_1,
  output logic [23:0]   pixel_0,
  output logic [23:0]   pixel_1,
  input  logic [47:0]   sent_pixels,
  input  logic          sent_de,
  output logic [31:0]   read_word
);

  localparam logic [3:0] OFFSET_PATTERN = 4'hC;
  localparam logic [3:0] OFFSET_COLOR = 4'hD;
  localparam logic [3:0] OFFSET_SIGNATURE = 4'hE;

  // registers and their frame copies
  logic [2:0] pattern;
  logic [23:0] color;
  logic [2:0] frame_pattern;
  logic [23:0] frame_color;
  logic copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern <= '0;
      color <= 24'hFFFFFF;
      frame_pattern <= '0;
      frame_color <= 24'hFFFFFF;
      copy <= 1'b0;
    end else begin
      copy <= frame_start;
      if (request.write && request.offset == OFFSET_PATTERN) pattern <= request.data[2:0];
      if (request.write && request.offset == OFFSET_COLOR) color <= request.data;

      // one cycle after frame start, as the frame parameters, so a write
      // in the frame-start cycle is taken by that frame
      if (copy) begin
        frame_pattern <= pattern;
        frame_color <= color;
      end
    end
  end

  // lens center rounded to the nearest pixel, halves up
  logic [12:0] lens_column;
  logic [12:0] lens_line;

  initial begin
    lens_column = '0;
    lens_line = '0;
  end

  always_ff @(posedge clk) begin
    lens_column <= 13'(({1'b0, lens_cx_halves} + 14'd1) >> 1);
    lens_line <= 13'(({1'b0, lens_cy_halves} + 14'd1) >> 1);
  end

  // Column and line of the pixels at the transmitter input, counted from
  // the syncs that travel with them. The panel timing's counters run 34
  // cycles ahead of these pixels.
  logic de_last;
  logic [11:0] word;
  logic [11:0] line;
  logic line_end;
  logic frame_end;

  assign line_end = de_last && !de;
  assign frame_end = line_end && line + 12'd1 == v_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      de_last <= 1'b0;
      word <= '0;
      line <= '0;
    end else begin
      de_last <= de;
      word <= de ? word + 12'd1 : '0;
      if (vs || frame_end) line <= '0;
      else if (line_end) line <= line + 12'd1;
    end
  end

  // bars of 80 words, ramp of one code per five columns
  logic [6:0] bar_words;
  logic [3:0] bar;
  logic [8:0] ramp;
  logic [2:0] ramp_phase;

  always_ff @(posedge clk) begin
    if (rst || !de) begin
      bar_words <= '0;
      bar <= '0;
      ramp <= '0;
      ramp_phase <= '0;
    end else begin
      bar_words <= bar_words == 7'd79 ? '0 : bar_words + 7'd1;
      if (bar_words == 7'd79 && !bar[3]) bar <= bar + 4'd1;
      if (ramp_phase >= 3'd3) begin
        ramp_phase <= ramp_phase - 3'd3;
        if (!ramp[8]) ramp <= ramp + 9'd1;
      end else begin
        ramp_phase <= ramp_phase + 3'd2;
      end
    end
  end

  // pattern pixels
  logic [1:0][23:0] test_pixels;
  logic [1:0] on_cross;
  logic [1:0] on_grid;
  logic [7:0] gray_0;
  logic [7:0] gray_1;
  logic [23:0] bar_color;

  assign bar_color = bar[3] ? 24'd0 : {{8{!bar[1]}}, {8{!bar[2]}}, {8{!bar[0]}}};
  assign gray_0 = ramp[8] ? 8'hFF : ramp[7:0];
  assign gray_1 = ramp[8] || (ramp_phase == 3'd4 && ramp[7:0] == 8'hFF) ? 8'hFF
                  : ramp[7:0] + {7'd0, ramp_phase == 3'd4};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      on_cross[p] = {1'b0, line} == lens_line || {1'b0, word, 1'(p)} == {1'b0, lens_column};
      on_grid[p] = line[5:0] == '0 || (p == 0 && word[4:0] == '0);
    end

    for (int p = 0; p < 2; p++) begin
      case (frame_pattern)
        3'd1: test_pixels[p] = frame_color;
        3'd2: test_pixels[p] = bar_color;
        3'd3: test_pixels[p] = on_cross[p] ? ~frame_color : on_grid[p] ? frame_color : 24'd0;
        3'd4: test_pixels[p] = p == 0 ? {3{gray_0}} : {3{gray_1}};
        default: test_pixels[p] = '0;
      endcase
    end
  end

  // An enabled eye that is not up sends black in every mode, so the black
  // rule and the relock cut hold with a pattern selected.
  logic shown;

  assign shown = frame_pattern == '0 || enable ? video : 1'b1;
  assign pixel_0 = !shown ? 24'd0 : frame_pattern == '0 ? video_0 : test_pixels[0];
  assign pixel_1 = !shown ? 24'd0 : frame_pattern == '0 ? video_1 : test_pixels[1];

  // Frame signature over the words entering the crossing. The data term is
  // registered and added to the state term, as in the receiver's row check.
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [47:0] data);
    logic [31:0] next = state;
    for (int i = 0; i < 48; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hedb88320 : 32'h0);
    return next;
  endfunction

  logic [31:0] crc_data;
  logic absorb;
  logic [31:0] crc;
  logic [1:0] frame_done;
  logic [31:0] signature;

  initial crc_data = '0;

  always_ff @(posedge clk)
    crc_data <= crc_advance('0, sent_pixels);

  // the last word of a frame is sent in the cycle of frame_end
  always_ff @(posedge clk) begin
    if (rst) begin
      absorb <= 1'b0;
      crc <= '1;
      frame_done <= '0;
      signature <= '0;
    end else begin
      absorb <= sent_de;
      frame_done <= {frame_done[0], frame_end};
      if (frame_done[1]) signature <= ~crc;

      if (vs || frame_done[1]) crc <= '1;
      else if (absorb) crc <= crc_advance(crc, '0) ^ crc_data;
    end
  end

  // Read word, selected by the eye's request copy, which holds still for
  // several cycles before a read strobe. It is loaded in reset too, so a
  // read in the first cycle after a reset returns the reset values.
  initial read_word = '0;

  always_ff @(posedge clk) begin
    case (request.offset)
      OFFSET_PATTERN: read_word <= {29'd0, pattern};
      OFFSET_COLOR: read_word <= {8'd0, color};
      OFFSET_SIGNATURE: read_word <= signature;
      default: read_word <= '0;
    endcase
  end

endmodule
