module ctrl_mode_mapper_index #(
  parameter int MODE_BITS  = 20,
  parameter int VALID_BITS = 5
) (
  input logic [31:0] slot
);

  int checks = 0;
  int unknown = 0;

  // slot ends at the number of entries packed, so the last write used slot - 1
  always @(slot) begin
    checks++;
    if ($isunknown(slot)) begin
      unknown++;
    end else begin
      assert (4 * slot <= MODE_BITS)
        else $error("index: mode_mapper cand_mode[4*slot +: 4] reaches %0d, outside 0 to %0d", 4 * slot - 1, MODE_BITS - 1);
      assert (slot <= VALID_BITS)
        else $error("index: mode_mapper cand_valid[slot] reaches %0d, outside 0 to %0d", slot - 1, VALID_BITS - 1);
    end
  end

  final $display("index checks: mode_mapper %0d values of slot, %0d unknown", checks, unknown);

endmodule

bind mode_mapper ctrl_mode_mapper_index #(
  .MODE_BITS  ($bits(cand_mode)),
  .VALID_BITS ($bits(cand_valid))
) u_index_check (
  .slot (32'(slot))
);
