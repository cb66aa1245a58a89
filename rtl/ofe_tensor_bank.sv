module ofe_tensor_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sums_read_valid,
  input  logic [8:0]  sums_read_address,
  input  logic        sums_write_valid,
  input  logic [8:0]  sums_write_address,
  input  logic [31:0] sums_write_data,

  input  logic        fetch_request,
  input  logic [8:0]  fetch_address,
  output logic        fetch_grant,
  output logic        fetch_data_valid,

  input  logic        writer_request,
  input  logic [8:0]  writer_address,
  output logic        writer_grant,
  output logic        writer_data_valid,

  input  logic        descriptor_request,
  input  logic [8:0]  descriptor_address,
  input  logic [31:0] descriptor_data,
  output logic        descriptor_grant,

  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  logic [3:1] fetch_return;
  logic [3:1] writer_return;

  // the window sums own both ports, descriptor fetches come next and row reads last
  assign fetch_grant = fetch_request && !sums_read_valid;
  assign writer_grant = writer_request && !sums_read_valid && !fetch_request;
  assign descriptor_grant = descriptor_request && !sums_write_valid;
  assign fetch_data_valid = fetch_return[3];
  assign writer_data_valid = writer_return[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      fetch_return <= '0;
      writer_return <= '0;
    end else begin
      read_enable <= sums_read_valid || fetch_grant || writer_grant;
      if (sums_read_valid) begin
        read_address <= sums_read_address;
      end else if (fetch_grant) begin
        read_address <= fetch_address;
      end else if (writer_grant) begin
        read_address <= writer_address;
      end
      write_enable <= sums_write_valid || descriptor_grant;
      if (sums_write_valid) begin
        write_address <= sums_write_address;
        write_data <= sums_write_data;
      end else if (descriptor_grant) begin
        write_address <= descriptor_address;
        write_data <= descriptor_data;
      end
      fetch_return <= {fetch_return[2:1], fetch_grant};
      writer_return <= {writer_return[2:1], writer_grant};
    end
  end

endmodule
