module page_unit_tb;

  typedef struct {
    int unsigned due;
    logic [9:0]  address;
    logic [15:0] data;
  } drain_return_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        increment_valid = 1'b0;
  logic [9:0]  increment_address = 10'd0;
  logic        drain_valid = 1'b0;
  logic [9:0]  drain_address = 10'd0;
  logic        drain_data_valid;
  logic [15:0] drain_data;
  logic        clear_done;

  int unsigned   model [1024];
  drain_return_t returns [$];
  int unsigned   cycle = 0;
  int unsigned   errors = 0;
  int unsigned   passed = 0;
  int unsigned   failed = 0;

  page_unit dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .increment_valid   (increment_valid),
    .increment_address (increment_address),
    .drain_valid       (drain_valid),
    .drain_address     (drain_address),
    .drain_data_valid  (drain_data_valid),
    .drain_data        (drain_data),
    .clear_done        (clear_done)
  );

  always #5 clk = ~clk;

  // requests change and results are read at the falling edge, away from every register update
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // drain returns, two edges after the request is sampled
  always @(negedge clk) begin
    if (returns.size() > 0 && returns[0].due == cycle) begin
      drain_return_t expected;
      expected = returns.pop_front();
      if (drain_data_valid !== 1'b1 || drain_data !== expected.data) begin
        errors++;
        $display("error: cycle %0d address %0d read %0d valid %b, expected %0d",
                 cycle, expected.address, drain_data, drain_data_valid, expected.data);
      end
    end else if (drain_data_valid !== 1'b0) begin
      errors++;
      $display("error: cycle %0d unexpected drain data %0d", cycle, drain_data);
    end
  end

  task automatic idle(int unsigned cycles);
    repeat (cycles) begin
      @(negedge clk);
      increment_valid = 1'b0;
      drain_valid = 1'b0;
    end
  endtask

  task automatic increment(logic [9:0] address);
    @(negedge clk);
    increment_valid = 1'b1;
    increment_address = address;
    drain_valid = 1'b0;
    if (model[address] < 65535) begin
      model[address] = model[address] + 1;
    end
  endtask

  task automatic drain(logic [9:0] address);
    drain_return_t expected;
    @(negedge clk);
    increment_valid = 1'b0;
    drain_valid = 1'b1;
    drain_address = address;
    expected.due = cycle + 2;
    expected.address = address;
    expected.data = model[address][15:0];
    returns.push_back(expected);
    model[address] = 0;
  endtask

  // full sweep with the boundary spacing before and after
  task automatic drain_all();
    idle(3);
    for (int address = 0; address < 1024; address++) begin
      drain(10'(address));
    end
    idle(4);
  endtask

  task automatic report(string name);
    if (returns.size() != 0) begin
      errors++;
      $display("error: %0d drain returns missing", returns.size());
      returns.delete();
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  initial begin
    int unsigned released;
    logic [9:0]  address;

    // clear after reset, 512 cycles
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    while (clear_done !== 1'b1) begin
      @(negedge clk);
    end
    if (cycle - released != 512) begin
      errors++;
      $display("error: clear took %0d cycles", cycle - released);
    end
    drain_all();
    report("clear after reset");

    // runs on one bin, both macros, same low address in both
    for (int run = 1; run <= 6; run++) begin
      repeat (run) increment(10'd5);
      repeat (run + 1) increment(10'd517);
      idle(run % 3);
    end
    repeat (20) increment(10'd1023);
    drain_all();
    report("consecutive hits on one bin");

    // hits spaced 2, 3 and 4 cycles apart exercise each forwarding stage and the memory
    for (int distance = 1; distance <= 5; distance++) begin
      for (int round = 0; round < 8; round++) begin
        increment(10'd40);
        for (int other = 1; other < distance; other++) begin
          increment(10'(40 + 512 * (other % 2) + other));
        end
      end
      idle(distance % 2);
    end
    drain_all();
    report("forwarding distances");

    // dense random traffic on a few addresses of each macro
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 6000; step++) begin
        address = 10'($urandom_range(0, 5)) + 10'(512 * $urandom_range(0, 1));
        if ($urandom_range(0, 9) < 8) begin
          increment(address);
        end else begin
          idle(1);
        end
      end
      drain_all();
    end
    report("random repeat hits");

    // saturation, straight and through forwarding
    repeat (65540) increment(10'd700);
    repeat (65533) increment(10'd300);
    repeat (4) begin
      increment(10'd300);
      increment(10'd812);
    end
    repeat (3) begin
      increment(10'd301);
      increment(10'd302);
      increment(10'd301);
    end
    drain_all();
    report("saturation at 65535");

    // read-and-clear at the closest spacing the boundary allows
    repeat (7) increment(10'd900);
    idle(3);
    drain(10'd900);
    idle(1);
    increment(10'd900);
    idle(3);
    drain(10'd900);
    idle(1);
    repeat (2) increment(10'd900);
    drain_all();
    drain_all();
    report("read-and-clear");

    $display("page_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL timeout");
  end

endmodule
