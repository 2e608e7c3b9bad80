// Every signal is sampled on the falling edge, half a cycle away from the
// edges that change it, so the same code reads the RTL and the netlist.
module residency_probe #(
  parameter string EYE = "left",
  parameter int LEAD = 50
) (
  input logic             pix_clk,
  input logic             rx_clk,
  input logic             row_load,
  input logic [10:0]      row_index,
  input logic [11:0]      row_n,
  input logic [11:0]      frame_c0,
  input logic [1:0]       state,
  input logic [11:0]      count_sent,
  input logic [11:0]      count_seen,
  input logic [11:0]      rows_done,
  input logic             read_valid,
  input logic [3:0]       write_pending,
  input logic [3:0][11:0] write_address
);

  // the cell models before this file set 1 ns units, too coarse for these spans
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SLOTS = 36;
  localparam int WINDOW = 34;
  localparam int ROW_WORDS = 168;
  localparam int WATCHES = 8;
  localparam logic [1:0] UP = 2'd2;

  function automatic int binary(input logic [11:0] gray);
    logic [11:0] value;
    value[11] = gray[11];
    for (int i = 10; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return int'(value);
  endfunction

  function automatic real cycles(input longint span, input longint period);
    return period == 0 ? 0.0 : real'(span) / real'(period);
  endfunction

  // clock edges
  longint pix_edge = 0, pix_period = 0, pix_cycle = 0;
  longint rx_edge = 0, rx_period = 0;

  always @(posedge pix_clk) begin
    if (pix_edge != 0) pix_period = $time - pix_edge;
    pix_edge = $time;
    pix_cycle++;
  end

  always @(posedge rx_clk) begin
    if (rx_edge != 0) rx_period = $time - rx_edge;
    rx_edge = $time;
  end

  // rows completed on the receiver side, by count value
  longint last_write = 0;
  longint row_start_wait [$];
  int     row_start_left [$];
  real    count_to_overwrite_min = 1.0e9, count_to_overwrite_max = 0.0;
  longint write_time [int];
  longint sent_time [int];
  logic [11:0] sent_last = '0;

  // overwrite watches, one per row snapshot
  bit     watch_active [WATCHES];
  int     watch_slot [WATCHES];
  longint watch_snap [WATCHES];
  int     watch_row [WATCHES];
  int     watch_n [WATCHES];
  longint watch_cycle [WATCHES];
  int     watch_next = 0;

  // results
  int     rows_seen = 0;
  int     lock_count [int];
  longint read_last_min = 0, read_last_max = 0;
  real    overwrite_min = 1.0e9, overwrite_max = 0.0;
  real    margin_min = 1.0e9;
  longint last_read_of [longint];
  real    seen_min = 1.0e9, seen_max = 0.0;
  real    sent_min = 1.0e9, sent_max = 0.0;
  real    first_read_min = 1.0e9;
  real    stale_max = 0.0;
  int     seen_rows = 0, overwrites = 0, reads = 0;

  // write side: an EBR write lands on the edge that ends a write_pending cycle
  always @(negedge rx_clk) begin
    longint landing;
    landing = rx_edge + rx_period;
    for (int bank = 0; bank < 4; bank++) begin
      if (write_pending[bank] === 1'b1 && rx_period != 0) begin
        int slot;
        slot = 2 * (int'(write_address[bank]) / ROW_WORDS) + bank / 2;

        // The first write of the second row after a count change goes into
        // the slot of row n - 34 when n missed that change.
        if (last_write != 0 && landing - last_write > 16 * rx_period) begin
          for (int i = row_start_left.size() - 1; i >= 0; i--) begin
            row_start_left[i]--;
            if (row_start_left[i] == 0) begin
              real span;
              span = cycles(landing - row_start_wait[i], rx_period);
              if (span < count_to_overwrite_min) count_to_overwrite_min = span;
              if (span > count_to_overwrite_max) count_to_overwrite_max = span;
              row_start_wait.delete(i);
              row_start_left.delete(i);
            end
          end
        end
        last_write = landing;
        for (int w = 0; w < WATCHES; w++) begin
          if (watch_active[w] && watch_slot[w] == slot && landing > watch_snap[w]) begin
            real span;
            span = cycles(landing - watch_snap[w], pix_period);
            watch_active[w] = 0;
            overwrites++;
            if (span < overwrite_min) overwrite_min = span;
            if (span > overwrite_max) overwrite_max = span;
            if (last_read_of.exists(watch_cycle[w])) begin
              real margin;
              margin = span - real'(last_read_of[watch_cycle[w]]);
              if (margin < margin_min) margin_min = margin;
            end
            $display("residency: %s row %0d n %0d slot %0d overwrite %.2f", EYE, watch_row[w], watch_n[w], slot, span);
          end
        end
      end
    end

    if (count_sent !== sent_last) begin
      int count;
      real span;
      count = binary(count_sent);
      sent_time[count] = rx_edge;
      write_time[count] = last_write;
      row_start_wait.push_back(rx_edge);
      row_start_left.push_back(2);
      span = cycles(rx_edge - last_write, rx_period);
      if (span < sent_min) sent_min = span;
      if (span > sent_max) sent_max = span;
      sent_last = count_sent;
    end
  end

  // read side
  logic [11:0] seen_last = '0;
  logic [11:0] done_last = '0;
  logic [11:0] done_c0 = '0;
  real    done_min = 1.0e9, done_max = 0.0;
  bit     reading = 0;
  longint snap_cycle = 0, snap_time = 0;
  longint run_first = 0, run_last = 0;
  longint run_snap_cycle = 0;
  int     run_row = 0, snap_row = 0, snap_n = 0, snap_count = 0, used_count = -1;
  bit     snap_up = 0, run_up = 0, run_check_first = 0;

  always @(negedge pix_clk) begin
    if (pix_period != 0) begin

      // synchronized count: the first cycle that shows a new row
      if (count_seen !== seen_last) begin
        int count;
        count = binary(count_seen);
        if (write_time.exists(count)) begin
          real span;
          span = cycles(pix_edge - write_time[count], pix_period);
          seen_rows++;
          if (span < seen_min) seen_min = span;
          if (span > seen_max) seen_max = span;
        end
        seen_last = count_seen;
      end

      // the register that the snapshot copies, counted from the receiver's count
      if (rows_done !== done_last) begin
        int count;
        count = (int'(frame_c0) + int'(rows_done)) % 4096;
        if (frame_c0 === done_c0 && rows_done == done_last + 12'd1 && sent_time.exists(count)) begin
          real span;
          span = cycles(pix_edge - sent_time[count], pix_period);
          if (span < done_min) done_min = span;
          if (span > done_max) done_max = span;
        end
        done_last = rows_done;
        done_c0 = frame_c0;
      end

      // row snapshot, loaded on the edge that starts the row_load cycle
      if (row_load === 1'b1) begin
        int lock, count, next;
        snap_cycle = pix_cycle;
        snap_time = pix_edge;
        snap_row = int'(row_index);
        snap_n = int'(row_n);
        snap_up = state == UP;
        count = (int'(frame_c0) + snap_n) % 4096;
        next = (count + 1) % 4096;
        snap_count = count;
        if (snap_row == 0 && rows_seen != 0) summary();
        if (snap_up) begin
          rows_seen++;
          lock = snap_n - snap_row - LEAD;
          if (lock_count.exists(lock)) lock_count[lock]++;
          else lock_count[lock] = 1;

          // a row already counted on the receiver side but not in n
          if (sent_time.exists(next) && sent_time[next] < snap_time) begin
            real stale;
            stale = cycles(snap_time - sent_time[next], pix_period);
            if (stale > stale_max) stale_max = stale;
          end

          if (snap_n >= WINDOW) begin
            watch_active[watch_next] = 1;
            watch_slot[watch_next] = (snap_n - WINDOW) % SLOTS;
            watch_snap[watch_next] = snap_time;
            watch_row[watch_next] = snap_row;
            watch_n[watch_next] = snap_n;
            watch_cycle[watch_next] = snap_cycle;
            watch_next = (watch_next + 1) % WATCHES;
          end
        end
      end

      // strip reads: the banks take the address on the edge that ends a valid cycle
      if (read_valid === 1'b1) begin
        if (!reading) begin
          reading = 1;
          run_first = pix_cycle + 1;
          run_snap_cycle = snap_cycle;
          run_row = snap_row;
          run_up = snap_up;
          run_check_first = snap_up && snap_count != used_count && write_time.exists(snap_count);
          if (run_check_first) begin
            real span;
            used_count = snap_count;
            span = cycles(pix_edge + pix_period - write_time[snap_count], rx_period);
            if (span < first_read_min) first_read_min = span;
          end
        end
        run_last = pix_cycle + 1;
      end else if (reading) begin
        reading = 0;
        if (run_up) begin
          longint last;
          last = run_last - run_snap_cycle;
          reads++;
          if (read_last_min == 0 || last < read_last_min) read_last_min = last;
          if (last > read_last_max) read_last_max = last;
          last_read_of[run_snap_cycle] = last;
          $display("residency: %s row %0d first_read %0d last_read %0d", EYE, run_row,
                   run_first - run_snap_cycle, last);
        end
      end
    end
  end

  // The summary is printed at every frame start as well, because a run that
  // stops on a testbench error skips the final block.
  task automatic summary();
    string lock_text;
    lock_text = "";
    foreach (lock_count[lock]) lock_text = {lock_text, $sformatf(" %0d:%0d", lock, lock_count[lock])};
    $display("residency: %s summary rows %0d pix_period_ps %0d rx_period_ps %0d", EYE, rows_seen, pix_period, rx_period);
    $display("residency: %s last_read min %0d max %0d rows %0d", EYE, read_last_min, read_last_max, reads);
    $display("residency: %s overwrite min %.2f max %.2f rows %0d", EYE, overwrite_min, overwrite_max, overwrites);
    $display("residency: %s overwrite_after_last_read min %.2f", EYE, margin_min);
    $display("residency: %s write_to_count rx min %.2f max %.2f", EYE, sent_min, sent_max);
    $display("residency: %s write_to_seen pix min %.2f max %.2f rows %0d", EYE, seen_min, seen_max, seen_rows);
    $display("residency: %s write_to_first_read rx min %.2f", EYE, first_read_min);
    $display("residency: %s stale_snapshot pix max %.2f", EYE, stale_max);
    $display("residency: %s count_to_snapshot_register pix min %.2f max %.2f", EYE, done_min, done_max);
    $display("residency: %s count_to_second_row_start rx min %.2f max %.2f", EYE, count_to_overwrite_min,
             count_to_overwrite_max);
    $display("residency: %s lock n-v-LEAD%s", EYE, lock_text);
  endtask

  final summary();

endmodule

// Each row setup request of an eye is paired with the eye's next
// record_valid and its next row_load, which must carry the requested row.
module row_setup_probe #(
  parameter string EYE = "left"
) (
  input logic        pix_clk,
  input logic        req_valid,
  input logic [10:0] req_row,
  input logic        other_req_valid,
  input logic        record_valid,
  input logic        row_load,
  input logic [10:0] row_index
);

  timeunit 1ps;
  timeprecision 1ps;

  longint cycle = 0;

  always @(posedge pix_clk) cycle++;

  // open request
  bit     asked = 0, answered = 0, shared = 0;
  int     asked_row = 0;
  longint asked_cycle = 0, answer_cycle = 0;

  // results
  int     requests = 0, records = 0, loads = 0, shared_requests = 0, errors = 0;
  longint answer_min = 0, answer_max = 0, shared_max = 0;
  longint slack_min = 0, slack_max = 0;
  longint window_min = 0, window_max = 0;
  int     worst_row = -1;
  bit     summary_due = 0;

  task automatic fault(input string text);
    errors++;
    if (errors <= 10) $display("row_setup: %s error %s at cycle %0d", EYE, text, cycle);
  endtask

  always @(negedge pix_clk) begin
    if (cycle > 0) begin

      // answer
      if (record_valid === 1'b1) begin
        records++;
        if (!asked || answered) fault("record without a request");
        else begin
          longint span;
          span = cycle - asked_cycle;
          answered = 1;
          answer_cycle = cycle;
          if (answer_min == 0 || span < answer_min) answer_min = span;
          if (span > answer_max) begin
            answer_max = span;
            worst_row = asked_row;
          end
          if (shared && span > shared_max) shared_max = span;
        end
      end

      // The lanes take the next-row buffer on the edge that ends the row_load
      // cycle, and the buffer takes a record on the edge that ends its valid
      // cycle, so the record must come at least one cycle before row_load.
      if (row_load === 1'b1) begin
        loads++;
        if (summary_due && int'(row_index) == 0) summary();
        summary_due = 1;
        if (asked) begin
          if (!answered) fault($sformatf("row %0d loaded before its record", asked_row));
          else begin
            longint slack, window;
            slack = cycle - answer_cycle;
            window = cycle - asked_cycle;
            if (int'(row_index) != asked_row) fault($sformatf("row %0d loaded for request %0d", row_index, asked_row));
            if (slack_min == 0 || slack < slack_min) slack_min = slack;
            if (slack > slack_max) slack_max = slack;
            if (window_min == 0 || window < window_min) window_min = window;
            if (window > window_max) window_max = window;
            $display("row_setup: %s row %0d answer %0d slack %0d shared %0d", EYE, asked_row,
                     answer_cycle - asked_cycle, slack, shared);
          end
          asked = 0;
        end
      end

      // request
      if (req_valid === 1'b1) begin
        if (asked && !answered) fault($sformatf("request %0d before the answer to %0d", req_row, asked_row));
        requests++;
        asked = 1;
        answered = 0;
        asked_row = int'(req_row);
        asked_cycle = cycle;
        shared = other_req_valid === 1'b1;
        if (shared) shared_requests++;
      end
    end
  end

  task automatic summary();
    $display("row_setup: %s summary requests %0d records %0d loads %0d shared %0d errors %0d",
             EYE, requests, records, loads, shared_requests, errors);
    $display("row_setup: %s request_to_record min %0d max %0d shared_max %0d worst_row %0d",
             EYE, answer_min, answer_max, shared_max, worst_row);
    $display("row_setup: %s record_to_row_load min %0d max %0d", EYE, slack_min, slack_max);
    $display("row_setup: %s request_to_row_load min %0d max %0d", EYE, window_min, window_max);
  endtask

  final summary();

endmodule
