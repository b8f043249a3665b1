// Lungfish-URA common sizes and types
package ura_pkg;

  // bonded flows tracked (accepted 40 to 64)
  parameter int FLOWS = 48;
  parameter int FLOW_W = 6;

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
  parameter int CREDITS = 8;

  // counters
  parameter int COUNTERS = 16;

  // interrupt causes
  parameter int IRQ_CAUSES = 4;

endpackage
