module rx_align
  import bridge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic [55:0] lane_bits,
  output logic [55:0] word,
  output logic        word_valid,
  output logic        row_start,
  output logic        locked,
  output logic        align_lost_toggle
);

  localparam logic [6:0] SYNC_LANE = 7'b1111000;
  localparam logic [55:0] SYNC_WORD = {8{SYNC_LANE}};

  // Rotations 0 to 21 over the last four words. In the clock in which the
  // last lane completes its sync word, that word starts at rotation 15 to 21
  // by the word phase, so a lane whose sync word starts up to 15 slots
  // earlier is still in the window at every word phase.
  localparam int WORDS = 4;
  localparam int WINDOW = 7 * WORDS;
  localparam int ROTATIONS = WINDOW - 6;

  logic [WORDS+1:0][55:0] history;
  logic [7:0]       lane_found;
  logic             all_found;
  logic             all_found_last;
  logic [55:0]      aligned;
  logic             acquire;
  logic             lose;
  logic             candidate;
  logic             previous_idle;

  initial begin
    history = '0;
    all_found = 1'b0;
    all_found_last = 1'b0;
    previous_idle = 1'b1;
    word = '0;
    word_valid = 1'b0;
    locked = 1'b0;
    align_lost_toggle = 1'b0;
  end

  // a rotation is kept as its word (r / 7) and slot (r % 7), so the lane
  // rotation is a word select and a shift of at most six slots, which takes
  // fewer LUTs than one barrel shift over the whole window
  function automatic logic [4:0] lowest(input logic [ROTATIONS-1:0] found);
    logic [4:0] lowest_index = '0;
    for (int r = ROTATIONS - 1; r >= 0; r--)
      if (found[r]) lowest_index = {2'(r / 7), 3'(r % 7)};
    return lowest_index;
  endfunction

  always_ff @(posedge clk) history <= {history[WORDS:0], lane_bits};

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic [WINDOW-1:0]    search_window;
    logic [WINDOW-1:0]    select_window;
    logic [ROTATIONS-1:0] match;
    logic [4:0]           lowest_match;
    logic [4:0]           rotation;
    logic [1:0]           shift_word;
    logic [2:0]           shift_slot;
    logic [12:0]          word_pair;

    initial begin
      match = '0;
      lowest_match = '0;
      rotation = '0;
    end

    // newest word in the high bits, each word's first slot in its bit 0; the
    // selected words are the searched ones two clocks later
    for (genvar w = 0; w < WORDS; w++) begin : words
      assign search_window[7*(WORDS-1-w) +: 7] = history[w][7*lane +: 7];
      assign select_window[7*(WORDS-1-w) +: 7] = history[w+2][7*lane +: 7];
    end

    // sync pattern search. A word moves down by seven slots each clock, so
    // only the rotations that reach into the newest word are compared, and
    // the others take the matches of the previous clock seven rotations up.
    always_ff @(posedge clk) begin
      for (int r = 0; r < ROTATIONS - 7; r++) match[r] <= match[r + 7];
      for (int r = ROTATIONS - 7; r < ROTATIONS; r++) match[r] <= search_window[r +: 7] == SYNC_LANE;
      lowest_match <= lowest(match);
    end

    assign lane_found[lane] = match != '0;

    // lane rotation
    assign {shift_word, shift_slot} = locked ? rotation : lowest_match;

    always_comb begin
      word_pair = '0;
      for (int w = 0; w < WORDS; w++)
        if (shift_word == 2'(w)) word_pair = 13'({7'd0, select_window} >> (7 * w));
    end

    assign aligned[7*lane +: 7] = 7'(word_pair >> shift_slot);

    always_ff @(posedge clk)
      if (acquire) rotation <= lowest_match;
  end

  always_ff @(posedge clk) begin
    all_found <= &lane_found;
    all_found_last <= all_found;
  end

  // lock state
  assign acquire = !locked && all_found && !all_found_last && !hold && !rst;

  always_ff @(posedge clk) begin
    word <= aligned;
    word_valid <= !rst && !hold && ((locked && !lose) || acquire);

    if (rst || hold || lose) locked <= 1'b0;
    else if (acquire) locked <= 1'b1;
  end

  // row start check
  assign candidate = word_valid && word[BIT_HDR] && previous_idle;
  assign row_start = candidate && word == SYNC_WORD;
  assign lose = candidate && word != SYNC_WORD && !rst;

  always_ff @(posedge clk) begin
    previous_idle <= !word_valid || (!word[BIT_HDR] && !word[BIT_DE]);
    if (lose) align_lost_toggle <= !align_lost_toggle;
  end

endmodule
