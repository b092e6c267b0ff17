module readout (
  input  logic        oclk,
  input  logic        orst_n,
  input  logic        ro_ready,
  output logic [31:0] ro_data,
  output logic        ro_valid,
  output logic        ro_last,
  output logic        ro_line,
  output logic        read_offset,
  input  logic        read_valid,
  input  logic [65:0] read_data,
  output logic        release_entry
);

  logic transfer;
  logic second_beat;

  assign transfer = ro_valid & ro_ready;

  // fifo read
  assign read_offset = second_beat;
  assign release_entry = transfer & second_beat;

  // beat 0, then beat 1 with the page flags
  always_ff @(posedge oclk or negedge orst_n) begin
    if (!orst_n) begin
      ro_valid <= 1'b0;
      ro_data <= 32'd0;
      ro_last <= 1'b0;
      ro_line <= 1'b0;
      second_beat <= 1'b0;
    end else if (transfer & ~second_beat) begin
      ro_data <= read_data[63:32];
      ro_last <= read_data[64];
      ro_line <= read_data[65];
      second_beat <= 1'b1;
    end else if (transfer | ~ro_valid) begin
      ro_valid <= read_valid;
      ro_data <= read_data[31:0];
      ro_last <= 1'b0;
      ro_line <= 1'b0;
      second_beat <= 1'b0;
    end
  end

endmodule
