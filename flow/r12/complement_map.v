// Complement register map

// Each register keeps its cell name and stores the complement of its input. Its output name
// moves to the inverter behind it. A reset value is inverted with the data, except where the
// self-test of the proof defines UNINVERTED_RESET to plant a fault.

(* techmap_celltype = "$_DFF_P_" *)
module complement_dff (input C, input D, output Q);
  wire next;
  wire stored;
  \$_NOT_ d_inverter (.A(D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(stored));
  \$_NOT_ q_inverter (.A(stored), .Y(Q));
endmodule

(* techmap_celltype = "$_DFFE_PP_" *)
module complement_dffe (input C, input D, input E, output Q);
  wire next;
  wire stored;
  \$_NOT_ d_inverter (.A(D), .Y(next));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(next), .E(E), .Q(stored));
  \$_NOT_ q_inverter (.A(stored), .Y(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP0_ $_SDFF_PP1_" *)
module complement_sdff (input C, input D, input R, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
`ifdef UNINVERTED_RESET
  localparam STORED_RESET = _TECHMAP_CELLTYPE_ == "$_SDFF_PP1_";
`else
  localparam STORED_RESET = _TECHMAP_CELLTYPE_ == "$_SDFF_PP0_";
`endif
  wire next;
  wire stored;
  \$_NOT_ d_inverter (.A(D), .Y(next));
  generate
    if (STORED_RESET)
      \$_SDFF_PP1_ _TECHMAP_REPLACE_ (.C(C), .D(next), .R(R), .Q(stored));
    else
      \$_SDFF_PP0_ _TECHMAP_REPLACE_ (.C(C), .D(next), .R(R), .Q(stored));
  endgenerate
  \$_NOT_ q_inverter (.A(stored), .Y(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_" *)
module complement_sdffe (input C, input D, input R, input E, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
`ifdef UNINVERTED_RESET
  localparam STORED_RESET = _TECHMAP_CELLTYPE_ == "$_SDFFE_PP1P_";
`else
  localparam STORED_RESET = _TECHMAP_CELLTYPE_ == "$_SDFFE_PP0P_";
`endif
  wire next;
  wire stored;
  \$_NOT_ d_inverter (.A(D), .Y(next));
  generate
    if (STORED_RESET)
      \$_SDFFE_PP1P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .R(R), .E(E), .Q(stored));
    else
      \$_SDFFE_PP0P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .R(R), .E(E), .Q(stored));
  endgenerate
  \$_NOT_ q_inverter (.A(stored), .Y(Q));
endmodule
