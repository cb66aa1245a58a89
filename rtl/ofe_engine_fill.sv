module ofe_engine_fill (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read_data_valid,
  input  logic [127:0]     read_data,
  input  logic             read_data_last,
  input  logic             read_data_error,
  input  logic [15:0]      read_data_tag,

  output logic             beat_valid,
  output logic             beat_last,
  output logic [1:0]       beat_entry,
  output logic             beat_error,
  output logic             descriptor_valid,
  output logic [60:0]      descriptor,

  output logic [3:0]       bank_write_enable,
  output logic [3:0][7:0]  bank_write_address,
  output logic [3:0][63:0] bank_write_data
);

  // tag: entry 13:12, cache address 11:5, first word 4:2, right limit 1:0
  logic [6:0]        cache_address;
  logic signed [2:0] first_word;
  logic signed [3:0] limit;
  logic              is_descriptor;
  logic              is_template;

  assign beat_entry = read_data_tag[13:12];
  assign cache_address = read_data_tag[11:5];
  assign first_word = read_data_tag[4:2];
  assign limit = {1'b0, read_data_tag[1:0], 1'b1};
  assign is_descriptor = (cache_address == 7'd127);
  assign is_template = (cache_address[6:5] == 2'b11) && !is_descriptor;

  assign beat_valid = read_data_valid;
  assign beat_last = read_data_last;
  assign beat_error = read_data_error;
  assign descriptor_valid = read_data_valid && is_descriptor;
  assign descriptor = first_word[0] ? read_data[124:64] : read_data[60:0];

  logic [1:0] beat_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_number <= 2'd0;
    end else if (read_data_valid) begin
      beat_number <= read_data_last ? 2'd0 : beat_number + 2'd1;
    end
  end

  // each bank takes the row word that the bank map puts there, from this beat or from an edge
  logic [3:0]             bank_hit;
  logic [3:0][63:0]       bank_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0]        word;
      logic signed [3:0] position;
      logic [2:0]        source;

      word = k[1:0] ^ {cache_address[0], 1'b0};
      position = 4'(first_word) + {2'b00, word};
      if (position < 0) begin
        source = 3'd0;
        bank_word[k] = {8{read_data[7:0]}};
      end else if (position > limit) begin
        source = limit[2:0];
        bank_word[k] = {8{read_data[127:120]}};
      end else begin
        source = position[2:0];
        bank_word[k] = position[0] ? read_data[127:64] : read_data[63:0];
      end
      bank_hit[k] = (source[2:1] == beat_number) && !is_descriptor && !(is_template && (word == 2'd3));
    end
  end

  // address and data are only looked at with the enable, so they load every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
      bank_write_address <= '0;
      bank_write_data <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_write_enable[k] <= read_data_valid && bank_hit[k];
        bank_write_address[k] <= {beat_entry[0], cache_address};
        bank_write_data[k] <= bank_word[k];
      end
    end
  end

endmodule
