// stands in for rtl/sync_2ff.sv in the crossing bench
// a bit whose input has changed since the last edge is taken by the first
// stage either at this edge or one edge later, chosen at random per bit per
// change, which is the spread that a metastable first stage allows
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] late;
  int unsigned      state;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // seed from +seed and the instance name, so every instance draws its own sequence
  initial begin
    int unsigned seed;
    string       name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    state = seed * 32'd2654435761 + 32'd12345;
    for (int i = 0; i < name.len(); i++) begin
      state = state * 32'd31 + 32'(name[i]);
    end
    if (state == 0) begin
      state = 32'd1;
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      late[i] = (d[i] !== d_seen[i]) && (next_random() >= 32'h8000_0000);
    end
    if (!rst_n) begin
      meta <= '0;
      q    <= '0;
    end else begin
      meta <= (d & ~late) | (d_seen & late);
      q    <= meta;
    end
    d_seen <= d;
  end

endmodule
