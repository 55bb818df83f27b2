// Sync reset to enable

// Turn each flop with a synchronous reset and an enable into a flop with a
// plain enable. Where the reset wins, it also opens the enable, so the
// register bank can take a clock gate.
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_" *)
module sync_reset_to_enable (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  // Decode the cell type from its name
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam ENABLE_FIRST = _TECHMAP_CELLTYPE_[63:56] == "C";

  wire reset = RESET_HIGH ? R : ~R;
  wire enable = ENABLE_HIGH ? E : ~E;
  wire data = reset ? VALUE : D;
  wire load = ENABLE_FIRST ? enable : enable | reset;

  $_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .D (data),
    .E (load),
    .Q (Q)
  );

endmodule
