// Design-wide constants of the FAS block

package fas_pkg;

  localparam int SLOTS = 32;
  localparam int CONTEXTS = 16;
  localparam int SLOT_RESERVE = 16;
  localparam int MIN_START = 10;
  localparam int HORIZON = 64;

endpackage
