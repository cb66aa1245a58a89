module ofe_tensor_window #(
  parameter int LEVEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gradient_valid,
  input  logic [9:0]  gradient_x,
  input  logic [8:0]  gradient_y,
  input  logic [8:0]  gradient_ix,
  input  logic [8:0]  gradient_iy,

  output logic        window_valid,
  input  logic        window_ready,
  output logic [8:0]  window_y,
  output logic [6:0]  window_i,
  output logic [18:0] window_a,
  output logic [19:0] window_b,
  output logic [18:0] window_c
);

  localparam int WIDTH = 640 >> LEVEL;
  localparam int HISTORY = (LEVEL == 0) ? 0 : ((LEVEL == 1) ? 1 : 3);
  localparam int SLOTS = (HISTORY == 0) ? 1 : HISTORY;

  typedef struct packed {
    logic [18:0] a;
    logic [19:0] b;
    logic [18:0] c;
  } sums_t;

  typedef sums_t [SLOTS-1:0] history_t;

  function automatic history_t push(input history_t old, input sums_t value);
    history_t shifted;
    shifted = old;
    for (int n = SLOTS - 1; n > 0; n--) begin
      shifted[n] = old[n - 1];
    end
    shifted[0] = value;
    return shifted;
  endfunction

  logic [7:0]   magnitude_x;
  logic [7:0]   magnitude_y;
  logic [15:0]  mixed;

  logic         product_valid;
  logic [9:0]   product_x;
  logic [8:0]   product_y;
  logic [15:0]  product_a;
  logic [16:0]  product_b;
  logic [15:0]  product_c;

  sums_t        accumulator;
  sums_t        block;
  sums_t        contribution;
  sums_t        virtual_block;
  sums_t        history_sum;
  history_t     history;
  sums_t        edge_block;
  logic         completes;
  logic [6:0]   block_index;
  logic         free;
  logic         taken;
  sums_t        completed;
  logic         completed_valid;
  logic [8:0]   completed_y;
  logic [6:0]   completed_i;
  logic         deferred;
  logic [8:0]   last_y;
  logic [6:0]   last_k;
  logic [1:0]   extra;
  logic [18:0]  edge_c;
  logic         first_virtual;

  // gradient products
  assign magnitude_x = gradient_ix[8] ? 8'(-gradient_ix) : gradient_ix[7:0];
  assign magnitude_y = gradient_iy[8] ? 8'(-gradient_iy) : gradient_iy[7:0];
  assign mixed = magnitude_x * magnitude_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_x <= '0;
      product_y <= '0;
      product_a <= '0;
      product_b <= '0;
      product_c <= '0;
    end else begin
      product_valid <= gradient_valid;
      if (gradient_valid) begin
        product_x <= gradient_x;
        product_y <= gradient_y;
        product_a <= magnitude_x * magnitude_x;
        product_c <= magnitude_y * magnitude_y;
        product_b <= (gradient_ix[8] ^ gradient_iy[8]) ? -{1'b0, mixed} : {1'b0, mixed};
      end
    end
  end

  // Blocks are one window stride wide. Column 0 of level 0 lies in no window, and each column outside
  // the level adds the edge column's Iy squared to c.
  always_comb begin
    contribution.a = 19'(product_a);
    contribution.b = {{3{product_b[16]}}, product_b};
    contribution.c = 19'(product_c);
    first_virtual = 1'b0;
    if (LEVEL == 0) begin
      completes = (product_x != 10'd0) && ((product_x[2:0] == 3'd0) || (product_x == 10'd639));
      block_index = 7'((product_x - 10'd1) >> 3);
      if (product_x == 10'd639) begin
        contribution.c = 19'(product_c) << 1;
      end
    end else if (LEVEL == 1) begin
      completes = (product_x[1:0] == 2'd2) || (product_x == 10'd319);
      block_index = 7'((product_x + 10'd1) >> 2);
      if (product_x == 10'd0) begin
        contribution.c = 19'(product_c) << 1;
      end
      if (product_x == 10'd319) begin
        contribution.c = 19'(product_c) << 2;
      end
    end else begin
      completes = product_x[0];
      block_index = 7'((product_x + 10'd2) >> 1);
      first_virtual = (product_x == 10'd0);
    end
  end

  assign block.a = accumulator.a + contribution.a;
  assign block.b = accumulator.b + contribution.b;
  assign block.c = accumulator.c + contribution.c;
  assign edge_block.a = '0;
  assign edge_block.b = '0;
  assign edge_block.c = 19'(product_c) << 1;
  assign virtual_block.a = '0;
  assign virtual_block.b = '0;
  assign virtual_block.c = edge_c;

  // window sum on the way out
  always_comb begin
    history_sum = '0;
    if (HISTORY == 1) begin
      history_sum = history[0];
    end else if (HISTORY == 3) begin
      history_sum.a = history[SLOTS - 1].a + history[1 % SLOTS].a;
      history_sum.b = history[SLOTS - 1].b + history[1 % SLOTS].b;
      history_sum.c = history[SLOTS - 1].c + history[1 % SLOTS].c;
    end
  end

  assign window_valid = completed_valid;
  assign window_y = completed_y;
  assign window_i = completed_i;
  assign window_a = history_sum.a + ((HISTORY == 3) ? history[0].a + completed.a : completed.a);
  assign window_b = history_sum.b + ((HISTORY == 3) ? history[0].b + completed.b : completed.b);
  assign window_c = history_sum.c + ((HISTORY == 3) ? history[0].c + completed.c : completed.c);
  assign taken = completed_valid && window_ready;
  assign free = !completed_valid || window_ready;

  // A completed block waits for the window-sum units while the next one accumulates. A second completed
  // block stays in the accumulator, which is idle until the next group of columns arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      history <= '0;
      completed <= '0;
      completed_valid <= 1'b0;
      completed_y <= '0;
      completed_i <= '0;
      deferred <= 1'b0;
      last_y <= '0;
      last_k <= '0;
      extra <= '0;
      edge_c <= '0;
    end else begin
      if (taken) begin
        history <= push(history, completed);
        completed_valid <= 1'b0;
      end
      if (product_valid) begin
        if (first_virtual) begin
          history <= push(history, edge_block);
          accumulator <= contribution;
        end else if (!completes) begin
          if ((LEVEL != 0) || (product_x != 10'd0)) begin
            accumulator <= block;
          end
        end else begin
          last_y <= product_y;
          last_k <= block_index;
          if ((LEVEL == 2) && (product_x == 10'(WIDTH - 1))) begin
            extra <= 2'd2;
            edge_c <= edge_block.c;
          end
          if (block_index < 7'(HISTORY)) begin
            history <= push(history, block);
            accumulator <= '0;
          end else if (free) begin
            completed <= block;
            completed_valid <= 1'b1;
            completed_y <= product_y;
            completed_i <= block_index - 7'(HISTORY);
            accumulator <= '0;
          end else begin
            accumulator <= block;
            deferred <= 1'b1;
          end
        end
      end else if (deferred && free) begin
        completed <= accumulator;
        completed_valid <= 1'b1;
        completed_y <= last_y;
        completed_i <= last_k - 7'(HISTORY);
        accumulator <= '0;
        deferred <= 1'b0;
      end else if ((extra != 2'd0) && free) begin
        completed <= virtual_block;
        completed_valid <= 1'b1;
        completed_y <= last_y;
        completed_i <= last_k + 7'd1 - 7'(HISTORY);
        last_k <= last_k + 7'd1;
        extra <= extra - 2'd1;
      end
    end
  end

endmodule
