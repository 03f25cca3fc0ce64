// Saturating record merge

module crf_accum_merge
  import crf_pkg::*;
(
  input  record_t a,
  input  record_t b,
  output record_t sum
);

  logic [COUNT_W:0] count;
  logic [CHARGE_W:0] charge;
  logic [MOMENT_W:0] row_moment;
  logic [MOMENT_W:0] column_moment;
  logic saturated;

  // add with carry out
  assign count = {1'b0, a.count} + {1'b0, b.count};
  assign charge = {1'b0, a.charge} + {1'b0, b.charge};
  assign row_moment = {1'b0, a.row_moment} + {1'b0, b.row_moment};
  assign column_moment = {1'b0, a.column_moment} + {1'b0, b.column_moment};

  // test the carry alone, because a count sum of exactly 8191 already reads as
  // saturated and a saturated input can only keep or raise it
  assign saturated = count[COUNT_W]
                     || charge[CHARGE_W]
                     || row_moment[MOMENT_W]
                     || column_moment[MOMENT_W];

  // clip the sums
  assign sum.count = saturated ? COUNT_SATURATED : count[COUNT_W-1:0];
  assign sum.charge = charge[CHARGE_W] ? '1 : charge[CHARGE_W-1:0];
  assign sum.row_moment = row_moment[MOMENT_W] ? '1 : row_moment[MOMENT_W-1:0];
  assign sum.column_moment = column_moment[MOMENT_W] ? '1 : column_moment[MOMENT_W-1:0];

  // widen the bounding box
  assign sum.row_min = a.row_min < b.row_min ? a.row_min : b.row_min;
  assign sum.row_max = a.row_max > b.row_max ? a.row_max : b.row_max;
  assign sum.column_min = a.column_min < b.column_min ? a.column_min : b.column_min;
  assign sum.column_max = a.column_max > b.column_max ? a.column_max : b.column_max;

endmodule
