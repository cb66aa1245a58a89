module ofe_tensor_sums #(
  parameter int LEVEL = 0,
  parameter int PART = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        window_valid,
  output logic        window_ready,
  input  logic [8:0]  window_y,
  input  logic [6:0]  window_i,
  input  logic [18:0] window_a,
  input  logic [19:0] window_b,
  input  logic [18:0] window_c,

  output logic        read_valid,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  output logic        done_valid,
  output logic [8:0]  done_y,
  output logic [6:0]  done_i
);

  // Level 1 keeps four-row quarters of its windows, whose 32 pixels fit two words. Levels 0 and 2 keep
  // whole window rows in three words.
  localparam bit QUARTERS = (LEVEL == 1);
  localparam logic [1:0] LAST_WORD = QUARTERS ? 2'd1 : 2'd2;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       first;
    logic [2:0] weight;
  } operation_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        carry;
    logic [8:0]  address;
    logic [31:0] addend;
  } step_t;

  logic             running;
  logic [1:0]       word;
  logic             operation_index;
  logic             last_step;
  logic             accept;
  logic [6:0]       column;
  logic [8:0]       row;
  logic [18:0]      sum_a;
  logic [19:0]      sum_b;
  logic [18:0]      sum_c;
  operation_t [1:0] operation;
  operation_t [1:0] planned;
  operation_t       current;
  logic [21:0]      weighted_a;
  logic [21:0]      wide_b;
  step_t            issue;
  step_t [3:1]      stage;
  logic [32:0]      total;
  logic             carry;
  logic [8:0]       finish_y;
  logic [6:0]       finish_i;
  logic [4:1]       finish;

  // Row y adds to window row (y - 1) / 8 on level 0, to quarter (y + 1) / 4 on level 1 and to window rows
  // y / 2 - 2 to y / 2 + 1 on level 2, each in slot j mod 2. The first row of a window row writes instead of
  // adding, and each row outside the level adds Ix squared of the edge row to a once more.
  function automatic operation_t plan_level2(input logic [6:0] j, input logic [8:0] y);
    operation_t result;
    result.valid = !j[6] && (j <= 7'd59) && (j[1] == 1'(PART));
    result.slot = j[0];
    result.first = (j <= 7'd1) ? (y == 9'd0) : (y == {1'b0, j, 1'b0} - 9'd2);
    if (y == 9'd0) begin
      result.weight = (j == 7'd0) ? 3'd3 : 3'd1;
    end else if (y == 9'd119) begin
      result.weight = (j == 7'd59) ? 3'd5 : ((j == 7'd58) ? 3'd3 : 3'd1);
    end else begin
      result.weight = 3'd1;
    end
    return result;
  endfunction

  always_comb begin
    logic [6:0] half;
    logic       found;
    operation_t candidate;
    logic [8:0] above;
    logic [8:0] below;
    above = window_y - 9'd1;
    below = window_y + 9'd1;
    planned = '0;
    if (LEVEL == 0) begin
      planned[0].valid = (window_y != 9'd0);
      planned[0].slot = above[3];
      planned[0].first = (window_y[2:0] == 3'd1);
      planned[0].weight = (window_y == 9'd479) ? 3'd2 : 3'd1;
    end else if (LEVEL == 1) begin
      planned[0].valid = 1'b1;
      planned[0].slot = below[2];
      planned[0].first = (window_y == 9'd0) || (window_y[1:0] == 2'd3);
      planned[0].weight = (window_y == 9'd0) ? 3'd2 : ((window_y == 9'd239) ? 3'd4 : 3'd1);
    end else begin
      half = window_y[7:1];
      found = 1'b0;
      for (int n = 0; n < 4; n++) begin
        candidate = plan_level2(half + 7'(n) - 7'd2, window_y);
        if (candidate.valid) begin
          if (!found) begin
            planned[0] = candidate;
          end else begin
            planned[1] = candidate;
          end
          found = 1'b1;
        end
      end
    end
  end

  // two steps a window on level 1, six on levels 0 and 2
  assign last_step = running && (QUARTERS || operation_index) && (word == LAST_WORD);
  assign window_ready = !running || last_step;
  assign accept = window_valid && window_ready;
  assign current = operation[operation_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word <= '0;
      operation_index <= 1'b0;
      operation <= '0;
      column <= '0;
      row <= '0;
      sum_a <= '0;
      sum_b <= '0;
      sum_c <= '0;
    end else begin
      if (accept) begin
        running <= 1'b1;
        word <= '0;
        operation_index <= 1'b0;
        operation <= planned;
        column <= window_i;
        row <= window_y;
        sum_a <= window_a;
        sum_b <= window_b;
        sum_c <= window_c;
      end else if (last_step) begin
        running <= 1'b0;
      end else if (running) begin
        if (word == LAST_WORD) begin
          word <= '0;
          operation_index <= 1'b1;
        end else begin
          word <= word + 2'd1;
        end
      end
    end
  end

  // Window row words sit at slot * 240 + 3i + k and quarter words at slot * 160 + 2i + k. A quarter packs
  // {b[10:0], a} and {b[21:11], c}, and the carry of b's low half passes to the second word.
  assign weighted_a = 22'(sum_a) * 22'(current.weight);
  assign wide_b = {{2{sum_b[19]}}, sum_b};

  always_comb begin
    issue.valid = running && current.valid;
    issue.first = current.first;
    issue.carry = QUARTERS && (word == 2'd1);
    if (QUARTERS) begin
      issue.address = (current.slot ? 9'd160 : 9'd0) + {1'b0, column, 1'b0} + {7'd0, word};
      issue.addend = (word == 2'd0) ? {wide_b[10:0], weighted_a[20:0]} : {wide_b[21:11], 2'd0, sum_c};
    end else begin
      issue.address = (current.slot ? 9'd240 : 9'd0) + {1'b0, column, 1'b0} + {2'd0, column} + {7'd0, word};
      case (word)
        2'd0: issue.addend = {10'd0, weighted_a};
        2'd1: issue.addend = {{12{sum_b[19]}}, sum_b};
        default: issue.addend = {13'd0, sum_c};
      endcase
    end
  end

  assign read_valid = issue.valid && !issue.first;
  assign read_address = issue.address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      carry <= 1'b0;
    end else begin
      stage <= {stage[2:1], issue};
      carry <= total[32];
    end
  end

  assign total = {1'b0, (stage[3].first ? 32'd0 : read_data)} + {1'b0, stage[3].addend}
                 + ((stage[3].carry && carry) ? 33'h0_0020_0000 : 33'd0);
  assign write_valid = stage[3].valid;
  assign write_address = stage[3].address;
  assign write_data = QUARTERS ? total[31:0] : {{8{total[23]}}, total[23:0]};

  // progress once the last word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
      finish_y <= '0;
      finish_i <= '0;
      done_valid <= 1'b0;
      done_y <= '0;
      done_i <= '0;
    end else begin
      finish <= {finish[3:1], last_step};
      if (last_step) begin
        finish_y <= row;
        finish_i <= column;
      end
      done_valid <= finish[4];
      if (finish[4]) begin
        done_y <= finish_y;
        done_i <= finish_i;
      end
    end
  end

endmodule
