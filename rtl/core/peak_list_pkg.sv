// Peak list records kept by the lanes and read by the solver
package peak_list_pkg;

  import kinabalu_pkg::*;

  localparam int LIST_DEPTH = 4;

  // one column of one bank, entry 0 strongest
  typedef struct packed {
    logic [2:0]                   count;
    peak_entry_t [LIST_DEPTH-1:0] entry;
  } peak_list_t;

  typedef struct packed {
    logic        valid;
    peak_entry_t entry;
  } peak_pending_t;

endpackage
