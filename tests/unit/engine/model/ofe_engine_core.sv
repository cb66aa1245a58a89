module ofe_engine_core
  import engine_test_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             job_valid,
  output logic             job_ready,
  input  logic             job_context,
  input  logic [1:0]       job_level,
  input  logic [6:0]       job_column,
  input  logic [5:0]       job_row,
  input  logic [15:0]      job_start_dx,
  input  logic [15:0]      job_start_dy,
  input  logic [17:0]      job_m_xx,
  input  logic [17:0]      job_m_xy,
  input  logic [17:0]      job_m_yy,
  input  logic [5:0]       job_exponent,
  input  logic             job_descriptor_valid,
  input  logic [2:0]       job_iter_max,
  input  logic [7:0]       job_epsilon,
  output logic             done_valid,
  output logic             done_context,
  output logic [1:0]       done_level,
  output logic [15:0]      done_dx,
  output logic [15:0]      done_dy,
  output logic [2:0]       done_iterations,
  output logic             done_clamp,
  output logic [3:0]       bank_read_enable,
  output logic [3:0][7:0]  bank_read_address,
  input  logic [3:0][63:0] bank_read_data,
  output logic [4:0]       loop_cycles_max,
  input  logic             loop_cycles_clear
);

  // stand-in with the timing of the throughput formula: it reads every template and
  // region word of a job once and answers with core_result
  localparam int ITERATION_CYCLES = 26;

  typedef struct {
    int context_id;
    int level;
    int column;
    int row;
    int start_dx;
    int start_dy;
    bit descriptor_valid;
    int iter_max;
  } job_t;

  job_t    waiting [$];
  job_t    current;
  bit      running;
  int      elapsed;
  int      total;
  int      result_dx;
  int      result_dy;
  int      result_iterations;
  bit      result_clamp;

  assign loop_cycles_max = 5'd10;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      done_valid <= 1'b0;
      bank_read_enable <= '0;
      bank_read_address <= '0;
      running = 0;
      waiting.delete();
    end else begin
      logic [3:0] read_enable;
      read_enable = '0;
      done_valid <= 1'b0;

      if (job_valid && job_ready) begin
        job_t incoming;
        incoming.context_id = int'(job_context);
        incoming.level = int'(job_level);
        incoming.column = int'(job_column);
        incoming.row = int'(job_row);
        incoming.start_dx = signed16(job_start_dx);
        incoming.start_dy = signed16(job_start_dy);
        incoming.descriptor_valid = job_descriptor_valid;
        incoming.iter_max = int'(job_iter_max);
        waiting.push_back(incoming);
      end

      if (running) begin
        elapsed++;
        if (elapsed <= 10) begin
          // template row, three words in three banks
          for (int w = 0; w < 3; w++) begin
            int bank;
            bank = (w + 2 * (elapsed - 1)) % 4;
            read_enable[bank] = 1'b1;
            bank_read_address[bank] <= 8'(128 * current.context_id + 96 + 10 * current.level + elapsed - 1);
          end
        end else if ((result_iterations > 0) && (elapsed <= 35)) begin
          // region row, four words in four banks
          for (int w = 0; w < 4; w++) begin
            int bank;
            bank = (w + 2 * (elapsed - 11)) % 4;
            read_enable[bank] = 1'b1;
            bank_read_address[bank] <= 8'(128 * current.context_id + 32 * current.level + elapsed - 11);
          end
        end
        if (elapsed == total) begin
          done_valid <= 1'b1;
          done_context <= 1'(current.context_id);
          done_level <= 2'(current.level);
          done_dx <= 16'(result_dx);
          done_dy <= 16'(result_dy);
          done_iterations <= 3'(result_iterations);
          done_clamp <= result_clamp;
          running = 0;
        end
      end

      if (!running && (waiting.size() > 0)) begin
        current = waiting.pop_front();
        core_result(current.column, current.row, current.level, current.start_dx, current.start_dy,
                    current.descriptor_valid, current.iter_max, result_dx, result_dy, result_iterations, result_clamp);
        total = 10 + ITERATION_CYCLES * result_iterations;
        elapsed = 0;
        running = 1;
      end

      bank_read_enable <= read_enable;
      job_ready <= (waiting.size() == 0) && (!running || (total - elapsed <= ITERATION_CYCLES));
    end
  end

endmodule
