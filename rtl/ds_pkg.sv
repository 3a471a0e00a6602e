// Common codes of the directory cache slice.
package ds_pkg;

  // RESPONSE AND NOTICE STATUS
  localparam logic [1:0] STATUS_HIT   = 2'd0;
  localparam logic [1:0] STATUS_MISS  = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // ERROR LOG CAUSES
  localparam logic [2:0] CAUSE_PARITY            = 3'd0;
  localparam logic [2:0] CAUSE_OPCODE            = 3'd1;
  localparam logic [2:0] CAUSE_REQUESTER         = 3'd2;
  localparam logic [2:0] CAUSE_ARRAY_CORRECTED   = 3'd3;
  localparam logic [2:0] CAUSE_ARRAY_UNCORRECTED = 3'd4;
  localparam logic [2:0] CAUSE_FILL_CORRECTED    = 3'd5;
  localparam logic [2:0] CAUSE_FILL_UNCORRECTED  = 3'd6;

endpackage
