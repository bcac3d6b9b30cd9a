// Synchronous resets as kit gates

// Each flop with a synchronous reset becomes a plain flop behind an AND2 (reset to 0) or an
// OR2 (reset to 1) of the kit, which ABC does not map, so the reset stays the last gate ahead
// of D. Folded into the next-state logic by ABC, a reset can become a term such as q & ~q,
// which keeps an unknown power-up value through reset in four-state simulation. Only
// rising-edge flops are mapped, and synthesis stops on any synchronous reset left over.

// Gate the next state with the reset
module sync_reset_gate (input reset, input next, output gated);
  parameter ACTIVE_HIGH = 0;
  parameter VALUE = 0;

  generate
    if (VALUE) begin : set
      OR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(next), .B(ACTIVE_HIGH ? reset : ~reset), .Y(gated));
    end else begin : clear
      AND2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(next), .B(ACTIVE_HIGH ? ~reset : reset), .Y(gated));
    end
  endgenerate
endmodule

// Reset alone
(* techmap_celltype = "$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_" *)
module sync_reset_flop (input C, input R, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam ACTIVE_HIGH = _TECHMAP_CELLTYPE_[23:16] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[15:8] == "1";

  wire gated;
  sync_reset_gate #(.ACTIVE_HIGH(ACTIVE_HIGH), .VALUE(VALUE)) _TECHMAP_REPLACE_.reset_gate (
    .reset(R), .next(D), .gated(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// Reset over the enable, which becomes a multiplexer ahead of the gate
(* techmap_celltype = "$_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_" *)
module sync_reset_enable_flop (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam ACTIVE_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire enabled = ENABLE_HIGH ? E : ~E;
  wire gated;
  sync_reset_gate #(.ACTIVE_HIGH(ACTIVE_HIGH), .VALUE(VALUE)) _TECHMAP_REPLACE_.reset_gate (
    .reset(R), .next(enabled ? D : Q), .gated(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// Enable over the reset, which acts only in an enabled cycle
(* techmap_celltype = "$_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_ $_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_" *)
module sync_reset_clock_enable_flop (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam ACTIVE_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire gated;
  sync_reset_gate #(.ACTIVE_HIGH(ACTIVE_HIGH), .VALUE(VALUE)) _TECHMAP_REPLACE_.reset_gate (
    .reset(R), .next(D), .gated(gated));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(ENABLE_HIGH ? E : ~E), .D(gated), .Q(Q));
endmodule
