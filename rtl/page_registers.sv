module page_registers (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [9:0]  bus_address,
  input  logic [31:0] bus_data,
  input  logic        reject_pulse,
  input  logic        phase_ok,
  input  logic        clear_done,
  input  logic        filling_page,
  input  logic        drain_busy,
  input  logic        overrun_pulse,
  input  logic        abort_pulse,
  output logic [63:0] cfg_bank_map,
  output logic [31:0] read_return
);

  logic bank_map0_write;
  logic bank_map1_write;
  logic status_write;
  logic overrun_clear;
  logic abort_clear;
  logic reject;
  logic [31:0] data;
  logic read_strobe;
  logic [9:0] read_address;
  logic bank_map0_clk;
  logic bank_map1_clk;
  logic [31:0] bank_map0;
  logic [31:0] bank_map1;
  logic cfg_error;
  logic [15:0] overrun_count;
  logic [15:0] abort_count;
  logic [31:0] read_word;

  // bus capture
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      bank_map0_write <= 1'b0;
      bank_map1_write <= 1'b0;
      status_write <= 1'b0;
      overrun_clear <= 1'b0;
      abort_clear <= 1'b0;
      reject <= 1'b0;
      data <= '0;
      read_strobe <= 1'b0;
      read_address <= '0;
    end else begin
      bank_map0_write <= bus_write & (bus_address == 10'h021);
      bank_map1_write <= bus_write & (bus_address == 10'h022);
      status_write <= bus_write & (bus_address == 10'h024);
      overrun_clear <= bus_write & (bus_address == 10'h025);
      abort_clear <= bus_write & (bus_address == 10'h026);
      reject <= reject_pulse;
      data <= bus_data;
      read_strobe <= bus_read;
      read_address <= bus_address;
    end
  end

  // bank map
  clock_gate u_bank_map0_gate (
    .clk(hclk),
    .enable(bank_map0_write),
    .test_enable(scan_en),
    .gated_clk(bank_map0_clk)
  );

  clock_gate u_bank_map1_gate (
    .clk(hclk),
    .enable(bank_map1_write),
    .test_enable(scan_en),
    .gated_clk(bank_map1_clk)
  );

  always_ff @(posedge bank_map0_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      bank_map0 <= 32'he4e4e4e4;
    end else begin
      bank_map0 <= data;
    end
  end

  always_ff @(posedge bank_map1_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      bank_map1 <= 32'he4e4e4e4;
    end else begin
      bank_map1 <= data;
    end
  end

  assign cfg_bank_map = {bank_map1, bank_map0};

  // status and counters
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_error <= 1'b0;
    end else if (reject) begin
      cfg_error <= 1'b1;
    end else if (status_write && data[2]) begin
      cfg_error <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      overrun_count <= 16'd0;
    end else if (overrun_clear) begin
      overrun_count <= 16'd0;
    end else if (overrun_pulse && overrun_count != 16'hffff) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      abort_count <= 16'd0;
    end else if (abort_clear) begin
      abort_count <= 16'd0;
    end else if (abort_pulse && abort_count != 16'hffff) begin
      abort_count <= abort_count + 16'd1;
    end
  end

  // read return
  always_comb begin
    case (read_address)
      10'h021: read_word = bank_map0;
      10'h022: read_word = bank_map1;
      10'h024: read_word = {27'd0, drain_busy, filling_page, cfg_error, clear_done, phase_ok};
      10'h025: read_word = {16'd0, overrun_count};
      10'h026: read_word = {16'd0, abort_count};
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      read_return <= '0;
    end else if (read_strobe) begin
      read_return <= read_word;
    end else begin
      read_return <= '0;
    end
  end

endmodule
