// One-hot population counts of every prefix of a bit vector. below[i] has
// bit n set when exactly n of bits[i-1:0] are set. A Kogge-Stone network of
// one-hot convolutions keeps the depth at log2(N) small AND-OR stages.
module clu_strip_prefix_count #(
  parameter int N = 16
) (
  input  logic [N-1:0] bits,
  output logic [N:0][N:0] below
);

  localparam int LEVELS = $clog2(N) > 0 ? $clog2(N) : 1;

  // Level l node i counts bits[i] and the 2^l - 1 bits below it
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [N-1:0][N:0] node;

    if (l == 0) begin : g_leaf
      for (genvar i = 0; i < N; i++) begin : g_node
        assign node[i] = bits[i] ? (N+1)'(2) : (N+1)'(1);
      end
    end else begin : g_join
      localparam int SPAN = 1 << (l - 1);

      for (genvar i = 0; i < N; i++) begin : g_node
        if (i >= SPAN) begin : g_pair
          for (genvar j = 0; j <= N; j++) begin : g_count
            logic [j:0] low;
            logic [j:0] high;

            for (genvar x = 0; x <= j; x++) begin : g_term
              assign low[x] = g_level[l-1].node[i][x];
              assign high[x] = g_level[l-1].node[i-SPAN][j-x];
            end

            assign node[i][j] = |(low & high);
          end
        end else begin : g_pass
          assign node[i] = g_level[l-1].node[i];
        end
      end
    end
  end

  assign below[0] = (N+1)'(1);

  for (genvar i = 1; i <= N; i++) begin : g_below
    assign below[i] = g_level[LEVELS].node[i-1];
  end

endmodule
