// Reciprocal ROM r(n) for n = 2 .. 128
module dm_recip_table (input logic [7:0] n, output logic [dm_pkg::W-1:0] recip);

  localparam int W = dm_pkg::W;

  // n = 128 folds onto entry 0, so the ROM is indexed by n[6:0]. A step
  // with n = 1 is always forced, so entry 1 is never read and holds 0.
  logic [W-1:0] entries [0:127];

  for (genvar index = 0; index < 128; index++) begin : g_entry
    localparam int LENGTH = (index == 0) ? 128 : index;
    if (index == 1) begin : g_unused
      assign entries[index] = '0;
    end else begin : g_used
      assign entries[index] = W'(((2 ** (W + 1)) + LENGTH) / (2 * LENGTH));
    end
  end

  assign recip = entries[n[6:0]];

endmodule
