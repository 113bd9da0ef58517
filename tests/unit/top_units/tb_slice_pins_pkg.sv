package tb_slice_pins_pkg;

  // frames seen at the stand-in slices' pins
  int           frames_seen = 0;
  int           frames_flagged = 0;
  logic [511:0] arrived [$];

endpackage
