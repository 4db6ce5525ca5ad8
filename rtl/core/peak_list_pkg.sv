// Peak list records kept by the lanes and read by the solver
package peak_list_pkg;

  import kinabalu_pkg::*;

  localparam int LIST_DEPTH = 4;

  // one column of one bank, entry 0 strongest
  typedef struct packed {
    logic [2:0]                   count;
    peak_entry_t [LIST_DEPTH-1:0] entry;
  } peak_list_t;

  // pending entry with its width samples, and the column's previous row
  typedef struct packed {
    logic               valid;
    peak_entry_t        entry;
    logic signed [17:0] above_lam;   // lam of the row above the entry's row
    logic [15:0]        ny_abs;      // |ny| of the entry's row, LSB 2^-15
    logic               sat;         // entry's row or the row above saturated
    logic signed [17:0] last_lam;
    logic               last_sat;
  } peak_pending_t;

endpackage
