module ofe_engine_core_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS + 1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  // three rows into two per adder row, arithmetic modulo 2^WIDTH
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = level_rows[level][3 * triple];
      assign second = level_rows[level][3 * triple + 1];
      assign third = level_rows[level][3 * triple + 2];
      assign level_rows[level + 1][2 * triple] = first ^ second ^ third;
      assign level_rows[level + 1][2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * TRIPLES; rest < COUNT; rest++) begin : g_pass
      assign level_rows[level + 1][rest - TRIPLES] = level_rows[level][rest];
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
