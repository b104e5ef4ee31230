// Compare of one way's row against a key as a translation, as a walk prefix and as a shootdown scope.
module bank_way_compare
  import wallaby_tlb_pkg::*;
#(
  parameter bit REGION_WAY = 1'b0  // indexed by VPN[16:9], so it may hold 2 MB and walk rows
) (
  input  way_row_t    row,
  input  logic [15:0] key_asid,
  input  logic [35:0] key_vpn,
  input  scope_t      scope,
  output logic        translation_hit,  // parity not yet checked
  output logic        large_hit,        // translation hit on a 2 MB row
  output logic        walk_hit,
  output logic        parity_good,
  output logic        parity_error,
  output logic        scope_match
);

  logic asid_equal;
  logic region_equal;
  logic page_equal;
  logic is_4k;
  logic is_2m;
  logic is_walk;

  // FIELD COMPARE
  assign asid_equal   = row.asid == key_asid;
  assign region_equal = row.vpn[35:9] == key_vpn[35:9];
  assign page_equal   = region_equal && (row.vpn[8:0] == key_vpn[8:0]);
  assign parity_good  = (row_parity_tag(row) == row.parity_tag) && (row_parity_data(row) == row.parity_data);

  // TYPE QUALIFICATION
  assign is_4k   = row.kind == ENTRY_4K;
  assign is_2m   = REGION_WAY && (row.kind == ENTRY_2M);
  assign is_walk = REGION_WAY && (row.kind == ENTRY_WALK);

  assign large_hit       = asid_equal && is_2m && region_equal;
  assign translation_hit = (asid_equal && is_4k && page_equal) || large_hit;
  assign walk_hit        = asid_equal && is_walk && region_equal;
  assign parity_error    = (translation_hit || walk_hit) && !parity_good;

  // SHOOTDOWN SCOPE
  // Rows with bad parity are invalidated too when their fields match
  always_comb begin
    case (scope)
      SCOPE_PAGE: scope_match = asid_equal && (is_4k ? page_equal : region_equal);
      SCOPE_ASID: scope_match = asid_equal;
      default:    scope_match = 1'b1;
    endcase
    scope_match = scope_match && (row.kind != ENTRY_INVALID);
  end

endmodule
