module drain_fifo (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        write,
  input  logic [65:0] write_data,
  input  logic        rewind,
  output logic [3:0]  write_count,
  output logic [3:0]  release_count,
  input  logic        oclk,
  input  logic        orst_n,
  input  logic        read_offset,
  output logic        read_valid,
  output logic [65:0] read_data,
  input  logic        release_entry
);

  logic [7:0][65:0] entry;
  logic [3:0]       write_next;
  logic [3:0]       write_gray;
  logic [3:0]       release_gray_sync;
  logic [3:0]       release_bin;
  logic [3:0]       release_gray;
  logic [3:0]       release_next;
  logic [3:0]       write_gray_sync;
  logic [3:0]       written_count;
  logic [3:0]       read_index;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    from_gray[3] = value[3];
    from_gray[2] = from_gray[3] ^ value[2];
    from_gray[1] = from_gray[2] ^ value[1];
    from_gray[0] = from_gray[1] ^ value[0];
  endfunction

  // write side
  // a rewind sets the write count back to the released count, dropping every entry not yet sent
  assign write_next = rewind ? release_count : write_count + {3'd0, write};

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_count <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      entry <= '0;
    end else if (write) begin
      entry[write_count[2:0]] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_release_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (release_gray),
    .q     (release_gray_sync)
  );

  assign release_count = from_gray(release_gray_sync);

  // read side
  // an entry is released after its second beat is sent, so the write side sees every unsent beat
  assign release_next = release_bin + {3'd0, release_entry};

  always_ff @(posedge oclk or negedge orst_n) begin
    if (!orst_n) begin
      release_bin <= 4'd0;
      release_gray <= 4'd0;
    end else begin
      release_bin <= release_next;
      release_gray <= to_gray(release_next);
    end
  end

  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_sync (
    .clk   (oclk),
    .rst_n (orst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign written_count = from_gray(write_gray_sync);

  // qualified read
  assign read_index = release_bin + {3'd0, read_offset};
  assign read_valid = read_index != written_count;
  assign read_data = entry[read_index[2:0]];

  always @(posedge hclk) begin
    if (write) begin
      write_when_room: assert (write_count - release_count < 4'd8);
    end
  end

endmodule
