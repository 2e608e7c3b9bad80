module tb_recip_range;

  import warp_model_pkg::*;

  // The lane takes e as 2^24 + error with error in 17 bits and r below 2^25.
  // Every clamped W (Wt from 2^23 to 2^25 - 1) is checked.
  initial begin
    longint wt, y0, product, e, error, r, rewritten, lowest, highest;
    longint table_value [768];
    int errors;
    for (int index = 0; index < 768; index++) table_value[index] = longint'(recip_entry(wide_t'(index)));
    errors = 0;
    lowest = 0;
    highest = 0;
    for (wt = longint'(1) << 23; wt < longint'(1) << 25; wt++) begin
      y0 = table_value[int'(wt >>> 15) - 256];
      product = wt * y0;
      e = ((longint'(1) << 41) - product) >>> 16;
      error = ((longint'(1) << 40) - product) >>> 16;
      r = (y0 * e) >>> 16;
      rewritten = (y0 << 8) + ((y0 * error) >>> 16);
      if (error < lowest) lowest = error;
      if (error > highest) highest = error;
      if (error < -(longint'(1) << 16) || error >= longint'(1) << 16 || r != rewritten
          || r >= longint'(1) << 25 || r < 0) begin
        errors++;
        if (errors < 10) $display("FAIL: Wt %0d y0 %0d e %0d r %0d", wt, y0, e, r);
      end
    end
    $display("error term from %0d to %0d", lowest, highest);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d values", errors);
    $finish;
  end

endmodule
