// Lungfish-URA common sizes and types
package ura_pkg;

  // bonded flows tracked (accepted 40 to 64)
  parameter int FLOWS = 64;
  parameter int FLOW_W = 6;

  // A flow index past the last flow is refused at the intake and never
  // reaches the per-flow state. Reads of that state are still guarded with
  // this, so that the logic gives zeros rather than X for such an index.
  function automatic logic flow_known(input logic [FLOW_W-1:0] flow);
    return int'(flow) < FLOWS;
  endfunction

  // reorder window and hold contexts
  parameter int SEQ_W = 13;
  parameter int WINDOW = 8;
  parameter int CONTEXTS = 32;
  parameter int CTX_W = 5;

  // payload buffer: 128 slots of 16 words in eight banks
  parameter int SLOTS = 128;
  parameter int SLOT_W = 7;
  parameter int BANKS = 8;

  // reader queue and release sequencer
  parameter int READER_QUEUE = 16;

  // slot-hold limit after reset
  parameter int HOLD_LIMIT_DEFAULT = 110;

  // output credits after reset
  parameter int CREDITS = 6;

  // counters
  parameter int COUNTERS = 16;

  // interrupt causes
  parameter int IRQ_CAUSES = 4;

endpackage
