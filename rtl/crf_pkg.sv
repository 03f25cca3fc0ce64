// Shared types and sizes

package crf_pkg;

  // sizes
  localparam int COORD_W = 9;
  localparam int LABEL_W = 9;
  localparam int LABELS = 512;
  localparam int TOT_W = 8;
  localparam int EVENT_W = 4;
  localparam int ROIS = 16;
  localparam int FEATURES = 8;
  localparam int HIDDEN = 16;
  localparam int SETS = 16;

  // record field widths
  localparam int COUNT_W = 13;
  localparam int CHARGE_W = 21;
  localparam int MOMENT_W = 29;
  localparam logic [COUNT_W-1:0] COUNT_SATURATED = '1;

  // hit word as it crosses the hit link
  typedef struct packed {
    logic [EVENT_W-1:0] event_number;
    logic empty;
    logic last;
    logic [TOT_W-1:0] tot;
    logic [COORD_W-1:0] row;
    logic [COORD_W-1:0] column;
  } hit_t;

  // ROI word as it crosses the ROI link
  typedef struct packed {
    logic [5:0] reserved;
    logic [EVENT_W-1:0] event_number;
    logic empty;
    logic last;
    logic [COORD_W-1:0] row_max;
    logic [COORD_W-1:0] row_min;
    logic [COORD_W-1:0] column_max;
    logic [COORD_W-1:0] column_min;
  } roi_t;

  // cluster record, 128 bits, AC0 holds bits 31:0 and AC3 bits 127:96
  typedef struct packed {
    logic [MOMENT_W-1:0] column_moment;
    logic [MOMENT_W-1:0] row_moment;
    logic [COORD_W-1:0] column_max;
    logic [COORD_W-1:0] column_min;
    logic [COORD_W-1:0] row_max;
    logic [COORD_W-1:0] row_min;
    logic [CHARGE_W-1:0] charge;
    logic [COUNT_W-1:0] count;
  } record_t;

  // end-of-event marker, carried in a queue entry whose count field is zero
  typedef struct packed {
    logic [76:0] reserved;
    logic roi_overflow;
    logic order_error;
    logic [15:0] hits;
    logic [15:0] clusters;
    logic [EVENT_W-1:0] event_number;
    logic [COUNT_W-1:0] zero;
  } marker_t;

  // labeler to accumulator, one per hit
  typedef struct packed {
    logic [LABEL_W-1:0] label;
    logic first;
    logic merge;
    logic [LABEL_W-1:0] loser;
    logic [COORD_W-1:0] row;
    logic [COORD_W-1:0] column;
    logic [TOT_W-1:0] tot;
  } update_t;

  // labeler to accumulator, a closed root or the end of an event
  typedef struct packed {
    logic marker;
    logic [LABEL_W-1:0] label;
    logic [EVENT_W-1:0] event_number;
    logic [15:0] hits;
    logic [15:0] clusters;
    logic order_error;
  } closed_t;

  // one cluster or marker on its way to the output
  typedef struct packed {
    logic [127:0] entry;
    logic in_roi;
    logic roi_overflow;
    logic event_mismatch;
    logic [EVENT_W-1:0] event_number;
  } item_t;

  typedef struct packed {
    item_t item;
    logic [FEATURES-1:0][7:0] features;
  } featured_t;

  typedef struct packed {
    item_t item;
    logic scored;
    logic low_momentum;
    logic [7:0] score;
  } scored_t;

  // memory BIST access to one macro, both ports
  typedef struct packed {
    logic enable;
    logic a_men;
    logic a_wen;
    logic a_ren;
    logic [8:0] a_addr;
    logic [63:0] a_din;
    logic b_men;
    logic b_wen;
    logic b_ren;
    logic [8:0] b_addr;
    logic [63:0] b_din;
  } bist_req_t;

  typedef struct packed {
    logic [63:0] a_dout;
    logic [63:0] b_dout;
  } bist_rsp_t;

  // weight access from the register block
  typedef struct packed {
    logic write;
    logic [3:0] set;
    logic [3:0] row;
    logic [1:0] quarter;
    logic [31:0] wdata;
  } weight_req_t;

  // macro numbering for BIST status
  localparam int M_RB0 = 0;
  localparam int M_RB1 = 1;
  localparam int M_PT0 = 2;
  localparam int M_PT1 = 3;
  localparam int M_AC0 = 4;
  localparam int M_AC1 = 5;
  localparam int M_AC2 = 6;
  localparam int M_AC3 = 7;
  localparam int M_CQ0 = 8;
  localparam int M_CQ1 = 9;
  localparam int M_WT0 = 10;
  localparam int M_WT1 = 11;
  localparam int MACROS = 12;

endpackage
