package ssa_backdoor_pkg;

  // ACCUMULATOR PRELOAD
  // Each new request number makes every accumulator SRAM model take acc_preload_word for
  // entries 0 to acc_preload_entries - 1 on its next write clock edge.
  int unsigned acc_preload_request = 0;
  int acc_preload_entries = 0;
  logic [63:0] acc_preload_word [128];

endpackage
