// Fault-injection controls that the bench sets and the memory models read.
package pnc_fault_pkg;

  // A period of 0 injects nothing. Otherwise every period-th write of an
  // enabled model has one parity bit inverted, and the count goes up.
  int unsigned delay_line_flip_period = 0;
  int unsigned delay_line_flip_count = 0;
  int unsigned history_flip_period = 0;
  int unsigned history_flip_count = 0;

  // Each new setting bumps the generation, and every model then counts its
  // writes from zero again, so the period runs from the setting on.
  int unsigned generation = 0;

endpackage
