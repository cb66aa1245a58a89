module ofe_engine_core (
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

  // every input ends on a flop and every output starts at one, so that the
  // engine's own paths to and from the core are timed
  logic [127:0] job;
  logic [255:0] data;
  logic [81:0]  result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
      data <= '0;
      result <= '0;
    end else begin
      job <= {job_valid, job_context, job_level, job_column, job_row, job_start_dx, job_start_dy,
              job_m_xx, job_m_xy, job_m_yy, job_exponent, job_descriptor_valid, job_iter_max,
              job_epsilon, loop_cycles_clear, scan_en, 5'd0};
      data <= bank_read_data;
      result <= job[81:0] ^ data[81:0] ^ data[163:82] ^ {data[255:164], job[127:118]};
    end
  end

  assign {job_ready, done_valid, done_context, done_level, done_dx, done_dy, done_iterations, done_clamp,
          bank_read_enable, bank_read_address, loop_cycles_max} = result;

endmodule
