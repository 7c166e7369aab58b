// Outcomes shared by the lane stand-in and the bench
package seq_unit_pkg;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned h;
    h = value * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    return h;
  endfunction

  // Many equal peaks, so that ties decide places in the table, scaled by
  // 4^e for a block exponent e of 0 to 2 as the lanes report them. High
  // thresholds leave few or no detections. Identities past the last one
  // have the largest peak and must never reach the table.
  function automatic void outcome(input logic [8:0] id, input logic [15:0] threshold,
                                  output logic detected, output logic [29:0] peak,
                                  output logic [7:0] bin);
    int unsigned h;
    h        = mix({7'd0, threshold, id});
    if (id >= 9'd504) begin
      detected = 1'b1;
    end else if (threshold == 16'hFFFF) begin
      detected = 1'b0;
    end else if (threshold >= 16'd60000) begin
      detected = (h % 64) == 0;
    end else begin
      detected = (h % 4) != 0;
    end
    peak     = (id >= 9'd504) ? 30'h3FFFFFFF
             : (30'((h >> 4) % 40) * 30'd12345 + 30'd7) << (2 * ((h >> 26) % 3));
    bin      = 8'(h >> 20);
  endfunction

endpackage
