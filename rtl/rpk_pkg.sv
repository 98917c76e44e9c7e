// The layout revision, bits 7:0 of the ID register (specification, Registers).
// A build of the base layers sets RPK_LAYOUT_REVISION; release 1.2 is 8'h02.
`ifndef RPK_LAYOUT_REVISION
`define RPK_LAYOUT_REVISION 8'h02
`endif

package rpk_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int LANES = 8;
  localparam int RECORD_BITS = 64;
  localparam int KEY_BITS = 16;
  localparam int WARP_SLOTS = 8;
  localparam int ENTRIES = 32;
  localparam int BEAT_BITS = LANES * RECORD_BITS;

  // one position of a stage-2 or egress beat: {valid, landing slot, lane group, record}
  localparam int POS_META_BITS = 8;
  localparam int S2_BITS = BEAT_BITS + LANES * POS_META_BITS;

  // per lane of an assignment: {destination slice, landing slot, destination lane}
  localparam int DEST_BITS = 10;

  // egress buffer depth, from the credit loop count in the specification
  localparam int EGRESS_BEATS = 9;

  // Edges in the slice from sampling a permission to loading the stage-1
  // register with its beat: permission, grant, address latch, read data, stage 1.
  localparam int SLICE_PERM_DEPTH = 4;

  // Edges from the top's permission register to its stage-2 register for the
  // same beat. The stage-2 mux and the permission logic both use it, so the
  // rotation can't drift when a stage is added.
  localparam int S2_DEPTH = SLICE_PERM_DEPTH + 2;

endpackage
