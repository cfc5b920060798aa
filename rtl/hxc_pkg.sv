// Cross-connect sizing

package hxc_pkg;

  // Slices in the design: planned 8, accepted 4 to 8. The slice reads it
  // here, because a hardened partition takes no parameter from its parent.
  localparam int NUM_SLICES = 8;

endpackage
